# The block's views at the top at one corner: tests/cases/views_top.v on the abstract LEF, the timing model
# and its early view
#
#   VIEWS_CORNER=SS VIEWS_LEF=build/views/adige_lmon.lef VIEWS_LIB=build/views/adige_lmon_SS.lib \
#   VIEWS_EARLY_LIB=build/views/adige_lmon_SS_early.lib VIEWS_SDC=build/views/adige_lmon_func.sdc \
#   VIEWS_UNREAD="ahb_hburst[0] ..." \
#     openroad -no_init -no_splash -exit tests/views/check_top.tcl

set here [file dirname [file normalize [info script]]]
source [file join $here .. .. flow views_common.tcl]

namespace eval check_top {
  variable failures 0
  # Port budgets of the interface document (section Ports), in ps against the clock at the block's
  # registers: ports, clock, direction, minimum, maximum. The functional scan budgets are the signed-off
  # ones of constraints/func_scan.sdc, which the document leaves out.
  variable budgets {
    {{pcs_data[*] pcs_valid[*]} clk_core input 0 400}
    {{dsp_data[*] dsp_valid[*]} clk_core output 0 450}
    {{peer_in_valid peer_in_vl[*] peer_in_fccl[*]} clk_core input 0 500}
    {{peer_out_valid peer_out_vl[*] peer_out_fccl[*]} clk_core output 0 500}
    {{ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock
      ahb_hwdata[*] ahb_hready rst_fab_n} clk_fab input 0 2000}
    {{ahb_hreadyout ahb_hresp ahb_hrdata[*]} clk_fab output 0 2000}
    {{rst_ref_n} clk_ref input 500 3000}
    {{scan_in[0]} clk_ref input 0 3000}
    {{scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
      scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]} clk_core input 0 500}
    {{scan_out[*]} clk_core output 0 500}
  }
  # Ports with no budget: the clocks, the asynchronous core reset, the two test controls, tied low, and
  # the supply pins of the LEF view
  variable unbudgeted {clk_core clk_fab clk_ref scan_clk rst_core_n scan_mode scan_en VDD VSS}
  # The top's clocks are propagated, and every clock pin gets a wire delay of this much plus its own
  # latency, so that no delay is negative (ps).
  variable offset 1000.0
}

proc check_top::verdict {pass text} {
  variable failures
  if {!$pass} {
    incr failures
  }
  puts "[expr {$pass ? "PASS" : "FAIL"}] $text"
}

# Mean clock arrival at the block's registers, from the header of the generated SDC
proc check_top::means {sdc corner} {
  set found {}
  set file [open $sdc]
  while {[gets $file line] >= 0} {
    if {[regexp {^#\s+(\S+)\s+SS\s+([\d.]+) ps, FF\s+([\d.]+) ps$} $line -> clock slow fast]} {
      dict set found $clock [expr {$corner eq "SS" ? $slow : $fast}]
    }
  }
  close $file
  foreach clock {clk_core clk_fab clk_ref} {
    if {![dict exists $found $clock]} {
      error "no mean arrival of $clock in $sdc"
    }
  }
  return $found
}

proc check_top::label {port} {
  regsub -all {\]} [regsub -all {\[} $port _] "" label
  return $label
}

# Clock wire delay from the clock port to a pin, early and late, on top of the common offset
proc check_top::delay {clock pin early late} {
  variable offset
  foreach {side value} [list -min $early -max $late] {
    set_assigned_delay -net $side -from [get_ports $clock] -to $pin [expr {$offset + $value}]
  }
}

# A path's arrival and required time at one of its pins
proc check_top::at_pin {path pin side} {
  set slack [get_property $path slack]
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $pin} {
      set arrival [get_property $point arrival]
      return [list $arrival [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]]
    }
  }
  error "the path does not pass $pin"
}

