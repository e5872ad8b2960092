# ECO on the routed database: threshold-voltage swaps against parasitics extracted from the routing
#
# Run by ORFS's 'run' target in the scan variant (flow.mk, target eco). Reads ECO_INPUT_DB (the routed,
# filled database), extracts parasitics with the platform's OpenRCX rules, reads the flow's SDC again
# with the tree built, and repairs setup at SS and FF together by swapping cells to a faster threshold
# voltage only. An ASAP7 cell has the same outline in every flavour, so no cell moves and no wire
# changes; the script stops if any cell's outline did. Hold, slew and capacitance are reported, not
# repaired: their repair adds cells, and detailed routing on the routed database (run R8) flagged
# 1.5 million violations and outgrew the machine. Swaps made here lose their nets' wires (the
# resizer's swaps go through the global router's callbacks), so this session writes only the list of
# swaps (eco_swaps.tcl) and the SDC; eco_apply.tcl makes the swaps on the routed database in a session
# of its own. Each figure is printed on a line that starts with 'ECO '.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl

foreach name {ECO_INPUT_DB ECO_RESULTS_DIR FLOW_TIMING_SDC RCX_RULES CORNERS SETUP_SLACK_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO: $name is not set"
  }
}
if {![file exists $::env(ECO_INPUT_DB)]} {
  error "ECO: no input database $::env(ECO_INPUT_DB)"
}
if {[llength $::env(CORNERS)] < 2} {
  error "ECO: both corners must be loaded (CORNERS = slow fast)"
}
file mkdir $::env(ECO_RESULTS_DIR)

# Design, libraries at SS and FF, constraints as the flow reads them after the tree
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_DB)
set ::clock_tree_built 1
source $::env(FLOW_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics from the routing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ECO_RESULTS_DIR)/eco.spef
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

# Cells before the swaps
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] \
    [$inst getLocation]]
}

# Setup by threshold-voltage swaps alone
# A swap tells the global router that the cell's nets changed, and without an incremental session open
# that callback crashes (signal 11 in addDirtyNet, with or without the platform's routing setup). In one,
# the swapped cell's nets lose their wires (seen on R9), so nothing of this session's database is kept.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence vt_swap -verbose

# Every cell where it was, with its outline; the swaps as a list
set swapped 0
set swaps [open $::env(ECO_RESULTS_DIR)/eco_swaps.tcl w]
puts $swaps "# Threshold-voltage swaps of the ECO (written by flow/eco.tcl, read by flow/eco_apply.tcl)"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "ECO: $name was added"
  }
  lassign [dict get $before $name] master width height location
  set now [$inst getMaster]
  if {[$now getWidth] != $width || [$now getHeight] != $height || [$inst getLocation] ne $location} {
    error "ECO: $name changed its outline or place ($master to [$now getName])"
  }
  if {[$now getName] ne $master} {
    puts $swaps [list eco_swap $name $master [$now getName]]
    incr swapped
  }
}
close $swaps
if {[llength [$block getInsts]] != [dict size $before]} {
  error "ECO: cells were removed"
}
puts "ECO cells swapped to another threshold voltage: $swapped"

eco_report after

orfs_write_sdc $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_RESULTS_DIR)/6_1_fill.sdc $::env(ECO_RESULTS_DIR)/6_final.sdc
puts "ECO done"
