# Scan chains stitched by location

# Runs on the loaded block, or standalone on SCAN_INPUT_DB with the results written to SCAN_OUTPUT_DIR.
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(SCAN_INPUT_DB)
}
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set start_time [clock milliseconds]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $name is missing or unconnected"
  }
  return [$bterm getNet]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock domain of every flop
# Each functional clock port is followed forward through its mux, buffers and the clock pins of clock
# gates. A data pin of a gate or flop ends the walk, so the scan_clk side of the muxes is never entered.
array set ::scan_domain {}
foreach clock {clk_core clk_fab clk_ref} {
  set queue [list [port_net $block $clock]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(SDFH|DFFASRHQN)} $master]} {
        if {$pin eq "CLK"} {
          if {[info exists ::scan_domain($inst)] && $::scan_domain($inst) ne $clock} {
            error "[$inst getName] is clocked from both $::scan_domain($inst) and $clock"
          }
          set ::scan_domain($inst) $clock
        }
        continue
      }
      if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} continue
      if {[string match ICG* $master] && $pin ne "CLK"} continue
      dict set seen $inst 1
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
}

# Scan flops and the flops left out
set flops {}
set excluded {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    if {![info exists ::scan_domain($inst)]} {
      error "[$inst getName] has a clock from none of clk_core, clk_fab and clk_ref"
    }
    lappend flops $inst
  } elseif {[string match DFFASRHQN* $master]} {
    lappend excluded $inst
  }
}
puts "Scan stitch: [llength $flops] scan flops"
foreach inst $excluded {
  puts "  left out (reset synchroniser): [$inst getName] ([[$inst getMaster] getName])"
}

# Serpentine order in each domain
# Flops are taken in horizontal bands, left to right in one band and right to left in the next. The band
# height follows the flop density, which keeps the mean step between neighbours close to the flop pitch.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set members {}
foreach inst $flops {
  lappend members($::scan_domain($inst)) $inst
}
# The domains follow one another in a fixed order, clk_ref, clk_fab and clk_core, so that chain 0 starts in
# clk_ref and every chain ends in clk_core whatever the placement, as the functional SDC's scan port
# budgets assume (constraints/func_scan.sdc). The check after the stitch (flow/check_scan_ports.tcl)
# fails where a chain's first or last flop is in another domain than its port's budget.
set domain_order {clk_ref clk_fab clk_core}
foreach clock [array names members] {
  if {$clock ni $domain_order} {
    error "scan flops in $clock, which has no place in the chain order"
  }
}
set domain_order [lmap clock $domain_order {if {[info exists members($clock)]} {set clock} else continue}]

set sequence {}
foreach clock $domain_order {
  set points {}
  set x_low 1e12; set x_high -1e12; set y_low 1e12; set y_high -1e12
  foreach inst $members($clock) {
    lassign [centre $inst] x y
    lappend points [list $inst $x $y]
    set x_low [expr {min($x_low, $x)}]; set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]; set y_high [expr {max($y_high, $y)}]
  }
  set area [expr {max(1.0, ($x_high - $x_low) * ($y_high - $y_low))}]
  set rows [expr {max(1, round(sqrt(2.0 * $area / [llength $points]) / $row_height))}]
  set band [expr {$rows * $row_height}]
  set bands [dict create]
  foreach point $points {
    set index [expr {int(($y_high - [lindex $point 2]) / $band)}]
    dict lappend bands $index $point
  }
  foreach index [lsort -integer [dict keys $bands]] {
    set order [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -real $order -index 1 [dict get $bands $index]] {
      lappend sequence [lindex $point 0]
    }
  }
  puts [format "  %-8s %6d flops, bands of %d rows" $clock [llength $points] $rows]
}

# Balanced chains
set total [llength $sequence]
set chains {}
set first 0
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$total / $chain_count + ($k < $total % $chain_count ? 1 : 0)}]
  lappend chains [lrange $sequence $first [expr {$first + $length - 1}]]
  incr first $length
}

