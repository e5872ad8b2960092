# ECO, second session: the threshold-voltage swaps on the routed database
#
# Run by ORFS's 'run' target after eco.tcl (flow.mk, target eco). Reads ECO_INPUT_DB and the list of
# swaps that eco.tcl wrote (eco_swaps.tcl in ECO_RESULTS_DIR), swaps each cell's master in the database
# alone, with no timer or router loaded, and stops unless each swap keeps the cell's outline and every
# net of a swapped cell keeps its wires. Writes 6_1_fill.odb for ORFS's final report, netlist and GDS.

foreach name {ECO_INPUT_DB ECO_RESULTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO: $name is not set"
  }
}
# The clock trim (clock_trim.tcl) names its own list and output with ECO_SWAP_LIST and ECO_OUTPUT_DB.
set list $::env(ECO_RESULTS_DIR)/eco_swaps.tcl
if {[info exists ::env(ECO_SWAP_LIST)] && $::env(ECO_SWAP_LIST) ne ""} {
  set list $::env(ECO_SWAP_LIST)
}
set output $::env(ECO_RESULTS_DIR)/6_1_fill.odb
if {[info exists ::env(ECO_OUTPUT_DB)] && $::env(ECO_OUTPUT_DB) ne ""} {
  set output $::env(ECO_OUTPUT_DB)
}
if {![file exists $list]} {
  error "ECO: no list of swaps $list"
}
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

set applied 0
proc eco_swap {name from to} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name"
  }
  set old [$inst getMaster]
  if {[$old getName] ne $from} {
    error "ECO: $name is [$old getName], not $from"
  }
  set new [[ord::get_db] findMaster $to]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    error "ECO: $to is missing or has another outline than $from"
  }
  $inst swapMaster $new
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
      error "ECO: net [$net getName] of swapped cell $name has no wires"
    }
  }
  incr ::applied
}
source $list
puts "ECO swaps applied on the routed database: $applied"

write_db $output
puts "ECO apply done"
