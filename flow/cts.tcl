# Clock tree hooks, sourced before (PRE_CTS_TCL) and after (POST_CTS_TCL) the tree is built

# Before the tree
# The tree builder puts the register files on a macro tree of their own, which clocks them far from their
# flops, so their clock pins are taken off here and hung on the register tree afterwards.
if {![info exists ::sram_clock_pins]} {
  set ::sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      lappend ::sram_clock_pins "[$inst getName]/$pin"
      $iterm disconnect
    }
  }
  puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

  # Clock muxes sized up
  # Synthesis maps each domain's clock mux to an AO21x1, which took 103 ps at SS with a 159 ps slew into
  # the root buffer, so the muxes get the x2 cell before the tree is built. The x2 cell still drives some
  # 45 um of wire to the root buffer and took 56 ps at SS at LVT, the largest stage of every clk_core path,
  # so it is taken at SLVT (12 ps less at SS, 4 ps at FF, the same for every sink).
  set wide_mux [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]
  foreach port {clk_core clk_fab clk_ref} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match AO21x1_* [[$inst getMaster] getName]]} {
        $inst swapMaster $wide_mux
        puts "clock mux [$inst getName] on $port sized to AO21x2"
      }
    }
  }

  # The platform's clock wire is 51 ohm/um, while the tree is routed on M5 and above at 19 ohm/um.
  set_wire_rc -clock -layer M5
  return
}

# Top of the clk_core tree at SLVT
# Every clk_core sink lies below the mux and the top buffer levels under it (CTS_TOP_SLVT_LEVELS), so these
# levels at SLVT move every sink alike, about 7 ps a level at SS, before the schedule measures anything.
if {[info exists ::env(CTS_TOP_SLVT_LEVELS)]} {
  set level_nets {}
  foreach iterm [[[[ord::get_db_block] findBTerm clk_core] getNet] getITerms] {
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend level_nets [$out getNet]
      }
    }
  }
  set swapped 0
  for {set level 1} {$level <= $::env(CTS_TOP_SLVT_LEVELS)} {incr level} {
    set next_nets {}
    foreach net $level_nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[$iterm getIoType] ne "INPUT" || ![regexp {^BUF.*_L$} $name]} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
        incr swapped
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next_nets [$out getNet]
          }
        }
      }
    }
    set level_nets $next_nets
  }
  puts "clk_core tree buffers taken to SLVT in the top $::env(CTS_TOP_SLVT_LEVELS) levels: $swapped"
}

# Tree before the schedule, SRAM clock pins still free
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Gated branches rebalanced
# The tree builder balances the eight aligner clock gates against the register tree with delay buffers
# (delaybuf_*), and it left lane 1's gated registers 35 ps after the register tree's mean, the latest of
# every clk_core register. Going down from the mux, a delay buffer is taken out when
# every gated branch below it still arrives more than half its delay after that mean, so that no branch
# ends more than half a stage early.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc gated_arrival {iterm} {
  get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc gated_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend found $iterm
    } elseif {![regexp {^(DLL|DHL|fakeregfile)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[gated_flops [$out getNet]]
        }
      }
    }
  }
  return $found
}

proc gated_mean {iterms} {
  expr {[tcl::mathop::+ {*}[lmap iterm $iterms {gated_arrival $iterm}]] / double([llength $iterms])}
}

set mux_net ""
foreach iterm [[[[ord::get_db_block] findBTerm clk_core] getNet] getITerms] {
  foreach out [[$iterm getInst] getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      set mux_net [$out getNet]
    }
  }
}
set gate_branches {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        dict set gate_branches [$inst getName] [gated_flops [$out getNet]]
      }
    }
  }
}
set gated [dict create]
dict for {gate flops} $gate_branches {
  foreach iterm $flops {
    dict set gated $iterm 1
  }
}
set register_flops {}
foreach iterm [gated_flops $mux_net] {
  if {![dict exists $gated $iterm]} {
    lappend register_flops $iterm
  }
}
set register_mean [gated_mean $register_flops]

proc gates_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[gates_below [$out getNet]]
        }
      }
    } else {
      return [list register]
    }
  }
  return $found
}

set pending [list $mux_net]
set removed 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out_net ""
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set out_net [$out getNet]
      }
    }
    set gates [gates_below $out_net]
    if {[llength $gates] == 0 || "register" in $gates} {
      continue
    }
    set lateness [tcl::mathfunc::min {*}[lmap gate $gates {
      expr {[gated_mean [dict get $gate_branches $gate]] - $register_mean}
    }]]
    set delay [expr {[gated_arrival [$inst findITerm Y]] - [gated_arrival [$inst findITerm A]]}]
    if {[string match delaybuf_* [$inst getName]] && $lateness > $delay / 2.0} {
      foreach load [$out_net getITerms] {
        if {[$load getInst] ne $inst} {
          $load disconnect
          $load connect $net
        }
      }
      puts [format "gated branches: %s taken out (%.1f ps, branches below %+.1f ps from the register mean)" \
        [$inst getName] $delay $lateness]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr removed
      estimate_parasitics -placement
      lappend pending $net
      break
    }
    lappend pending $out_net
  }
}
puts [format "gated branches: %d delay buffers taken out, register tree mean %.1f ps" $removed $register_mean]
dict for {gate flops} $gate_branches {
  puts [format "gated branch %s: %+.1f ps from the register mean" $gate [expr {[gated_mean $flops] - $register_mean}]]
}

# SRAM clock pins and scheduled offsets
source [file join [file dirname [file normalize [info script]]] skew_schedule.tcl]

# Port budgets against the built tree
# The SDC measures port delays from the mean clock arrival once ::clock_tree_built is set, so it is read
# again here, and ORFS's own repair after the tree (SKIP_CTS_REPAIR_TIMING) is replaced by this one.
# ORFS has unset SDC_FILE by this stage, so the path comes from FLOW_TIMING_SDC.
set ::clock_tree_built 1
source $::env(FLOW_TIMING_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
