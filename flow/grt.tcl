# Global routing: hold repair in rounds (PRE_GLOBAL_ROUTE_TCL)
#
# The stock step repairs setup and hold in one repair_timing call. On R17 and R18 its hold repair brought
# every endpoint but one or two to the margin and then added about one buffer an iteration without moving
# them, for more than an hour (R18: 1,000 iterations at -2.6 ps against the margin). Neither
# -max_iterations nor -max_passes ends that loop, so each round is bounded by its buffer count instead
# (-max_buffer_percent, about 137 buffers at this size), which repair_timing reports as RSZ-0060 once
# reached. Setup is repaired as before. The rounds end once one lowers the total shortfall against the
# hold margin by less than 1 ps.

set ::hold_round_percent 0.1
set ::hold_rounds 60

rename ::repair_timing_helper ::repair_timing_stock

proc ::hold_shortfall {} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + $margin - [get_property $path slack]}]
  }
  return [list [llength $paths] $total]
}

proc ::repair_timing_helper {args} {
  ::repair_timing_stock -setup {*}$args
  lassign [::hold_shortfall] count before
  puts [format "GRT hold before repair: %d endpoints below the margin, %.1f ps short in all" $count $before]
  for {set round 1} {$round <= $::hold_rounds} {incr round} {
    if {[catch {::repair_timing_stock -hold -max_buffer_percent $::hold_round_percent {*}$args} message]} {
      if {![string match *RSZ-0060* $message]} {
        error $message
      }
    }
    lassign [::hold_shortfall] count after
    puts [format "GRT hold round %d: %d endpoints below the margin, %.1f ps short in all" $round $count $after]
    if {$count == 0 || $before - $after < 1.0} {
      break
    }
    set before $after
  }
  if {$round > $::hold_rounds} {
    puts "GRT hold repair stopped after $::hold_rounds rounds"
  }
  estimate_parasitics -global_routing
}