proc check_top::run {} {
  variable budgets
  variable unbudgeted
  variable failures
  global here

  views::require {VIEWS_CORNER VIEWS_LEF VIEWS_LIB VIEWS_EARLY_LIB VIEWS_SDC FLOW_HOME}
  set corner $::env(VIEWS_CORNER)
  set unread [expr {[info exists ::env(VIEWS_UNREAD)] ? $::env(VIEWS_UNREAD) : {}}]
  set platform $::env(FLOW_HOME)/platforms/asap7

  # Views
  read_lef [views::readable $platform/lef/asap7_tech_1x_201209.lef]
  read_lef [views::readable $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
  read_lef [views::readable $::env(VIEWS_LEF)]
  foreach lib [views::corner_libs $corner] {
    read_liberty $lib
  }
  read_liberty -max [views::readable $::env(VIEWS_LIB)]
  read_liberty -min [views::readable $::env(VIEWS_EARLY_LIB)]
  read_verilog [views::readable [file join $here .. cases views_top.v]]
  link_design views_top
  source [views::readable [file join $here .. cases views_top.sdc]]
  set means [means $::env(VIEWS_SDC) $corner]
  foreach clock {clk_core clk_fab clk_ref} {
    delay $clock [get_pins block/$clock] 0 0
  }

  set block [get_cells block]
  if {[get_property $block ref_name] ne "adige_lmon"} {
    error "the block instance is not the adige_lmon model"
  }
  set libraries [lsort -unique [lmap cell [get_lib_cells */adige_lmon] {get_name [$cell liberty_library]}]]
  verdict [expr {$libraries eq [list adige_lmon_$corner adige_lmon_${corner}_early]}] \
    "model libraries $libraries at $corner"
  set loose 0
  foreach pin [get_pins block/*] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      incr loose
    }
  }
  verdict [expr {$loose == 0}] "every block pin connected ([llength [get_pins block/*]] pins, $loose loose)"

  # Every port has a budget or a reason to have none
  set assigned {}
  foreach entry $budgets {
    lassign $entry patterns clock direction low high
    foreach port [get_pins [lmap pattern $patterns {string cat block/ $pattern}]] {
      dict set assigned [get_property $port lib_pin_name] 1
    }
  }
  set missing {}
  foreach pin [get_pins block/*] {
    set name [get_property $pin lib_pin_name]
    if {![dict exists $assigned $name] && $name ni $unbudgeted} {
      lappend missing $name
    }
  }
  verdict [expr {![llength $missing]}] "every data port has a budget[expr {[llength $missing] ? ": not [join $missing]" : ""}]"

  # Latencies that put each port at its budget
  # Each test register's clock arrives where the port's data, or its required time, stands exactly at the
  # budget, counted from the block's mean clock arrival at its registers. A slack here is then the slack
  # of that budget.
  set checked 0
  set outputs 0
  set differing 0
  set later {}
  foreach entry $budgets {
    lassign $entry patterns clock direction low high
    set mean [dict get $means $clock]
    set period [get_property [get_clocks $clock] period]
    foreach pin [get_pins [lmap pattern $patterns {string cat block/ $pattern}]] {
      set name [get_property $pin lib_pin_name]
      set pin_name [get_full_name $pin]
      if {$name in $unread} {
        continue
      }
      if {$direction eq "input"} {
        set register [get_pins launch_[label $name]/CLK]
        foreach side {max min} {
          set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
          if {$path eq "" || [get_full_name [get_property $path endpoint]] ne $pin_name} {
            verdict 0 "no [expr {$side eq "max" ? "setup" : "hold"}] check at $pin_name"
            set latency($side) 0
            continue
          }
          lassign [at_pin $path $pin_name $side] arrival required
          set budget [expr {$side eq "max" ? $high : $low}]
          set latency($side) [expr {$mean + $budget - $arrival}]
        }
        delay $clock $register $latency(min) $latency(max)
      } else {
        # Setup at the capture register counts from its early latency, hold from its late one.
        set register [get_pins capture_[label $name]/CLK]
        set data [get_pins capture_[label $name]/D]
        foreach side {max min} {
          set path [lindex [find_timing_paths -to $data -path_delay $side] 0]
          if {$path eq "" || [get_property $path startpoint_clock] eq ""
              || ![string match block/* [get_full_name [get_property $path startpoint]]]} {
            verdict 0 "no clocked [expr {$side eq "max" ? "late" : "early"}] arc from the block to $pin_name"
            set latency($side) 0
            continue
          }
          lassign [at_pin $path $pin_name $side] arrival required
          set arrivals($side) $arrival
          if {$side eq "max"} {
            set target [expr {$period + $mean - $high}]
            set latency(min) [expr {$target - ($required + [uncertainty $clock setup])}]
          } else {
            set target [expr {$mean - $low}]
            set latency(max) [expr {$target - ($required - [uncertainty $clock hold])}]
          }
        }
        delay $clock $register $latency(min) $latency(max)
        incr outputs
        if {[info exists arrivals(min)] && [info exists arrivals(max)]} {
          set gap [expr {$arrivals(max) - $arrivals(min)}]
          if {abs($gap) > 0.05} {
            incr differing
          }
          if {$gap < -1.0} {
            lappend later [list [expr {-$gap}] $name]
          }
        }
        array unset arrivals
      }
      incr checked
    }
  }
  puts "INFO $checked block ports at their budgets, [llength $unread] unread inputs left out"

  # Hold reads the early view
  # With the normal model alone a block output arrives at the same time for setup and for hold. On a long
  # port net the block's earliest can come after the model's latest, which leaves out the net's resistance.
  verdict [expr {$outputs > 0 && $differing == $outputs}] \
    "hold arrival from the early view, apart from the setup arrival, at $differing of $outputs block outputs"
  if {[llength $later]} {
    lassign [lindex [lsort -real -decreasing -index 0 $later] 0] most name
    puts [format "INFO %d block outputs arrive later for hold than for setup, by up to %.1f ps (%s)" \
      [llength $later] $most $name]
  }

  # Slack of every budget
  foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    verdict [expr {$worst >= 0}] [format "worst %s slack at %s %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] \
      $corner $worst]
    if {$worst < 0} {
      report_checks -path_delay $side -format full_clock -digits 1
    }
  }
  foreach entry $budgets {
    lassign $entry patterns clock direction low high
    set pins {}
    foreach pin [get_pins [lmap pattern $patterns {string cat block/ $pattern}]] {
      if {[get_property $pin lib_pin_name] ni $unread} {
        lappend pins $pin
      }
    }
    # A path end lives only until the next search, so each slack is read at once.
    set ends [expr {$direction eq "input" ? $pins
      : [lmap pin $pins {get_pins capture_[label [get_property $pin lib_pin_name]]/D}]}]
    set slacks {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -to $ends -path_delay $side] 0]
      lappend slacks [expr {$path eq "" ? "" : [get_property $path slack]}]
    }
    if {"" in $slacks} {
      verdict 0 "no timed path for [lindex $patterns 0]"
      continue
    }
    puts [format "INFO %-16s %-8s %-6s setup %8.1f ps  hold %8.1f ps" [string range [lindex $patterns 0] 0 15] \
      $clock $direction {*}$slacks]
  }
}

# Setup or hold uncertainty of a clock, as the top SDC sets it
proc check_top::uncertainty {clock side} {
  variable uncertainties
  if {![info exists uncertainties]} {
    set uncertainties {}
    set file [open [file join $::here .. cases views_top.sdc]]
    while {[gets $file line] >= 0} {
      if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks \{?([^\]\}]*)\}?\]$} $line -> kind value names]} {
        foreach name $names {
          dict set uncertainties $name $kind $value
        }
      }
    }
    close $file
  }
  if {![dict exists $uncertainties $clock $side]} {
    error "views_top.sdc sets no $side uncertainty on $clock"
  }
  return [dict get $uncertainties $clock $side]
}

# Exit 1 on a failure, 2 when the check can't run
if {[catch check_top::run message]} {
  puts $::errorInfo
  puts "ERROR check_top: $message"
  exit 2
}
puts "check_top: $check_top::failures failures"
exit [expr {$check_top::failures ? 1 : 0}]
