# ECO 1 timing on the routing's extraction, SS and FF together

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_INPUT_DB ECO_RESULTS_DIR FLOW_TIMING_SDC RCX_RULES CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO1: $name is not set"
  }
}
if {![file exists $::env(ECO_INPUT_DB)]} {
  error "ECO1: no input database $::env(ECO_INPUT_DB)"
}
if {[llength $::env(CORNERS)] < 2} {
  error "ECO1: both corners must be loaded (CORNERS = slow fast)"
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_DB)
set ::clock_tree_built 1
source $::env(FLOW_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics from the routing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ECO_RESULTS_DIR)/eco1.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Whole block
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
puts "ECO1 timing: worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps (SS and FF)"
puts "ECO1 timing: slew violations $slew, capacitance violations $cap"

# Paths through the new cells
set new_pins {}
foreach inst [$block getInsts] {
  if {[string match "eco1_*" [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend new_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        break
      }
    }
  }
}
set new_pins [lsort -unique [concat {*}$new_pins]]
puts "ECO1 timing: [llength $new_pins] output pins of new cells"
set worst_new_setup 1e9
set worst_new_hold 1e9
foreach pin $new_pins {
  foreach {kind var} {max worst_new_setup min worst_new_hold} {
    set paths [find_timing_paths -through $pin -path_delay $kind -group_path_count 1]
    foreach path $paths {
      set slack [sta::time_sta_ui [$path slack]]
      if {$slack < [set $var]} {
        set $var $slack
      }
    }
  }
}
puts "ECO1 timing: through the new cells, worst setup [format %.1f $worst_new_setup] ps,\
  worst hold [format %.1f $worst_new_hold] ps"
if {[llength $new_pins] > 0} {
  report_checks -through [lindex $new_pins 0] -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(ECO_RESULTS_DIR)/eco1_new_setup.rpt
}

set failed 0
if {$setup < 0 || $hold < 0 || $slew > 0 || $cap > 0} {
  puts "ECO1 timing: a miss remains"
  set failed 1
}
if {$failed} {
  error "ECO1: setup, hold, slew or capacitance missed after the change"
}
puts "ECO1 timing done"
