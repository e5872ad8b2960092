# clk_core insertion, skew and scheduled offsets of a database with a built tree, at one corner
#
#   CLOCK_DB=build/cts/results/asap7/adige_lmon/base/4_cts.odb CLOCK_CORNER=SS \
#     openroad -no_init -no_splash -exit flow/clock_report.tcl
#
# Wires are estimated from placement unless CLOCK_SPEF names extracted parasitics of the same database and corner.
#
# Exit status 0 when every figure is within its limit, 1 when one is not, 2 when the measurement can't run.

namespace eval clock_report {
  variable root [file normalize [file join [file dirname [info script]] ..]]
  variable planned {SS {sram -60.0 result 60.0} FF {sram -33.0 result 33.0}}
  variable offset_tolerance 15.0
  variable offset_limit 150.0
  variable insertion_limit 350.0
  variable skew_limit 80.0
  variable result_registers 662
  variable bank_srams 14
  variable failures 0
}

proc clock_report::verdict {name value limit pass} {
  variable failures
  if {!$pass} {
    incr failures
  }
  puts [format "%-4s %-58s %9s  %s" [expr {$pass ? "PASS" : "FAIL"}] $name $value $limit]
}

# Clock tree walk
proc clock_report::is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc clock_report::loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

proc clock_report::tree_nets {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $port"
  }
  set nets [list [$bterm getNet]]
  set seen [dict create]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [loads [lindex $nets $i]] {
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF|DLL|DHL|fakeregfile)} [[$inst getMaster] getName]]} {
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

# Extracted parasitics
# The SPEF may give '|' as its divider, because a slash belongs to a flat instance name, and the timer must
# read it with that divider and then go back to '/'.
proc clock_report::read_parasitics {spef} {
  set divider /
  set file [open $spef]
  while {[gets $file line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $file
  sta::set_path_divider $divider
  set failed [catch {read_spef $spef} message]
  sta::set_path_divider /
  if {$failed} {
    error "read_spef $spef: $message"
  }
}

# Clock arrival in ps, midway between early and late
proc clock_report::arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    error "no clk_core arrival at $name"
  }
  expr {($late + $early) / 2.0}
}

proc clock_report::stats {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc clock_report::run {} {
  variable root
  variable planned
  variable offset_tolerance
  variable offset_limit
  variable result_registers
  variable bank_srams

  # Inputs
  foreach name {CLOCK_DB CLOCK_CORNER} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set corner $::env(CLOCK_CORNER)
  if {![dict exists $planned $corner]} {
    error "CLOCK_CORNER must be SS or FF, not $corner"
  }
  if {![file readable $::env(CLOCK_DB)]} {
    error "can't read $::env(CLOCK_DB)"
  }
  set spef ""
  if {[info exists ::env(CLOCK_SPEF)]} {
    set spef $::env(CLOCK_SPEF)
    if {![file isfile $spef] || ![file readable $spef]} {
      error "can't read CLOCK_SPEF $spef"
    }
  }

  # Libraries of the corner
  # The register files have a typical view only, which the SDC derates at every corner.
  set platform $::env(FLOW_HOME)/platforms/asap7
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2201*.lib* \
        $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2111*.lib*]]
      if {[llength $found] != 1} {
        error "expected one $group $vt $corner library, found [llength $found]"
      }
      lappend libs {*}$found
    }
  }
  lappend libs $platform/lib/NLDM/fakeregfile_32x46.lib $platform/lib/NLDM/fakeregfile_128x64.lib
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $::env(CLOCK_DB)

  # Functional mode, tree propagated
  # Clock wires are estimated on M5 as in the flow, which routes the tree on M5 and above. The SPEF is read
  # before the SDC, which places the port budgets at the mean clock arrival, and again after it, because a
  # net whose arrival the SDC asked for keeps its reduced model through a later set_load.
  if {$spef eq ""} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
  } else {
    read_parasitics $spef
  }
  set ::clock_tree_built 1
  source $root/constraints/func.sdc
  if {$spef eq ""} {
    estimate_parasitics -placement
  } else {
    read_parasitics $spef
  }

  # A built tree
  set block [ord::get_db_block]
  set nets [tree_nets clk_core]
  set widest 0
  foreach net $nets {
    set widest [expr {max($widest, [llength [loads $net]])}]
  }
  if {[llength $nets] < 100 || $widest > 64} {
    error "clk_core has no built tree ([llength $nets] nets, widest fanout $widest)"
  }
  if {$spef ne ""} {
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $report -> missing]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
      error "unparsed parasitic annotation report"
    }
    set listed [dict create]
    foreach line [split $report \n] {
      if {[regexp {^ (\S+)$} $line -> pin]} {
        dict set listed $pin 1
      }
    }
    if {[dict size $listed] != $missing + $partial} {
      error "unparsed parasitic annotation report ([dict size $listed] drivers listed, $missing and $partial counted)"
    }
    set bare 0
    foreach net $nets {
      set driver [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {[dict exists $listed $driver]} {
        incr bare
      }
    }
    if {$bare} {
      error "$bare of [llength $nets] clk_core tree nets lack parasitics in part or whole in $spef"
    }
    puts "INFO parasitics from [file tail $spef], $missing drivers bare and $partial in part, none on clk_core"
  }

  # Sinks
  set flops {}
  set results [dict create]
  foreach net $nets {
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {![is_flop $inst] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {[regexp {^(.*(code|set|flow|error)_bank)\.rd_data\\\[[0-9]+\\\]} [$inst getName] -> bank]} {
        dict lappend results $bank $iterm
      } else {
        lappend flops $iterm
      }
    }
  }
  set bank_rams {}
  set other_rams {}
  foreach inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {rclk wclk} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
      }
    }
    if {[regexp {(code|set|flow|error)_bank\.} [$inst getName]]} {
      lappend bank_rams $inst
    } else {
      lappend other_rams $inst
    }
  }
  set result_count [tcl::mathop::+ {*}[lmap pins [dict values $results] {llength $pins}]]
  if {$result_count != $result_registers || [llength $bank_rams] != $bank_srams} {
    error "expected $result_registers result registers and $bank_srams bank SRAMs, found $result_count and [llength $bank_rams]"
  }

  # Insertion and skew at unscheduled registers
  # Insertion is judged at the latest register, because the limit holds for every register and not for
  # their average. The mean stays the reference of the scheduled offsets.
  set arrivals [lmap iterm $flops {arrival $iterm}]
  lassign [stats $arrivals] mean early late
  set latest [lindex $flops [lsearch -exact -real $arrivals $late]]
  set earliest [lindex $flops [lsearch -exact -real $arrivals $early]]
  set latest_name [string map {\\ ""} [[$latest getInst] getName]]
  set earliest_name [string map {\\ ""} [[$earliest getInst] getName]]
  puts "clk_core at $corner from [file tail $::env(CLOCK_DB)], [llength $flops] unscheduled registers"
  if {$corner eq "SS"} {
    verdict "insertion at the latest unscheduled register (ps)" [format %.1f $late] \
      "<= $clock_report::insertion_limit" [expr {$late <= $clock_report::insertion_limit}]
    verdict "skew at unscheduled registers (ps)" [format %.1f [expr {$late - $early}]] "<= $clock_report::skew_limit" \
      [expr {$late - $early <= $clock_report::skew_limit}]
  } else {
    puts [format "INFO insertion %.1f ps at the latest register, skew %.1f ps (limits apply at SS)" $late \
      [expr {$late - $early}]]
  }
  puts [format "INFO latest %s/CLK %.1f ps, earliest %s/CLK %.1f ps" $latest_name $late $earliest_name $early]
  puts [format "INFO mean %.1f ps, earliest %+.1f and latest %+.1f ps against it" $mean [expr {$early - $mean}] \
    [expr {$late - $mean}]]
  set ruled 0
  foreach net $nets {
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr ruled
    }
  }
  puts "INFO [llength $nets] clk_core tree nets, $ruled with a non-default rule"

  # Scheduled offsets
  set sram_plan [dict get $planned $corner sram]
  set result_plan [dict get $planned $corner result]
  foreach inst $bank_rams {
    foreach pin {rclk wclk} {
      set offset [expr {[arrival [$inst findITerm $pin]] - $mean}]
      verdict "[$inst getName]/$pin" [format %+.1f $offset] [format "%+.0f +-%.0f" $sram_plan $offset_tolerance] \
        [expr {abs($offset - $sram_plan) <= $offset_tolerance && abs($offset) <= $offset_limit}]
    }
  }
  dict for {bank pins} $results {
    lassign [stats [lmap iterm $pins {expr {[arrival $iterm] - $mean}}]] average low high
    set worst [expr {abs($low - $result_plan) > abs($high - $result_plan) ? $low : $high}]
    verdict "$bank.rd_data, [llength $pins] (mean [format %+.1f $average], spread [format %.1f [expr {$high - $low}]])" \
      [format "%+.1f..%+.1f" $low $high] [format "%+.0f +-%.0f" $result_plan $offset_tolerance] \
      [expr {abs($worst - $result_plan) <= $offset_tolerance && abs($worst) <= $offset_limit}]
    set furthest ""
    foreach iterm $pins {
      set offset [expr {[arrival $iterm] - $mean}]
      if {$furthest eq "" || abs($offset - $result_plan) > abs($furthest_offset - $result_plan)} {
        set furthest $iterm
        set furthest_offset $offset
      }
    }
    puts [format "INFO %s furthest from plan: %s/CLK %+.1f ps" $bank [[$furthest getInst] getName] $furthest_offset]
  }
  foreach inst $other_rams {
    set offset [expr {[arrival [$inst findITerm rclk]] - $mean}]
    verdict "[$inst getName]/rclk, unscheduled" [format %+.1f $offset] "+0 +-$offset_tolerance" \
      [expr {abs($offset) <= $offset_tolerance}]
  }

  # Slack by clock, functional mode
  foreach clock {clk_core clk_fab clk_ref} {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -path_group $clock -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]
      set total [tcl::mathop::+ 0.0 {*}[lmap path $paths {get_property $path slack}]]
      set worst [lindex [find_timing_paths -path_group $clock -path_delay $side] 0]
      set worst [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
      puts [format "INFO %-8s %-5s WNS %8s ps  TNS %10.1f ps  %d failing endpoints" $clock $check $worst $total \
        [llength $paths]]
    }
  }

  # Hold buffers against cell area
  set hold_count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isCore] == 0} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "INFO hold buffers %d, %.1f um2, %.2f%% of %.0f um2 of cells" $hold_count $hold_area \
    [expr {100.0 * $hold_area / $cell_area}] $cell_area]
}

if {[catch {clock_report::run} message]} {
  puts "ERROR clock_report: $message"
  exit 2
}
puts "clock_report: $clock_report::failures figures out of limits"
exit [expr {$clock_report::failures ? 1 : 0}]