# Chain ends off synchroniser first stages
# A flop whose data comes from another domain, within a few gates of its D pin, is taken as a first stage.
# Such a flop at a chain end, or ahead of a lockup latch where the chain changes domain, is swapped with
# the nearest earlier flop of the same domain that is not one.
proc receives_crossing {inst} {
  set own $::scan_domain($inst)
  if {[string match *sync*.meta* [$inst getName]]} {
    return 1
  }
  set frontier [list [pin_net $inst D]]
  set visited [dict create]
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[dict exists $visited $source]} continue
      dict set visited $source 1
      if {[info exists ::scan_domain($source)]} {
        if {$::scan_domain($source) ne $own} {
          return 1
        }
        continue
      }
      if {[[$source getMaster] isBlock]} continue
      foreach iterm [$source getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

set moved_ends 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set last [expr {[llength $chain] - 1}]
  for {set position 0} {$position <= $last} {incr position} {
    set end [lindex $chain $position]
    if {$position < $last && $::scan_domain([lindex $chain [expr {$position + 1}]]) eq $::scan_domain($end)} {
      continue
    }
    if {![receives_crossing $end]} continue
    set swapped 0
    for {set i [expr {$position - 1}]} {$i >= 0} {incr i -1} {
      set candidate [lindex $chain $i]
      if {$::scan_domain($candidate) ne $::scan_domain($end)} {
        break
      }
      if {![receives_crossing $candidate]} {
        lset chain $i $end
        lset chain $position $candidate
        set swapped 1
        break
      }
    }
    if {!$swapped} {
      error "chain $k leaves its domain at [$end getName], a synchroniser first stage, with no flop to swap"
    }
    puts "  chain $k: [$end getName] at position $position swapped with [$candidate getName]"
    incr moved_ends
  }
  lset chains $k $chain
}

# Scan-out ties
# The RTL ties scan_out low, so each port net has a TIELO that goes before the chain drives it.
for {set k 0} {$k < $chain_count} {incr k} {
  set net [port_net $block "scan_out\[$k\]"]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      error "scan_out\[$k\] is driven by [$inst getName], not by a tie cell"
    }
  }
}

# Stitching
regexp {_ASAP7_75t_(\w+)$} [[[lindex $flops 0] getMaster] getName] -> flavour
set latch_master [$db findMaster DLLx1_ASAP7_75t_$flavour]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$flavour]
set repeater_master [$db findMaster BUFx4_ASAP7_75t_$flavour]
set new_insts {}
set repeaters 0

proc place_near {inst anchor} {
  set box [$anchor getBBox]
  $inst setOrient R0
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# A port's buffer goes inside the core, level with the port's pin
proc place_by_port {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Repeaters on a scan port's line
# The scan ports sit together on the south edge, and a chain may start or end anywhere on the die: on R12
# five scan-input nets ran 131 to 186 um from the port's BUFx2 to the first flop, and one of them reached
# 344.5 ps of slew at SS (at most 320). A line longer than the spacing gets BUFx4 repeaters at even steps
# between its two ends, each driving at most one step. Returns the net that reaches the far end.
set repeater_spacing 60.0
proc repeat_line {net from to name} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($micron)}]
  set steps [expr {int(ceil($length / $::repeater_spacing))}]
  for {set i 1} {$i < $steps} {incr i} {
    set repeater [odb::dbInst_create $block $::repeater_master "${name}_$i"]
    set out [odb::dbNet_create $block "${name}_${i}_y"]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $out
    $repeater setOrient R0
    $repeater setLocation [expr {round($x0 + ($x1 - $x0) * $i / double($steps))}] \
      [expr {round($y0 + ($y1 - $y0) * $i / double($steps))}]
    $repeater setPlacementStatus PLACED
    lappend ::new_insts $repeater
    incr ::repeaters
    set net $out
  }
  return $net
}

