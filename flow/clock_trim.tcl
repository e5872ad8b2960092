# Clock trim on the routed database: threshold-voltage swaps inside each scheduled group's own sub-tree
#
# Run by ORFS's 'run' target in the scan variant after detailed routing (flow.mk, target trim), with
# CORNERS = slow fast. Reads TRIM_INPUT_DB (the routed, filled database), extracts parasitics with the
# platform's OpenRCX rules as the swap ECO does, and measures every scheduled clk_core group at SS and FF
# with the definitions of flow/clock_report.tcl: a pin's arrival is midway between its early and late
# clk_core arrival at that corner, and a group's offset is taken against the mean arrival at the
# unscheduled registers.
#
# A group whose worst clock pin lies more than TRIM_CENTRE ps from its plan at either corner is trimmed.
# Only a buffer that drives nothing but the group's own sinks, directly or through other such buffers,
# may change: the reference registers and every other group keep their arrivals, which the script checks
# at the end. The trim swaps such a buffer to another threshold voltage, which keeps the cell's outline and
# its wires. Each step takes the swap that brings the group's worst pin nearest to the plan's centre over
# both corners, if it gains at least 0.5 ps and if hold still holds at SS and FF, in both modes, on every
# path that starts or ends at the group's sinks: the worst such slack must stay at or above the flow's hold
# margin (HOLD_SLACK_MARGIN), or not fall where it was already below it. No cell can be added after routing.
# Setup on those paths is left to the swap ECO that follows, as long as it stays above TRIM_SETUP_FLOOR
# (or does not fall where it was already below it): on R14 that ECO took the worst setup from -24.3 ps
# to +6.2 ps with 12 swaps.
#
# As the swap ECO does, this session writes only the list of swaps (clock_trim_swaps.tcl) and a table of
# offsets; eco_apply.tcl makes the swaps on the routed database in a session of its own, because OpenRCX
# rewrites the wires of the database that it extracts. Each figure is printed on a line that starts
# with 'TRIM '.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl

foreach name {TRIM_INPUT_DB TRIM_RESULTS_DIR FLOW_TIMING_SDC RCX_RULES CORNERS HOLD_SLACK_MARGIN TRIM_CENTRE
    TRIM_SETUP_FLOOR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "TRIM: $name is not set"
  }
}
if {![file exists $::env(TRIM_INPUT_DB)]} {
  error "TRIM: no input database $::env(TRIM_INPUT_DB)"
}
if {$::env(CORNERS) ne "slow fast"} {
  error "TRIM: both corners must be loaded (CORNERS = slow fast, not $::env(CORNERS))"
}
file mkdir $::env(TRIM_RESULTS_DIR)

namespace eval trim {
  # Plans at the slow (SS) and fast (FF) corners, as in flow/clock_report.tcl
  variable plan {slow {sram -60.0 result 60.0 other 0.0} fast {sram -33.0 result 33.0 other 0.0}}
  variable tolerance 15.0
  variable centre $::env(TRIM_CENTRE)
  variable margin $::env(HOLD_SLACK_MARGIN)
  variable setup_floor $::env(TRIM_SETUP_FLOOR)
  variable gain 0.5
  variable max_steps 8
  # A swapped buffer's input pin has another capacitance, which moves the net above it by a tenth of a
  # picosecond or so (0.09 ps at most in the trial on R15's tree). The reference and every group without a
  # swap of its own must stay within this of where they were (ps).
  variable stay 0.5
  variable vts {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R}
}

# Design, libraries at SS and FF, constraints as the flow reads them after the tree
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIM_INPUT_DB)
set ::clock_tree_built 1
source $::env(FLOW_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics from the routing
# TRIM_PARASITICS=placement estimates the wires from placement instead, for a trial of the script on a
# database without routing; its swaps are not for a layout.
set trim::estimated [expr {[info exists ::env(TRIM_PARASITICS)] && $::env(TRIM_PARASITICS) eq "placement"}]
if {$trim::estimated} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "TRIM trial: wires estimated from placement, not extracted"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(TRIM_RESULTS_DIR)/trim.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# A swap, and the wires of its nets
# The estimator drops the estimated parasitics of a swapped cell's nets, so in the trial the wires are
# estimated again after every swap. Extracted parasitics stay with their nets, which the count of
# drivers without parasitics confirms at the end.
proc trim::swap {inst master} {
  variable estimated
  $inst swapMaster $master
  if {$estimated} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
      }
    }
  }
}

proc trim::bare_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "TRIM: unparsed parasitic annotation report"
  }
  expr {$missing + $partial}
}

