# ECO on the routed database: repair against parasitics extracted from the routing
#
# Run by ORFS's 'run' target in the scan variant (flow.mk, target eco). Reads ECO_INPUT_DB (the routed,
# filled database), extracts parasitics with the platform's OpenRCX rules, reads the flow's SDC again
# with the tree built, and repairs at SS and FF together:
#   - a buffer at every signal port that meets logic directly,
#   - slew, capacitance and fanout (repair_design),
#   - setup, then hold (repair_timing), with the flow's margins.
# Cells that were not added, resized or moved keep their place: they are LOCKED around the legalisation.
# The wires of every net whose pins changed are destroyed, and incremental global routing routes them
# again. The result is 5_eco_repaired.odb with 6_1_fill.sdc in ECO_RESULTS_DIR; eco_route.tcl routes it
# in a session of its own, because detailed routing beside the timing data outgrew the machine's 47 GB.
# Each step's figures are printed on lines that start with 'ECO '.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl

foreach name {ECO_INPUT_DB ECO_RESULTS_DIR FLOW_TIMING_SDC RCX_RULES FILL_CELLS CORNERS MIN_BUF_CELL_AND_PORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO: $name is not set"
  }
}
if {![file exists $::env(ECO_INPUT_DB)]} {
  error "ECO: no input database $::env(ECO_INPUT_DB)"
}
file mkdir $::env(ECO_RESULTS_DIR)

# Design, libraries at SS and FF, constraints as the flow reads them after the tree
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_DB)
set ::clock_tree_built 1
source $::env(FLOW_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source_env_var_if_exists FASTROUTE_TCL
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
if {[llength $::env(CORNERS)] < 2} {
  error "ECO: both corners must be loaded (CORNERS = slow fast)"
}

# Parasitics from the routing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ECO_RESULTS_DIR)/eco_input.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc eco_report {label} {
  set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts "ECO $label: worst setup $setup ps, worst hold $hold ps, setup TNS $tns ps (SS and FF)"
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  # Neither Liberty nor the SDC limits fanout, and OpenSTA's fanout count crashes without a limit.
  puts "ECO $label: slew violations $slew, capacitance violations $cap"
}

eco_report before

# What the database holds before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# Port buffers
# A port that meets logic directly (an inserted scan input, say) gets a buffer next to its pin.
set port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set port [get_ports [$bterm getName]]
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set name [$bterm getName]
  set clean [regsub -all {[^A-Za-z0-9_]} $name _]
  set sta_net [get_nets [$net getName]]
  insert_buffer -buffer_cell $port_buffer -net $sta_net \
    -buffer_name eco_port_buffer_$clean -net_name eco_port_net_$clean
  puts "ECO port buffer on $name"
  incr buffered
}
puts "ECO port buffers added: $buffered"

# Electrical, setup, hold
# Slew is repaired 5% inside the limits, because the wires that the repair adds are estimated.
repair_design -slew_margin 5 -cap_margin 5 -verbose
repair_timing_helper -setup
repair_timing_helper -hold

# Legalisation of new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location status
  if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed: new, resized or moved cells and new nets
set touched [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location status
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } else {
      incr moved
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO cells added $added, resized $resized, moved $moved; nets rerouted $rerouted"

global_route -end_incremental -congestion_report_file $::env(ECO_RESULTS_DIR)/eco_congestion.rpt

# Figures after the repair, with the new nets' wires not yet estimated
eco_report "after repair"

orfs_write_db $::env(ECO_RESULTS_DIR)/5_eco_repaired.odb
orfs_write_sdc $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_RESULTS_DIR)/6_1_fill.sdc $::env(ECO_RESULTS_DIR)/6_final.sdc
puts "ECO repair done"
