# Clock slew at every clock sink pin of a database, at one corner
#
# Run by ORFS's 'run' target (flow.mk, targets cts-slew and route-slew), which exports the platform's
# settings, with SLEW_DB, SLEW_CORNER (TT, SS or FF), SLEW_PARASITICS (placement or extracted) and
# SLEW_LIMIT (ps).
#
# Sign-off bounds the slew at each clock pin at TT (60 ps on this kit). The flow loads SS and FF alone, so
# this script reads one corner's Liberty with the flow's constraints after the tree, and takes
# the wires either from placement, as the tree stage estimates them (clock nets on M5), or from OpenRCX's
# extraction of a routed database (RCX_RULES). It lists the worst clock pins, the worst pin under each
# buffer of the offset schedule (clk_sched_*), and ends with 'CLOCK SLEW PASS' or 'CLOCK SLEW FAIL';
# the exit status is 1 when a pin is over SLEW_LIMIT ps and 2 when the measurement can't run.

foreach name {SLEW_DB SLEW_CORNER SLEW_PARASITICS SLEW_LIMIT FLOW_TIMING_SDC FLOW_CONSTRAINTS PLATFORM_DIR
    ADDITIONAL_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK SLEW ERROR: $name is not set"
    exit 2
  }
}
if {![file exists $::env(SLEW_DB)]} {
  puts "CLOCK SLEW ERROR: no database $::env(SLEW_DB)"
  exit 2
}

# The platform's Liberty of the corner, all three threshold voltages, and the register files' view
set corner_libs [dict get {TT TC_NLDM_LIB_FILES SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $::env(SLEW_CORNER)]
if {![info exists ::env($corner_libs)] || [llength $::env($corner_libs)] < 15} {
  puts "CLOCK SLEW ERROR: $corner_libs does not list the platform's files for three threshold voltages"
  exit 2
}

if {[catch {
  foreach lib [concat $::env($corner_libs) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(SLEW_DB)
  set ::clock_tree_built 1
  source $::env(FLOW_TIMING_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  switch $::env(SLEW_PARASITICS) {
    placement {
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    }
    extracted {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      set spef [file join [file dirname $::env(SLEW_DB)] clock_slew_$::env(SLEW_CORNER).spef]
      write_spef $spef
      read_spef $spef
    }
    default {
      error "SLEW_PARASITICS is placement or extracted, not $::env(SLEW_PARASITICS)"
    }
  }
} message]} {
  puts "CLOCK SLEW ERROR: $message"
  exit 2
}

# Clock sink pins: register and latch clock pins, clock gates' clock pins and the register files' clock
# pins, found in the database so that none is missed for want of a timing arc
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $master]} {
    set names {CLK}
  } elseif {[string match fakeregfile_* $master]} {
    set names {rclk wclk}
  } else {
    continue
  }
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend sinks [list [$inst getName]/$name [$iterm getNet]]
  }
}
if {[llength $sinks] == 0} {
  puts "CLOCK SLEW ERROR: no clock sink pin found"
  exit 2
}

set rows {}
set schedule [dict create]
set over 0
set limit $::env(SLEW_LIMIT)
foreach sink $sinks {
  lassign $sink name net
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "CLOCK SLEW ERROR: OpenSTA has no pin $name"
    exit 2
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $limit} {
    incr over
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  lappend rows [list $name $slew $driver]
  if {[string match clk_sched_* $driver]} {
    regexp {^(clk_sched_[a-z]+)} $driver -> kind
    if {![dict exists $schedule $driver] || [lindex [dict get $schedule $driver] 1] < $slew} {
      dict set schedule $driver [list $name $slew]
    }
  }
}
set rows [lsort -real -decreasing -index 1 $rows]

puts [format "CLOCK SLEW %s, wires %s: %d clock pins, %d over %s ps" $::env(SLEW_CORNER) \
  $::env(SLEW_PARASITICS) [llength $rows] $over $limit]
puts "CLOCK SLEW worst pins:"
foreach row [lrange $rows 0 19] {
  lassign $row name slew driver
  puts [format "  %6.1f ps  %-60s %s" $slew $name $driver]
}
foreach kind {clk_sched_sram clk_sched_index clk_sched_result} {
  set worst {}
  dict for {driver entry} $schedule {
    if {[string match ${kind}* $driver]} {
      lappend worst [list $driver {*}$entry]
    }
  }
  if {[llength $worst] == 0} {
    continue
  }
  set worst [lsort -real -decreasing -index 2 $worst]
  lassign [lindex $worst 0] driver name slew
  puts [format "CLOCK SLEW %-16s %3d buffers, worst %6.1f ps at %s (%s)" $kind [llength $worst] $slew $name $driver]
}

lassign [lindex $rows 0] name slew
if {$over > 0} {
  puts [format "CLOCK SLEW FAIL: %.1f ps at %s, %d of %d clock pins over %s ps at %s" $slew $name $over \
    [llength $rows] $limit $::env(SLEW_CORNER)]
  exit 1
}
puts [format "CLOCK SLEW PASS: worst %.1f ps at %s, limit %s ps at %s" $slew $name $limit $::env(SLEW_CORNER)]
