# Scheduled clk_core offsets, set after the tree at the slow corner (ps)

namespace eval clock_schedule {
  variable sram_offset -60.0
  variable result_offset 60.0
  variable stage_cell BUFx4_ASAP7_75t_L
  variable sram_cell BUFx12_ASAP7_75t_L
}

# Clock tree walk
proc clock_schedule::is_sink {inst} {
  regexp {^(SDF|DFF|DLL|DHL|ICG|fakeregfile)} [[$inst getMaster] getName]
}

proc clock_schedule::is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc clock_schedule::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_schedule::loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

# Nets below a clock port, through clock gates only when asked
proc clock_schedule::tree_nets {port {through_gates 0}} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen [dict create]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [loads [lindex $nets $i]] {
      set inst [$iterm getInst]
      set gate [string match ICG* [[$inst getMaster] getName]]
      if {[is_sink $inst] && !($gate && $through_gates)} {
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

proc clock_schedule::leaf_nets {port} {
  set leaves {}
  foreach net [tree_nets $port] {
    foreach iterm [loads $net] {
      if {[is_flop [$iterm getInst]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# Clock arrival, midway between early and late
proc clock_schedule::arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc clock_schedule::distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  expr {double(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Sinks
proc clock_schedule::is_result {inst} {
  regexp {(code|set|flow|error)_bank\.rd_data\\\[[0-9]+\\\]} [$inst getName]
}

proc clock_schedule::is_bank_sram {inst} {
  regexp {(code|set|flow|error)_bank\..*sram$} [$inst getName]
}

proc clock_schedule::mean_unscheduled {} {
  set sum 0.0
  set count 0
  foreach net [tree_nets clk_core 1] {
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_flop $inst] && ![is_result $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        set sum [expr {$sum + [arrival $iterm]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no unscheduled clk_core register found"
  }
  return [expr {$sum / $count}]
}

# A tap for one SRAM's buffer, tried on the three best candidates
proc clock_schedule::tap_sram {inst mean taps} {
  set block [ord::get_db_block]
  set rclk [$inst findITerm rclk]
  set input [[clock_schedule::driver [$rclk getNet]] getInst]
  set input [$input findITerm A]
  set delay [expr {[clock_schedule::arrival $rclk] - [clock_schedule::arrival $input]}]
  set offset [expr {[clock_schedule::is_bank_sram $inst] ? $::clock_schedule::sram_offset : 0.0}]
  set target [expr {$mean + $offset - $delay}]
  set candidates {}
  foreach net $taps {
    set nearest ""
    foreach load [clock_schedule::loads $net] {
      set distance [clock_schedule::distance $load $input]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $load
        set nearest_distance $distance
      }
    }
    if {$nearest ne "" && $nearest_distance <= 100.0} {
      set error [expr {abs([clock_schedule::arrival $nearest] + 0.2 * $nearest_distance - $target)}]
      lappend candidates [list $net [expr {$error + 0.2 * $nearest_distance}]]
    }
  }
  set best [[$input getNet] getName]
  set best_error [expr {abs([clock_schedule::arrival $rclk] - $mean - $offset)}]
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 2] {
    if {$best_error <= 5.0} {
      break
    }
    set net [lindex $candidate 0]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set error [expr {abs([clock_schedule::arrival $rclk] - $mean - $offset)}]
    if {$error < $best_error} {
      set best [$net getName]
      set best_error $error
    }
  }
  if {[[$input getNet] getName] ne $best} {
    $input disconnect
    $input connect [$block findNet $best]
    estimate_parasitics -placement
  }
  puts [format "SRAM %s on %s, %.1f ps from plan" [$inst getName] $best $best_error]
}

# Functional clocks only
# scan_clk reaches every sink through the same muxes and would mask clk_core's arrivals.
set_case_analysis 0 [get_ports scan_mode]

# SRAM clock buffers
# An SRAM clock pin is 25 fF, and two of them on a tree net slowed every register below it by up to
# 175 ps, so each SRAM is clocked through a buffer of its own beside its clock pins.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set taps [clock_schedule::tree_nets clk_core]
set leaves [clock_schedule::leaf_nets clk_core]
set srams {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  set rclk [$inst findITerm rclk]
  set best ""
  foreach leaf $leaves {
    set distance [clock_schedule::distance [clock_schedule::driver $leaf] $rclk]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $best
  }
  lappend srams $inst
}
estimate_parasitics -placement
foreach inst $srams {
  set rclk [$inst findITerm rclk]
  lassign [$rclk getAvgXY] found x y
  set pins [lmap pin {rclk wclk} {sta::find_pin "[$inst getName]/$pin"}]
  insert_buffer -buffer_cell $clock_schedule::sram_cell -net [[$rclk getNet] getName] -load_pins $pins \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name clk_sched_sram -net_name clk_sched_sram_net
}
estimate_parasitics -placement

# SRAM taps
# Each buffer's input is tried on the taps nearest to it whose arrival suits the plan, counter banks 60 ps
# early and deskew FIFOs on time, and the closest measured result is kept. The buffer into 50 fF takes
# about 50 ps at SS, so a counter bank needs a tap some 110 ps ahead of the leaves, three levels up,
# and the search reaches 100 um for it.
set mean [clock_schedule::mean_unscheduled]
puts [format "mean arrival at unscheduled registers %.1f ps" $mean]
foreach inst $srams {
  clock_schedule::tap_sram $inst $mean $taps
}

# Result registers delayed
# Each leaf net's result registers move behind a chain of buffers, one stage (about 23 ps at SS) a round,
# until their mean offset is less than 10 ps short of the plan.
set groups [dict create]
foreach net [clock_schedule::tree_nets clk_core 1] {
  foreach iterm [clock_schedule::loads $net] {
    if {[clock_schedule::is_result [$iterm getInst]]} {
      dict lappend groups [$net getName] $iterm
    }
  }
}
set result_count [tcl::mathop::+ {*}[lmap pins [dict values $groups] {llength $pins}]]
puts "result registers: $result_count on [dict size $groups] leaf nets"
if {$result_count != 662} {
  error "expected 662 result registers, found $result_count"
}

estimate_parasitics -placement
set stage 0
set pending [dict keys $groups]
while {[llength $pending] && $stage < 6} {
  set mean [clock_schedule::mean_unscheduled]
  set next {}
  foreach name $pending {
    set pins [dict get $groups $name]
    set offset [expr {[tcl::mathop::+ {*}[lmap pin $pins {clock_schedule::arrival $pin}]] / [llength $pins] - $mean}]
    set missing [expr {$clock_schedule::result_offset - $offset}]
    if {$missing < 10.0} {
      continue
    }
    set net [[lindex $pins 0] getNet]
    set pin_objects [lmap pin $pins {sta::find_pin "[[$pin getInst] getName]/CLK"}]
    insert_buffer -buffer_cell $clock_schedule::stage_cell -net [$net getName] -load_pins $pin_objects \
      -buffer_name clk_sched_result -net_name clk_sched_result_net
    lappend next $name
  }
  set pending $next
  incr stage
  estimate_parasitics -placement
}

# SRAM taps again
# Later taps and the result buffers load the upper tree and move the SRAMs tapped first, so any SRAM more
# than 8 ps from its plan is tried again.
set mean [clock_schedule::mean_unscheduled]
foreach inst $srams {
  set offset [expr {[clock_schedule::is_bank_sram $inst] ? $clock_schedule::sram_offset : 0.0}]
  if {abs([clock_schedule::arrival [$inst findITerm rclk]] - $mean - $offset) > 8.0} {
    clock_schedule::tap_sram $inst $mean $taps
  }
}

# Schedule as built
set mean [clock_schedule::mean_unscheduled]
foreach inst $srams {
  puts [format "SCHEDULE sram %s %+.1f ps" [$inst getName] [expr {[clock_schedule::arrival [$inst findITerm rclk]] - $mean}]]
}
foreach name [dict keys $groups] {
  set pins [dict get $groups $name]
  set offsets [lmap pin $pins {expr {[clock_schedule::arrival $pin] - $mean}}]
  puts [format "SCHEDULE result %d registers %+.1f to %+.1f ps" [llength $pins] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
unset_case_analysis [get_ports scan_mode]
