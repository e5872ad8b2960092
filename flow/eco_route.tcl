# ECO, second session: detailed routing, fill and supplies on the repaired database
#
# Run by ORFS's 'run' target after eco.tcl (flow.mk, target eco). Reads 5_eco_repaired.odb from
# ECO_RESULTS_DIR, whose touched nets have new global routes and no wires, routes them with the arguments
# of ORFS's own detailed-routing step, fails on any router violation, places fill, connects supplies, and
# writes 6_1_fill.odb for ORFS's final report, netlist and GDS.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl

foreach name {ECO_RESULTS_DIR FILL_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO: $name is not set"
  }
}
set input $::env(ECO_RESULTS_DIR)/5_eco_repaired.odb
if {![file exists $input]} {
  error "ECO: no repaired database $input"
}
read_db $input
source_env_var_if_exists FASTROUTE_TCL

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set report $::env(ECO_RESULTS_DIR)/eco_route_drc.rpt
file delete -force $report
detailed_route -output_drc $report -verbose 1 {*}$route_args
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
if {![file exists $report]} {
  error "ECO: the router wrote no violation report"
}
set drc [open $report]
set violations [regexp -all -line {^violation type} [read $drc]]
close $drc
puts "ECO detailed-route violations: $violations"
if {$violations > 0} {
  error "ECO: detailed routing left $violations violations"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
puts "ECO route done"
