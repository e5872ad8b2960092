# Scheduled clk_core offsets, set after the tree at the slow corner (ps)

namespace eval clock_schedule {
  variable sram_offset -60.0
  variable result_offset 60.0
  variable stage_cell BUFx4_ASAP7_75t_L
  variable trim_cell BUFx2_ASAP7_75t_L
  variable sram_cell BUFx12_ASAP7_75t_L
  variable result_cell BUFx12_ASAP7_75t_L
  variable tolerance 8.0
  # Largest leaf of a result group's sub-tree: registers, and half perimeter in um
  variable leaf_count 16
  variable leaf_span 20.0
  # Reach of the tap search for the buffer of a deskew FIFO's read-index registers (um), and its sizes
  variable index_reach 60.0
  variable index_cells {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L
    BUFx2_ASAP7_75t_L}
  # Aim of a result group, where the routing's extraction was seen to move it from the tree's estimate.
  # R15 aimed lane bank 0's code group 9.4 ps early and flow bank 0's 3.9 ps late for R14's biases, and
  # its own routing then moved both by about -3 ps like every other group (+54.2 to +50.3 and +67.6 to
  # +64.6, group means at SS), so every group now aims at the plan. The 9.4 ps aim had sent lane bank 0's
  # code group one level up the tree to +40.9.
  variable result_bias {}
}

proc clock_schedule::result_aim {bank} {
  variable result_offset
  variable result_bias
  set key [string map [list "\\" ""] $bank]
  if {[dict exists $result_bias $key]} {
    return [expr {$result_offset - [dict get $result_bias $key]}]
  }
  return $result_offset
}

# Clock tree walk
proc clock_schedule::is_sink {inst} {
  regexp {^(SDF|DFF|DLL|DHL|ICG|fakeregfile)} [[$inst getMaster] getName]
}

proc clock_schedule::is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc clock_schedule::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_schedule::loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

# Nets below a clock port, through clock gates only when asked
proc clock_schedule::tree_nets {port {through_gates 0}} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen [dict create]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [loads [lindex $nets $i]] {
      set inst [$iterm getInst]
      set gate [string match ICG* [[$inst getMaster] getName]]
      if {[is_sink $inst] && !($gate && $through_gates)} {
        continue
      }
      foreach out [$inst getITerms] {
        set net [$out getNet]
        if {[$out isOutputSignal] && $net ne "NULL" && ![dict exists $seen [$net getName]]} {
          dict set seen [$net getName] 1
          lappend nets $net
        }
      }
    }
  }
  return $nets
}