# Clock tree walk, as in flow/clock_report.tcl: through buffers and clock gates, to registers, latches
# and register files
proc trim::loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

proc trim::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc trim::is_sink {inst} {
  regexp {^(SDF|DFF|DLL|DHL|fakeregfile)} [[$inst getMaster] getName]
}

proc trim::tree_nets {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen [dict create]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [loads [lindex $nets $i]] {
      set inst [$iterm getInst]
      if {[is_sink $inst]} {
        continue
      }
      foreach out [$inst getITerms] {
        set net [$out getNet]
        if {[$out isOutputSignal] && $net ne "NULL" && ![dict exists $seen [$net getName]]} {
          dict set seen [$net getName] 1
          lappend nets $net
        }
      }
    }
  }
  return $nets
}

proc trim::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# clk_core arrival at one pin and corner, midway between early and late (ps)
# With both corners loaded, a pin's arrival property is the worst over corners, so the paths at the pin
# are read one by one and sorted by the corner and clock that their tag names.
proc trim::arrivals {iterm} {
  set name [pin_name $iterm]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "TRIM: no pin $name"
  }
  # Reading the property brings the arrivals up to date before the paths are read.
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  foreach min_max {max min} {
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      # A tag reads: index, corner, transition and min or max, clock, clock edge, '(clock prop)', ...
      if {![regexp {^\S+ (\S+) \S+ (\S+) (\S) \(clock} [$path tag] -> scene clock edge]
          || $clock ne "clk_core" || $edge ne "^"} {
        continue
      }
      set value [expr {[$path arrival] * 1e12}]
      set key $scene,$min_max
      if {![dict exists $found $key]} {
        dict set found $key $value
      } elseif {$min_max eq "max"} {
        dict set found $key [expr {max([dict get $found $key], $value)}]
      } else {
        dict set found $key [expr {min([dict get $found $key], $value)}]
      }
    }
    $paths finish
  }
  set result [dict create]
  foreach scene {slow fast} {
    if {![dict exists $found $scene,max] || ![dict exists $found $scene,min]} {
      error "TRIM: no clk_core arrival at $name in corner $scene"
    }
    dict set result $scene [expr {([dict get $found $scene,max] + [dict get $found $scene,min]) / 2.0}]
  }
  return $result
}

# Mean arrival at the unscheduled registers, by corner
proc trim::reference {} {
  variable reference_pins
  set sum [dict create slow 0.0 fast 0.0]
  foreach iterm $reference_pins {
    set value [arrivals $iterm]
    foreach scene {slow fast} {
      dict set sum $scene [expr {[dict get $sum $scene] + [dict get $value $scene]}]
    }
  }
  set mean [dict create]
  foreach scene {slow fast} {
    dict set mean $scene [expr {[dict get $sum $scene] / [llength $reference_pins]}]
  }
  return $mean
}

