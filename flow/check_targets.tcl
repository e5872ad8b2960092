# Hold buffer area and SLVT share of a database with a built tree
#
#   TARGETS_DB=build/flow/results/asap7/adige_lmon/scan/6_final.odb \
#     openroad -no_init -no_splash -exit flow/check_targets.tcl
#
# Exit status 0 when both figures are within their limits, 1 when one is not, 2 when the check can't run.

namespace eval check_targets {
  variable hold_limit 10.0
  variable slvt_limit 25.0
  variable failures 0
}

proc check_targets::verdict {name value limit pass} {
  variable failures
  if {!$pass} {
    incr failures
  }
  puts [format "%-4s %-58s %9s  %s" [expr {$pass ? "PASS" : "FAIL"}] $name $value $limit]
}

proc check_targets::run {} {
  variable hold_limit
  variable slvt_limit

  if {![info exists ::env(TARGETS_DB)]} {
    error "TARGETS_DB is not set"
  }
  if {![file isfile $::env(TARGETS_DB)] || ![file readable $::env(TARGETS_DB)]} {
    error "can't read $::env(TARGETS_DB)"
  }
  read_db $::env(TARGETS_DB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$::env(TARGETS_DB) holds no block"
  }
  set micron [$block getDefUnits]

  # Standard cells
  # Standard-cell area leaves out the register file macros (LEF class BLOCK) and the filler, decap and tap
  # cells, which carry no logic. The same cells make up the count for the SLVT share.
  # repair_timing names every hold buffer it inserts hold<N> (hold1, hold2 and so on), whatever cell it
  # picks, and a later resize keeps the name, so the hold buffers are found by name.
  set cells 0
  set cell_area 0.0
  set hold_count 0
  set hold_area 0.0
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      error "no threshold flavour in master $name of [$inst getName]"
    }
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed, so $::env(TARGETS_DB) holds no layout"
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    if {$area <= 0.0} {
      error "master $name has no area"
    }
    incr cells
    dict incr flavours $flavour
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  if {$cells == 0} {
    error "no standard cells in $::env(TARGETS_DB)"
  }
  puts [format "%s: %d standard cells, %.1f um2 (LVT %d, RVT %d, SLVT %d)" [file tail $::env(TARGETS_DB)] $cells \
    $cell_area [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]

  # Targets
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  verdict [format "hold buffers, %d cells, %.1f um2 (%% of standard-cell area)" $hold_count $hold_area] \
    [format %.2f $hold_share] "< $hold_limit" [expr {$hold_share < $hold_limit}]
  set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]
  verdict [format "SLVT cells, %d of %d (%% of standard cells)" [dict get $flavours SL] $cells] \
    [format %.2f $slvt_share] "<= $slvt_limit" [expr {$slvt_share <= $slvt_limit}]
}

if {[catch {check_targets::run} message]} {
  puts "ERROR check_targets: $message"
  exit 2
}
puts "check_targets: $check_targets::failures figures out of limits"
exit [expr {$check_targets::failures ? 1 : 0}]