set table {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  # Input buffer by the port
  # Each scan input reaches its chain through a buffer of its own, as every switching port does.
  set port [$block findBTerm "scan_in\[$k\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$k"]
  set in_net [odb::dbNet_create $block "scan_in_buffer_${k}_y"]
  [$in_buffer findITerm A] connect [port_net $block "scan_in\[$k\]"]
  [$in_buffer findITerm Y] connect $in_net
  place_by_port $in_buffer $port
  lappend new_insts $in_buffer
  set previous_net [repeat_line $in_net [centre $in_buffer] [centre [lindex $chain 0]] "scan_in_repeater_$k"]
  set previous NULL
  set latches 0
  set domains {}
  foreach inst $chain {
    if {[lsearch -exact $domains $::scan_domain($inst)] < 0} {
      lappend domains $::scan_domain($inst)
    }

    # Lockup latch on a change of domain
    # The latch is clocked by the launching flop and is transparent while that clock is low, so the
    # capturing flop sees the data half a cycle later whatever the skew between the two trees.
    if {$previous ne "NULL" && $::scan_domain($previous) ne $::scan_domain($inst)} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${k}_$latches"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${k}_${latches}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [pin_net $previous CLK]
      [$latch findITerm Q] connect $latch_net
      place_near $latch $previous
      lappend new_insts $latch
      set previous_net $latch_net
      incr latches
    }

    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous_net

    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${k}_[llength $new_insts]_[$inst getId]"]
    }
    set previous_net [$output getNet]
    set previous $inst
  }

  # Output buffer by the last flop
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $previous_net
  place_near $buffer $previous
  lappend new_insts $buffer
  set out_port [$block findBTerm "scan_out\[$k\]"]
  set out_box [$out_port getBBox]
  set out_point [list [expr {([$out_box xMin] + [$out_box xMax]) / 2}] [expr {([$out_box yMin] + [$out_box yMax]) / 2}]]
  set out_net [odb::dbNet_create $block "scan_out_buffer_${k}_y"]
  [$buffer findITerm Y] connect $out_net
  set last_net [repeat_line $out_net [centre $buffer] $out_point "scan_out_repeater_$k"]
  # The port's own net is driven by the last repeater, or by the buffer where the line is short
  set driver [expr {$last_net eq $out_net ? $buffer : [lindex $new_insts end]}]
  [$driver findITerm Y] disconnect
  [$driver findITerm Y] connect [port_net $block "scan_out\[$k\]"]
  odb::dbNet_destroy $last_net

  lappend table [list $k [llength $chain] [join $domains ,] $latches]
}

# Legalisation
global_connect
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
check_placement -verbose

# Summary
set lockups 0
set wire 0.0
puts ""
puts [format "%-6s %-7s %-24s %-8s %s" chain length domains lockups "wire (um)"]
foreach row $table {
  lassign $row k length domains latches
  set chain_wire 0.0
  set last_point {}
  foreach inst [lindex $chains $k] {
    set point [centre $inst]
    if {[llength $last_point]} {
      set chain_wire [expr {$chain_wire + abs([lindex $point 0] - [lindex $last_point 0]) \
        + abs([lindex $point 1] - [lindex $last_point 1])}]
    }
    set last_point $point
  }
  set chain_wire [expr {$chain_wire / [$block getDbUnitsPerMicron]}]
  set wire [expr {$wire + $chain_wire}]
  puts [format "%-6d %-7d %-24s %-8d %.0f" $k $length $domains $latches $chain_wire]
  incr lockups $latches
}
puts [format "total  %-7d %-24s %-8d %.0f" [llength $flops] "" $lockups $wire]
puts "Scan stitch: $chain_count chains, $lockups lockup latches, $repeaters repeaters on the port lines,\
  $moved_ends domain ends moved off first stages, [llength $excluded] flops left out,\
  [expr {([clock milliseconds] - $start_time) / 1000.0}] s"

# Results
if {[info exists ::env(SCAN_OUTPUT_DIR)]} {
  write_db $::env(SCAN_OUTPUT_DIR)/scan_stitched.odb
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_OUTPUT_DIR)/scan_stitched.v

  set table_file [open $::env(SCAN_OUTPUT_DIR)/scan_chains.tsv w]
  puts $table_file "chain\tlength\tlockups\tdomains\tfirst\tlast"
  foreach row $table chain $chains {
    lassign $row k length domains latches
    puts $table_file "$k\t$length\t$latches\t$domains\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
  }
  close $table_file
}