# Offsets of a group's pins against the reference, by corner: lowest and highest
proc trim::offsets {pins mean} {
  set result [dict create]
  foreach scene {slow fast} {
    set values {}
    foreach iterm $pins {
      lappend values [expr {[dict get [arrivals $iterm] $scene] - [dict get $mean $scene]}]
    }
    dict set result $scene [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  return $result
}

# Distance of a group's worst pin from its plan's centre over both corners
proc trim::error_of {kind offsets} {
  variable plan
  set worst 0.0
  foreach scene {slow fast} {
    lassign [dict get $offsets $scene] low high
    set centre [dict get $plan $scene $kind]
    set worst [expr {max($worst, abs($low - $centre), abs($high - $centre))}]
  }
  return $worst
}

proc trim::within {kind offsets} {
  variable tolerance
  expr {[error_of $kind $offsets] <= $tolerance}
}

proc trim::describe {offsets} {
  set text {}
  foreach scene {slow fast} label {SS FF} {
    lassign [dict get $offsets $scene] low high mean
    lappend text [format "%s %+.1f..%+.1f (mean %+.1f)" $label $low $high $mean]
  }
  join $text ", "
}

# Buffers that drive nothing but the group's sinks, directly or through other such buffers
proc trim::own_buffers {pins} {
  set sinks [dict create]
  foreach iterm $pins {
    dict set sinks [pin_name $iterm] 1
  }
  set own {}
  set frontier {}
  foreach iterm $pins {
    set source [driver [$iterm getNet]]
    if {$source ne "" && [lsearch -exact $frontier [$source getInst]] < 0} {
      lappend frontier [$source getInst]
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [driver [[$inst findITerm Y] getNet]]
      set exclusive 1
      foreach load [loads [[$inst findITerm Y] getNet]] {
        if {![dict exists $sinks [pin_name $load]]} {
          set exclusive 0
          break
        }
      }
      if {!$exclusive} {
        continue
      }
      lappend own $inst
      dict set sinks [pin_name [$inst findITerm A]] 1
      set source [driver [[$inst findITerm A] getNet]]
      if {$source ne "" && [lsearch -exact $next [$source getInst]] < 0} {
        lappend next [$source getInst]
      }
    }
    set frontier $next
  }
  return $own
}

# The same cell at another threshold voltage
proc trim::variants {master} {
  variable vts
  set name [$master getName]
  foreach vt $vts {
    if {[string match *$vt $name]} {
      set base [string range $name 0 end-[string length $vt]]
      set found {}
      foreach other $vts {
        if {$other ne $vt} {
          set cell [[ord::get_db] findMaster $base$other]
          if {$cell ne "NULL" && [$cell getWidth] == [$master getWidth] && [$cell getHeight] == [$master getHeight]} {
            lappend found $cell
          }
        }
      }
      return $found
    }
  }
  return {}
}

# Worst hold and setup slack over both corners and both modes, on paths that start or end at the
# group's sinks
proc trim::slack {insts min_max} {
  lindex [worst_path $insts $min_max] 0
}

# The same, with the worst path's startpoint and endpoint
proc trim::worst_path {insts min_max} {
  set worst ""
  foreach side {-from -to} {
    set paths [find_timing_paths $side $insts -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    foreach path $paths {
      set value [get_property $path slack]
      if {$worst eq "" || $value < [lindex $worst 0]} {
        set worst [list $value [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  if {$worst eq ""} {
    error "TRIM: no timed path starts or ends at the group's sinks"
  }
  return $worst
}

# Sinks
# The scan clock reaches the same sinks through the clock muxes, and the arrivals are read for clk_core
# alone, so the constraints stay as the flow reads them, both modes at once.
set nets [trim::tree_nets clk_core]
set trim::reference_pins {}
set groups [dict create]
foreach net $nets {
  foreach iterm [trim::loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[regexp {^(.*(code|set|flow|error)_bank)\.rd_data\\\[[0-9]+\\\]} [$inst getName] -> bank]} {
      dict lappend groups "$bank.rd_data" $iterm
    } else {
      lappend trim::reference_pins $iterm
    }
  }
}
set kinds [dict create]
dict for {name pins} $groups {
  dict set kinds $name result
}
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {(code|set|flow|error)_bank\.} [$inst getName]]} {
    dict set groups [$inst getName] [list [$inst findITerm rclk] [$inst findITerm wclk]]
    dict set kinds [$inst getName] sram
  } else {
    dict set groups [$inst getName] [list [$inst findITerm rclk]]
    dict set kinds [$inst getName] other
  }
}
set result_count 0
dict for {name kind} $kinds {
  if {$kind eq "result"} {
    incr result_count [llength [dict get $groups $name]]
  }
}
if {$result_count != 662 || [llength [dict keys [dict filter $kinds value sram]]] != 14} {
  error "TRIM: expected 662 result registers and 14 bank SRAMs"
}
puts "TRIM [llength $trim::reference_pins] unscheduled registers, [dict size $groups] scheduled groups and SRAMs"

# Before
set bare [trim::bare_drivers]
set mean [trim::reference]
puts [format "TRIM reference: mean clk_core arrival at unscheduled registers SS %.1f ps, FF %.1f ps" \
  [dict get $mean slow] [dict get $mean fast]]
set before [dict create]
dict for {name pins} $groups {
  dict set before $name [trim::offsets $pins $mean]
}

# Trim
set swaps [open $::env(TRIM_RESULTS_DIR)/clock_trim_swaps.tcl w]
puts $swaps "# Threshold-voltage swaps of the clock trim (written by flow/clock_trim.tcl, read by flow/eco_apply.tcl)"
set swapped 0
set trimmed {}
dict for {name pins} $groups {
  set kind [dict get $kinds $name]
  set offsets [dict get $before $name]
  set error [trim::error_of $kind $offsets]
  if {$error <= $trim::centre} {
    continue
  }
  set own [trim::own_buffers $pins]
  set insts {}
  foreach inst_name [lsort -unique [lmap iterm $pins {[$iterm getInst] getName}]] {
    lappend insts [sta::find_instance $inst_name]
  }
  puts [format "TRIM %s: %.1f ps from plan at worst, %d buffers of its own: %s" $name $error [llength $own] \
    [join [lmap inst $own {format %s(%s) [$inst getName] [[$inst getMaster] getName]}] " "]]
  if {![llength $own]} {
    continue
  }
  set hold [trim::slack $insts min]
  set worst_setup [trim::worst_path $insts max]
  set setup [lindex $worst_setup 0]
  set setup_now $setup
  puts [format "TRIM %s: paths at its sinks before: hold %.1f ps, setup %.1f ps (SS and FF, both modes)" \
    $name $hold $setup]
  puts [format "TRIM %s: worst setup before from %s to %s" $name {*}[lrange $worst_setup 1 2]]
  for {set step 0} {$step < $trim::max_steps && $error > $trim::centre} {incr step} {
    # Every single swap, measured
    set trials {}
    foreach inst $own {
      set master [$inst getMaster]
      foreach cell [trim::variants $master] {
        trim::swap $inst $cell
        set trial [trim::offsets $pins $mean]
        lappend trials [list [trim::error_of $kind $trial] $inst $cell $trial]
        trim::swap $inst $master
        puts [format "TRIM %s: trial %s %s to %s: %s" $name [$inst getName] [$master getName] [$cell getName] \
          [trim::describe $trial]]
      }
    }
    set taken 0
    foreach trial [lsort -real -index 0 $trials] {
      lassign $trial trial_error inst cell trial_offsets
      if {$trial_error > $error - $trim::gain} {
        break
      }
      set master [$inst getMaster]
      trim::swap $inst $cell
      set trial_hold [trim::slack $insts min]
      if {$trial_hold < $trim::margin && $trial_hold < $hold} {
        puts [format "TRIM %s: %s to %s refused, hold %.1f ps at its sinks (was %.1f)" $name [$inst getName] \
          [$cell getName] $trial_hold $hold]
        trim::swap $inst $master
        continue
      }
      set trial_setup [trim::slack $insts max]
      if {$trial_setup < $trim::setup_floor && $trial_setup < $setup_now} {
        puts [format "TRIM %s: %s to %s refused, setup %.1f ps at its sinks (was %.1f)" $name [$inst getName] \
          [$cell getName] $trial_setup $setup_now]
        trim::swap $inst $master
        continue
      }
      set setup_now $trial_setup
      set hold $trial_hold
      set error $trial_error
      set offsets $trial_offsets
      puts $swaps [list eco_swap [$inst getName] [$master getName] [$cell getName]]
      incr swapped
      set taken 1
      if {[lsearch -exact $trimmed $name] < 0} {
        lappend trimmed $name
      }
      puts [format "TRIM %s: %s %s to %s, %.1f ps from plan at worst, hold %.1f ps" $name [$inst getName] \
        [$master getName] [$cell getName] $error $hold]
      break
    }
    if {!$taken} {
      break
    }
  }
  set worst_setup [trim::worst_path $insts max]
  puts [format "TRIM %s: paths at its sinks after: hold %.1f ps, setup %.1f ps (was %.1f)" $name $hold \
    [lindex $worst_setup 0] $setup]
  puts [format "TRIM %s: worst setup after from %s to %s" $name {*}[lrange $worst_setup 1 2]]
}
close $swaps

# After: the parasitics, the reference and every group measured again
if {[trim::bare_drivers] != $bare} {
  error "TRIM: drivers without parasitics went from $bare to [trim::bare_drivers] with the swaps"
}
set mean_after [trim::reference]
foreach scene {slow fast} {
  if {abs([dict get $mean_after $scene] - [dict get $mean $scene]) > $trim::stay} {
    error [format "TRIM: the reference moved at %s, %.2f to %.2f ps" $scene [dict get $mean $scene] \
      [dict get $mean_after $scene]]
  }
}
set missed 0
dict for {name pins} $groups {
  set kind [dict get $kinds $name]
  set after [trim::offsets $pins $mean_after]
  if {[lsearch -exact $trimmed $name] < 0} {
    foreach scene {slow fast} {
      foreach was [dict get $before $name $scene] now [dict get $after $scene] {
        if {abs($now - $was) > $trim::stay} {
          error [format "TRIM: %s moved at %s without a swap of its own, %.2f to %.2f ps" $name $scene $was $now]
        }
      }
    }
  }
  set verdict [expr {[trim::within $kind $after] ? "within plan" : "OUT OF PLAN"}]
  if {![trim::within $kind $after]} {
    incr missed
  }
  puts [format "TRIM %-60s before %s" $name [trim::describe [dict get $before $name]]]
  puts [format "TRIM %-60s after  %s, %s" "" [trim::describe $after] $verdict]
}
puts "TRIM cells swapped to another threshold voltage: $swapped; groups out of plan on this extraction: $missed"
puts "TRIM done"