proc clock_schedule::leaf_nets {port} {
  set leaves {}
  foreach net [tree_nets $port] {
    foreach iterm [loads $net] {
      if {[is_flop [$iterm getInst]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# Clock arrival, midway between early and late
proc clock_schedule::arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc clock_schedule::distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  expr {double(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc clock_schedule::offset {pins mean} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins {arrival $pin}]] / [llength $pins] - $mean}
}

# Delay stages in front of a schedule buffer
# While its sinks are early by more than the tolerance, a BUFx4 (about 23 ps at SS) or, for the last few
# picoseconds, a BUFx2 goes in front of the buffer's input. A stage that does not bring the sinks closer
# to plan is taken out again.
proc clock_schedule::trim {label input pins target} {
  variable tolerance
  set error [expr {[offset $pins [mean_unscheduled]] - $target}]
  set stages 0
  while {$error < -$tolerance && $stages < 5} {
    set net [$input getNet]
    set cell [expr {$error < -20.0 ? $clock_schedule::stage_cell : $clock_schedule::trim_cell}]
    insert_buffer -buffer_cell $cell -net [$net getName] \
      -load_pins [list [sta::find_pin "[[$input getInst] getName]/[[$input getMTerm] getName]"]] \
      -buffer_name clk_sched_trim -net_name clk_sched_trim_net
    estimate_parasitics -placement
    set trial [expr {[offset $pins [mean_unscheduled]] - $target}]
    if {abs($trial) >= abs($error)} {
      set stage_net [$input getNet]
      set stage [[driver $stage_net] getInst]
      $input disconnect
      $input connect $net
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $stage_net
      estimate_parasitics -placement
      break
    }
    set error $trial
    incr stages
  }
  puts [format "TRIM %s: %d stages, %+.1f ps from plan" $label $stages $error]
}

# Delay stages in front of a buffer's input taken out again
proc clock_schedule::remove_stages {input} {
  while 1 {
    set net [$input getNet]
    set source [driver $net]
    if {$source eq "" || ![string match clk_sched_trim* [[$source getInst] getName]]} {
      return
    }
    set stage [$source getInst]
    set upstream [[$stage findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
  }
}

# A late group loses delay in front of its buffer: the stage nearest to the buffer is made a BUFx2, or
# taken out if it is one already, and with no stage left the buffer's input moves one level up the
# tree, as long as each step brings the sinks closer to plan.
proc clock_schedule::untrim {label input pins target} {
  variable tolerance
  set error [expr {[offset $pins [mean_unscheduled]] - $target}]
  set steps 0
  while {$error > $tolerance && $steps < 3} {
    set net [$input getNet]
    set source [driver $net]
    if {$source eq ""} {
      break
    }
    set stage [$source getInst]
    if {![string match clk_sched_trim* [$stage getName]]} {
      # No stage left: the input moves one level up the tree, ahead of the buffer that drives it
      set upstream [[$stage findITerm A] getNet]
      if {$upstream eq "NULL" || ![string match BUF* [[$stage getMaster] getName]]} {
        break
      }
      $input disconnect
      $input connect $upstream
      estimate_parasitics -placement
      set trial [expr {[offset $pins [mean_unscheduled]] - $target}]
      # A level up takes a whole tree stage away, which can leave the group further early than it was
      # late. Delay stages in front of the buffer then take it back towards plan, and the move is kept
      # only if the two together bring the sinks closer.
      if {abs($trial) >= abs($error) && $trial < -$tolerance} {
        trim "$label (a level up)" $input $pins $target
        set trial [expr {[offset $pins [mean_unscheduled]] - $target}]
      }
      if {abs($trial) >= abs($error)} {
        remove_stages $input
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        break
      }
      set error $trial
      incr steps
      continue
    }
    set master [$stage getMaster]
    if {[$master getName] ne $clock_schedule::trim_cell} {
      $stage swapMaster [[ord::get_db] findMaster $clock_schedule::trim_cell]
      estimate_parasitics -placement
      set trial [expr {[offset $pins [mean_unscheduled]] - $target}]
      if {abs($trial) >= abs($error)} {
        $stage swapMaster $master
        estimate_parasitics -placement
        break
      }
    } else {
      set upstream [[$stage findITerm A] getNet]
      $input disconnect
      $input connect $upstream
      estimate_parasitics -placement
      set trial [expr {[offset $pins [mean_unscheduled]] - $target}]
      if {abs($trial) >= abs($error)} {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        break
      }
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $net
      estimate_parasitics -placement
    }
    set error $trial
    incr steps
  }
  puts [format "UNTRIM %s: %d steps, %+.1f ps from plan" $label $steps $error]
}

# Flop behind a pin, through buffers and inverters only
proc clock_schedule::launching_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Sinks
proc clock_schedule::is_result {inst} {
  regexp {(code|set|flow|error)_bank\.rd_data\\\[[0-9]+\\\]} [$inst getName]
}

proc clock_schedule::is_bank_sram {inst} {
  regexp {(code|set|flow|error)_bank\..*sram$} [$inst getName]
}

proc clock_schedule::mean_unscheduled {} {
  set sum 0.0
  set count 0
  foreach net [tree_nets clk_core 1] {
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_flop $inst] && ![is_result $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        set sum [expr {$sum + [arrival $iterm]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no unscheduled clk_core register found"
  }
  return [expr {$sum / $count}]
}

# A tap for one SRAM's buffer, tried on the three best candidates
proc clock_schedule::tap_sram {inst mean taps} {
  set block [ord::get_db_block]
  set rclk [$inst findITerm rclk]
  set input [[clock_schedule::driver [$rclk getNet]] getInst]
  set input [$input findITerm A]
  set delay [expr {[clock_schedule::arrival $rclk] - [clock_schedule::arrival $input]}]
  set offset [expr {[clock_schedule::is_bank_sram $inst] ? $::clock_schedule::sram_offset : 0.0}]
  set target [expr {$mean + $offset - $delay}]
  set candidates {}
  foreach net $taps {
    set nearest ""
    foreach load [clock_schedule::loads $net] {
      set distance [clock_schedule::distance $load $input]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $load
        set nearest_distance $distance
      }
    }
    if {$nearest ne "" && $nearest_distance <= 100.0} {
      set error [expr {abs([clock_schedule::arrival $nearest] + 0.2 * $nearest_distance - $target)}]
      lappend candidates [list $net [expr {$error + 0.2 * $nearest_distance}]]
    }
  }
  set best [[$input getNet] getName]
  set best_error [expr {abs([clock_schedule::arrival $rclk] - $mean - $offset)}]
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 2] {
    if {$best_error <= 5.0} {
      break
    }
    set net [lindex $candidate 0]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set error [expr {abs([clock_schedule::arrival $rclk] - $mean - $offset)}]
    if {$error < $best_error} {
      set best [$net getName]
      set best_error $error
    }
  }
  if {[[$input getNet] getName] ne $best} {
    $input disconnect
    $input connect [$block findNet $best]
    estimate_parasitics -placement
  }
  puts [format "SRAM %s on %s, %.1f ps from plan" [$inst getName] $best $best_error]
}

# Centroid of a set of pins (um), and a buffer there that takes them over from their net
proc clock_schedule::centroid {pins} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  list [expr {$x / [llength $pins] / $micron}] [expr {$y / [llength $pins] / $micron}]
}

proc clock_schedule::buffer_group {pins location {name clk_sched_result}} {
  insert_buffer -buffer_cell $clock_schedule::result_cell -net [[[lindex $pins 0] getNet] getName] \
    -load_pins [lmap pin $pins {sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"}] \
    -location $location -buffer_name $name -net_name ${name}_net
  return [[clock_schedule::driver [[lindex $pins 0] getNet]] getInst]
}

# Functional clocks only
# scan_clk reaches every sink through the same muxes and would mask clk_core's arrivals.
set_case_analysis 0 [get_ports scan_mode]

# SRAM clock buffers
# An SRAM clock pin is 25 fF, and two of them on a tree net slowed every register below it by up to
# 175 ps, so each SRAM is clocked through a buffer of its own beside its clock pins.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set taps [clock_schedule::tree_nets clk_core]
set leaves [clock_schedule::leaf_nets clk_core]
set srams {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  set rclk [$inst findITerm rclk]
  set best ""
  foreach leaf $leaves {
    set distance [clock_schedule::distance [clock_schedule::driver $leaf] $rclk]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $best
  }
  lappend srams $inst
}
estimate_parasitics -placement
foreach inst $srams {
  set rclk [$inst findITerm rclk]
  lassign [$rclk getAvgXY] found x y
  set pins [lmap pin {rclk wclk} {sta::find_pin "[$inst getName]/$pin"}]
  insert_buffer -buffer_cell $clock_schedule::sram_cell -net [[$rclk getNet] getName] -load_pins $pins \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name clk_sched_sram -net_name clk_sched_sram_net
}
estimate_parasitics -placement

# SRAM taps
# Each buffer's input is tried on the taps nearest to it whose arrival suits the plan, counter banks 60 ps
# early and deskew FIFOs on time, and the closest measured result is kept. The buffer into 50 fF takes
# about 50 ps at SS, so a counter bank needs a tap some 110 ps ahead of the leaves, three levels up,
# and the search reaches 100 um for it.
set mean [clock_schedule::mean_unscheduled]
puts [format "mean arrival at unscheduled registers %.1f ps" $mean]
foreach inst $srams {
  clock_schedule::tap_sram $inst $mean $taps
}

# Result registers
# Each bank's result registers move onto one BUFx12 at their centroid, so that the whole group shares a
# leaf and arrives within a few picoseconds. The buffer stays on a leaf net of the tree and is trimmed to
# the plan with delay stages in front of it.
set banks [dict create]
foreach net [clock_schedule::tree_nets clk_core 1] {
  foreach iterm [clock_schedule::loads $net] {
    set inst [$iterm getInst]
    if {[clock_schedule::is_result $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      regexp {^(.*(code|set|flow|error)_bank)\.} [$inst getName] -> bank
      dict lappend banks $bank $iterm
    }
  }
}
set result_count [tcl::mathop::+ {*}[lmap pins [dict values $banks] {llength $pins}]]
puts "result registers: $result_count in [dict size $banks] banks"
if {$result_count != 662 || [dict size $banks] != 14} {
  error "expected 662 result registers in 14 banks, found $result_count in [dict size $banks]"
}

dict for {bank pins} $banks {
  set anchor [[lindex $pins 0] getNet]
  foreach pin $pins {
    if {[$pin getNet] ne $anchor} {
      $pin disconnect
      $pin connect $anchor
    }
  }
}
estimate_parasitics -placement

# A group is split in halves across its longer side until each part holds at most leaf_count registers
# within leaf_span um (half perimeter). Each part gets a buffer at its centroid, and a group of more than
# one part gets one buffer in front of them all at the group's centroid. A longer leaf wire, not the
# buffer, sets the clock slew at the far registers: 46 registers on one BUFx12 over 14.5 x 14.6 um, or 32
# over half of the error bank's group, break the limit of 60 ps at TT, and the same wires spread a
# group's arrivals by up to 20 ps at FF.
proc clock_schedule::split_group {pins} {
  variable leaf_count
  variable leaf_span
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
  set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($micron)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
  if {[llength $pins] <= $leaf_count && $width + $height <= $leaf_span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
  }} $axis] $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] [split_group [lrange $sorted $half end]]
}

dict for {bank pins} $banks {
  set location [clock_schedule::centroid $pins]
  set parts [clock_schedule::split_group $pins]
  if {[llength $parts] == 1} {
    clock_schedule::buffer_group $pins $location
    continue
  }
  set inputs {}
  foreach part $parts {
    set buffer [clock_schedule::buffer_group $part [clock_schedule::centroid $part]]
    lappend inputs [$buffer findITerm A]
  }
  clock_schedule::buffer_group $inputs $location
  puts [format "result registers of %s on a two-level sub-tree: %d registers in %d parts of %s" $bank \
    [llength $pins] [llength $parts] [join [lmap part $parts {llength $part}] ,]]
}
estimate_parasitics -placement

# The buffer that heads a group's sub-tree
proc clock_schedule::group_head {pins} {
  set buffer [[driver [[lindex $pins 0] getNet]] getInst]
  while 1 {
    set above [driver [[$buffer findITerm A] getNet]]
    if {$above eq "" || ![string match clk_sched_result* [[$above getInst] getName]]} {
      return $buffer
    }
    set buffer [$above getInst]
  }
}

dict for {bank pins} $banks {
  set buffer [clock_schedule::group_head $pins]
  clock_schedule::trim "$bank results" [$buffer findITerm A] $pins [clock_schedule::result_aim $bank]
}

# SRAM taps again
# Later taps and the result buffers load the upper tree and move the SRAMs tapped first, so any SRAM more
# than 8 ps from its plan is tried again.
set mean [clock_schedule::mean_unscheduled]
foreach inst $srams {
  set offset [expr {[clock_schedule::is_bank_sram $inst] ? $clock_schedule::sram_offset : 0.0}]
  if {abs([clock_schedule::arrival [$inst findITerm rclk]] - $mean - $offset) > 8.0} {
    clock_schedule::tap_sram $inst $mean $taps
  }
}

# SRAMs still early by more than the tolerance get delay stages in front of their buffer
foreach inst $srams {
  set rclk [$inst findITerm rclk]
  set offset [expr {[clock_schedule::is_bank_sram $inst] ? $clock_schedule::sram_offset : 0.0}]
  set buffer [[clock_schedule::driver [$rclk getNet]] getInst]
  if {[clock_schedule::offset [list $rclk] [clock_schedule::mean_unscheduled]] - $offset < -$clock_schedule::tolerance} {
    clock_schedule::trim [$inst getName] [$buffer findITerm A] [list $rclk] $offset
  }
}

# Deskew read addresses
# A deskew FIFO needs 50 ps of hold on its read address, and its read-index registers sat on a leaf that
# arrived earlier than the FIFO's own clock buffer, which left hold short at FF after repair. The
# registers that drive a FIFO's read address and enable through buffers and inverters alone therefore get
# a buffer of their own at their centroid, tapped, staged and sized like an SRAM's buffer so that they
# arrive with the FIFO's clock pin, once the SRAMs' taps and stages are final. Hung on the FIFO's buffer,
# directly or through a buffer, they would lie at the end of a leaf wire of some 35 um from the FIFO's
# clock pins to the deskew logic: directly, that wire breaks the clock slew limit at TT; through a
# buffer, it makes them the latest clk_core registers by the buffer's delay. Fed from the net that feeds
# the FIFO's buffer, the new buffer's wire would slow that tree net and every sink below it. A register
# that feeds several FIFOs goes with the last of them.
proc clock_schedule::tap_index {label buffer pins goal taps} {
  variable index_reach
  set input [$buffer findITerm A]
  set delay [expr {[offset $pins 0.0] - [arrival $input]}]
  set target [expr {$goal - $delay}]
  set candidates {}
  foreach net $taps {
    set nearest ""
    foreach load [loads $net] {
      set distance [distance $load $input]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $load
        set nearest_distance $distance
      }
    }
    if {$nearest ne "" && $nearest_distance <= $index_reach} {
      set error [expr {abs([arrival $nearest] + 0.2 * $nearest_distance - $target)}]
      lappend candidates [list $net [expr {$error + 0.2 * $nearest_distance}]]
    }
  }
  set best [$input getNet]
  set best_error [expr {abs([offset $pins $goal])}]
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 2] {
    if {$best_error <= 5.0} {
      break
    }
    set net [[ord::get_db_block] findNet [[lindex $candidate 0] getName]]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set error [expr {abs([offset $pins $goal])}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {[$input getNet] ne $best} {
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
  }
  puts [format "TAP %s on %s, %+.1f ps from the FIFO's clock pin" $label [$best getName] [offset $pins $goal]]
}

# The size of the read-index registers' buffer whose arrival at them lies nearest to the FIFO's clock pin
proc clock_schedule::size_index {buffer pins goal} {
  variable index_cells
  set best_master [$buffer getMaster]
  set best_error [expr {abs([offset $pins $goal])}]
  foreach cell $index_cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "no cell $cell"
    }
    $buffer swapMaster $master
    estimate_parasitics -placement
    set error [expr {abs([offset $pins $goal])}]
    if {$error < $best_error} {
      set best_master $master
      set best_error $error
    }
  }
  $buffer swapMaster $best_master
  estimate_parasitics -placement
}

set index_owner [dict create]
foreach inst $srams {
  if {[clock_schedule::is_bank_sram $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^(raddr_in|ren_in)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set flop [clock_schedule::launching_flop $iterm]
    if {$flop ne ""} {
      dict set index_owner [$flop getName] [list $inst $flop]
    }
  }
}
set index_groups [dict create]
dict for {name entry} $index_owner {
  lassign $entry inst flop
  dict lappend index_groups [$inst getName] [$flop findITerm CLK]
}
dict for {fifo_name pins} $index_groups {
  set rclk [[$block findInst $fifo_name] findITerm rclk]
  set anchor [[lindex $pins 0] getNet]
  foreach pin $pins {
    if {[$pin getNet] ne $anchor} {
      $pin disconnect
      $pin connect $anchor
    }
  }
  estimate_parasitics -placement
  set buffer [clock_schedule::buffer_group $pins [clock_schedule::centroid $pins] clk_sched_index]
  estimate_parasitics -placement
  set label "$fifo_name read-address registers"
  clock_schedule::tap_index $label $buffer $pins [clock_schedule::arrival $rclk] $taps
  set goal_offset [clock_schedule::offset [list $rclk] [clock_schedule::mean_unscheduled]]
  if {[clock_schedule::offset $pins [clock_schedule::arrival $rclk]] < -$clock_schedule::tolerance} {
    clock_schedule::trim $label [$buffer findITerm A] $pins $goal_offset
  }
  clock_schedule::size_index $buffer $pins [clock_schedule::arrival $rclk]
  puts [format "deskew read-address registers of %s: %d on %s (%s), %+.1f ps from the FIFO's clock pin" \
    $fifo_name [llength $pins] [$buffer getName] [[$buffer getMaster] getName] \
    [clock_schedule::offset $pins [clock_schedule::arrival $rclk]]]
}

# The SRAMs' later taps and stages and the read-index buffers load the tree above the result buffers, so
# each result group that is now more than the tolerance from plan is trimmed once more, either way; a
# late group that a level up leaves early by more than the tolerance then gets delay stages.
dict for {bank pins} $banks {
  set aim [clock_schedule::result_aim $bank]
  set error [expr {[clock_schedule::offset $pins [clock_schedule::mean_unscheduled]] - $aim}]
  set buffer [clock_schedule::group_head $pins]
  if {$error > $clock_schedule::tolerance} {
    clock_schedule::untrim "$bank results" [$buffer findITerm A] $pins $aim
    set error [expr {[clock_schedule::offset $pins [clock_schedule::mean_unscheduled]] - $aim}]
  }
  # A level up can leave the group early by more than the tolerance, and delay stages then take it back
  if {$error < -$clock_schedule::tolerance} {
    clock_schedule::trim "$bank results" [$buffer findITerm A] $pins $aim
  }
}

# Last passes over the SRAMs, the read-index registers and the result groups
# Each step above moves the sinks of the others: a buffer input and its wire on a tree net slow every
# sink below that net by up to some 15 ps. So, in up to three rounds, any SRAM more than 8 ps from its
# plan loses its delay stages and is tapped again, and staged if still early; any FIFO's read-index
# registers more than 5 ps from their FIFO's clock pin are tapped, staged and sized again; and any result
# group more than the tolerance from plan is trimmed either way, as above. The rounds end when one
# changes nothing.
proc clock_schedule::last_result_pass {banks} {
  variable tolerance
  set changed 0
  dict for {bank pins} $banks {
    set aim [result_aim $bank]
    set error [expr {[offset $pins [mean_unscheduled]] - $aim}]
    set buffer [group_head $pins]
    if {$error > $tolerance} {
      untrim "$bank results (last pass)" [$buffer findITerm A] $pins $aim
      set error [expr {[offset $pins [mean_unscheduled]] - $aim}]
      incr changed
    }
    if {$error < -$tolerance} {
      trim "$bank results (last pass)" [$buffer findITerm A] $pins $aim
      incr changed
    }
  }
  return $changed
}

for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  set mean [clock_schedule::mean_unscheduled]
  foreach inst $srams {
    set rclk [$inst findITerm rclk]
    set offset [expr {[clock_schedule::is_bank_sram $inst] ? $clock_schedule::sram_offset : 0.0}]
    if {abs([clock_schedule::arrival $rclk] - $mean - $offset) <= 8.0} {
      continue
    }
    set input [[[clock_schedule::driver [$rclk getNet]] getInst] findITerm A]
    clock_schedule::remove_stages $input
    estimate_parasitics -placement
    clock_schedule::tap_sram $inst $mean $taps
    if {[clock_schedule::offset [list $rclk] [clock_schedule::mean_unscheduled]] - $offset < -$clock_schedule::tolerance} {
      clock_schedule::trim "[$inst getName] (last pass)" $input [list $rclk] $offset
    }
    set mean [clock_schedule::mean_unscheduled]
    incr changed
  }
  dict for {fifo_name pins} $index_groups {
    set rclk [[$block findInst $fifo_name] findITerm rclk]
    if {abs([clock_schedule::offset $pins [clock_schedule::arrival $rclk]]) <= 5.0} {
      continue
    }
    set buffer [[clock_schedule::driver [[lindex $pins 0] getNet]] getInst]
    set label "$fifo_name read-address registers (last pass)"
    clock_schedule::remove_stages [$buffer findITerm A]
    estimate_parasitics -placement
    clock_schedule::tap_index $label $buffer $pins [clock_schedule::arrival $rclk] $taps
    set goal_offset [clock_schedule::offset [list $rclk] [clock_schedule::mean_unscheduled]]
    if {[clock_schedule::offset $pins [clock_schedule::arrival $rclk]] < -$clock_schedule::tolerance} {
      clock_schedule::trim $label [$buffer findITerm A] $pins $goal_offset
    }
    clock_schedule::size_index $buffer $pins [clock_schedule::arrival $rclk]
    puts [format "deskew read-address registers of %s: %d on %s (%s), %+.1f ps from the FIFO's clock pin" \
      $fifo_name [llength $pins] [$buffer getName] [[$buffer getMaster] getName] \
      [clock_schedule::offset $pins [clock_schedule::arrival $rclk]]]
    incr changed
  }
  incr changed [clock_schedule::last_result_pass $banks]
  puts "last pass, round $round: $changed changes"
  if {$changed == 0} {
    break
  }
}

# Schedule as built
set mean [clock_schedule::mean_unscheduled]
foreach inst $srams {
  puts [format "SCHEDULE sram %s %+.1f ps" [$inst getName] [expr {[clock_schedule::arrival [$inst findITerm rclk]] - $mean}]]
}
dict for {fifo_name pins} $index_groups {
  set offsets [lmap pin $pins {expr {[clock_schedule::arrival $pin] - $mean}}]
  puts [format "SCHEDULE index %s %d registers %+.1f to %+.1f ps (FIFO %+.1f)" $fifo_name [llength $pins] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [expr {[clock_schedule::arrival [[$block findInst $fifo_name] findITerm rclk]] - $mean}]]
}
dict for {bank pins} $banks {
  set offsets [lmap pin $pins {expr {[clock_schedule::arrival $pin] - $mean}}]
  puts [format "SCHEDULE result %s %d registers %+.1f to %+.1f ps (aim %+.1f)" $bank [llength $pins] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [clock_schedule::result_aim $bank]]
}
unset_case_analysis [get_ports scan_mode]

# Clock tree routing rule
# Every clk_core tree net above the leaves gets double spacing on M2 to M7. A leaf net, one that reaches
# a register, latch, clock gate or SRAM pin, keeps the default rule. The width stays at the minimum,
# because the kit's width table allows only 1, 5, 9 and more times the minimum: at double width the
# router of R10 still had 3,719 width-table (RECTONLY) faults after three passes, where R9 had none.
create_ndr -name clock_double -spacing {M2:M7 *2}
set rule [$block findNonDefaultRule clock_double]
set ruled 0
set leaf_count 0
foreach net [clock_schedule::tree_nets clk_core 1] {
  set leaf 0
  foreach iterm [clock_schedule::loads $net] {
    if {[clock_schedule::is_sink [$iterm getInst]]} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
    incr leaf_count
  } else {
    $net setNonDefaultRule $rule
    incr ruled
  }
}
puts "clk_core tree: $ruled nets on the double rule, $leaf_count leaf nets on the default"
