# ECO 1 on release 1.3's final database: the netlist change, the new cells placed with every other cell
# locked, the touched nets routed incrementally, then fill and supplies

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO1_INPUT_DB ECO1_CHANGES ECO1_RESULTS_DIR FILL_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO1: $name is not set"
  }
}
foreach file [list $::env(ECO1_INPUT_DB) $::env(ECO1_CHANGES)] {
  if {![file exists $file]} {
    error "ECO1: no $file"
  }
}
set results $::env(ECO1_RESULTS_DIR)
read_db $::env(ECO1_INPUT_DB)
set block [ord::get_db_block]
set start [clock seconds]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER" ||
    [string match "FILLER_*" [$inst getName]]}]
}

# Cells and pins before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
}
puts "ECO1 start: [dict size $before] cells, [dict size $pins_before] signal nets"

# Netlist change
# The incremental session must be open before the edits, so that the global router sees every net
# that they touch.
global_route -start_incremental
source $::env(ECO1_CHANGES)

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
set removed {}
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
puts "ECO1 netlist: [llength $added] cells added, [llength $removed] removed"
foreach name $removed {
  puts "ECO1 removed $name [lindex [dict get $before $name] 0]"
}

# Nets whose pins changed
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts "ECO1 nets with changed pins: [dict size $touched]"

# Fill and decap cells come out before the change, so that the new cells find room beside their pins
# and the router does not carry the 160,000 fill cells, which took it past the machine's memory. The
# same filler placement puts them back after routing, under their own names in every row that gained
# no cell.
set fill_before 0
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    incr fill_before
  }
}
remove_fillers
puts "ECO1 fill cells taken out: $fill_before"

# A new cell starts at the centre of the cells that it connects to. One that drives or reads only other
# new cells starts at the centre of those, once they have a place of their own.
set placed [dict create]
set waiting $added
while {[llength $waiting] > 0} {
  set still {}
  foreach inst $waiting {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && ([dict exists $before [$peer getName]] || [dict exists $placed [$peer getName]])} {
          lassign [$peer getLocation] px py
          incr x $px
          incr y $py
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $still] == [llength $waiting]} {
    error "ECO1: new cells [lmap inst $still {$inst getName}] connect to no placed cell"
  }
  set waiting $still
}

# Legalisation of the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
    puts "ECO1 moved $name"
  }
}
if {$moved > 0} {
  error "ECO1: $moved cells that were there before moved"
}
foreach inst $added {
  puts "ECO1 added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# Wires of the touched nets
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $results/eco1_congestion.rpt

# Routing window
# The window spans the guides of the touched nets and 10 um more on every side.
proc guide_box {net} {
  set box {}
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    set edges [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {$box eq {}} {
      set box $edges
    } else {
      lassign $box x0 y0 x1 y1
      lassign $edges a0 b0 a1 b1
      set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
  }
  return $box
}

set window {}
dict for {name net} $touched {
  set box [guide_box $net]
  if {$box eq {}} {
    continue
  }
  if {$window eq {}} {
    set window $box
  } else {
    lassign $window x0 y0 x1 y1
    lassign $box a0 b0 a1 b1
    set window [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
  }
}
if {$window eq {}} {
  error "ECO1: the touched nets have no guides"
}
set margin [ord::microns_to_dbu 10.0]
lassign $window x0 y0 x1 y1
set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "ECO1 routing window: [lmap edge $window {format %.2f [ord::dbu_to_microns $edge]}] um"

# Nets that keep their wires
# The final database still holds every net's global-routing guides, and the detailed router routes every
# net that has guides, so the whole block would be routed again (R12's ECO). Those nets lose their
# guides here. Even so, the router's first passes take every routed net into their workers, and on the
# whole block that took it past the machine's memory. A routed net whose guides lie wholly outside the
# window is therefore marked special for the routing session, which hides it from the router, and is
# marked regular again after it. Its wires are far from every new wire, so hiding them costs nothing.
lassign $window wx0 wy0 wx1 wy1
set cleared 0
set hidden {}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set box [guide_box $net]
    if {[llength [$net getGuides]] > 0} {
      $net clearGuides
      incr cleared
    }
    if {$box ne {}} {
      lassign $box a0 b0 a1 b1
      if {$a1 < $wx0 || $a0 > $wx1 || $b1 < $wy0 || $b0 > $wy1} {
        $net setSpecial
        lappend hidden $net
      }
    }
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
    if {![dict exists $touched [$net getName]]} {
      puts "ECO1 net [$net getName] lost its wires in the incremental session"
    }
  }
}
puts "ECO1 nets to route: $unrouted; guides cleared on $cleared routed nets, [llength $hidden] outside the\
  window hidden from the router"
set wires_before 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wires_before
  }
}

# Detailed routing with the flow's own arguments
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set report $results/eco1_route_drc.rpt
lappend route_args -output_drc $report -verbose 1

# A pin that lost its access point stops the router (DRT-1231), also on a net that kept its wires. That
# net's wires are then destroyed and the router starts again, at most three times.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  # The router names the pin in its log, not in the error, so the pin is read from this run's log.
  set pin {}
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  if {[file exists $log_file]} {
    set log [open $log_file]
    foreach line [split [read $log] \n] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
    }
    close $log
  }
  if {$attempt > 3 || ![regexp {DRT-1231} $message] || $pin eq {}} {
    error "ECO1: detailed routing stopped: $message"
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO1: detailed routing stopped at pin $pin, which has no net"
  }
  set net [$iterm getNet]
  if {[$net isSpecial]} {
    $net clearSpecial
    set hidden [lsearch -all -inline -not -exact $hidden $net]
  }
  global_route -start_incremental
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  puts "ECO1 router retried without the wires of [$net getName] (pin $pin)"
}
foreach net $hidden {
  $net clearSpecial
}
set wires_after 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wires_after
  }
}
puts "ECO1 nets with wires: $wires_before before routing, $wires_after after"
set violations [detailed_route_num_drvs]
puts "ECO1 detailed-route violations: $violations"
if {$violations != 0} {
  write_db $results/5_eco1_failed.odb
  error "ECO1: detailed routing left $violations violations (report $report)"
}
if {![design_is_routed -verbose]} {
  write_db $results/5_eco1_failed.odb
  error "ECO1: the design has unrouted nets"
}

# Antennas on the new wires
set antennas [check_antennas -report_file $results/eco1_antenna.rpt]
puts "ECO1 antenna violations: $antennas"
if {$antennas != 0} {
  write_db $results/5_eco1_failed.odb
  error "ECO1: $antennas antenna violations (report $results/eco1_antenna.rpt)"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/6_1_fill.odb
puts "ECO1 time [expr {[clock seconds] - $start}] s"
puts "ECO1 done"
