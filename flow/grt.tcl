# Global routing: setup repair as in the stock step, then hold repair in rounds (PRE_GLOBAL_ROUTE_TCL)
#
# Each round is one repair_timing -hold bounded by its buffer count (-max_buffer_percent 0.1, about 137
# buffers at this size): repair_timing ends the round with RSZ-0060 once that count is inserted, since
# neither -max_iterations nor -max_passes ends its hold loop. After each round the endpoints whose hold
# slack is below HOLD_SLACK_MARGIN are listed, and their shortfall against the margin is summed. The
# rounds end when no endpoint is left below the margin, when a round lowers that sum by less than 1 ps,
# or after 60 rounds.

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
