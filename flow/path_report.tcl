# Worst paths of a database for the release record, at one corner and in one mode
#
#   PATHS_DB=build/flow/results/asap7/adige_lmon/eco/6_final.odb PATHS_CORNER=SS PATHS_MODE=func \
#     PATHS_SPEF=build/signoff/adige_lmon/parasitics/SS.spef openroad -no_init -no_splash -exit flow/path_report.tcl
#
# Reads the corner's libraries, the database, the mode's SDC (constraints/func.sdc or constraints/shift.sdc)
# and the extracted parasitics, and prints a short excerpt of each path asked for in PATHS_CHECKS, a list
# of 'setup', 'hold' and 'results' (the worst setup path that ends at a result register of the counter
# read-modify-write loop): startpoint, endpoint, launch and capture clock arrival, the four largest stages
# and the slack. Exit status 0 when every excerpt was written, 2 when one could not be.

namespace eval path_report {
  variable root [file normalize [file join [file dirname [info script]] ..]]
}

proc path_report::read_parasitics {spef} {
  set divider /
  set file [open $spef]
  while {[gets $file line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $file
  sta::set_path_divider $divider
  set failed [catch {read_spef $spef} message]
  sta::set_path_divider /
  if {$failed} {
    error "read_spef $spef: $message"
  }
}

# One path's excerpt, from report_checks' full report: the path of least slack among those reported
# (one a path group)
proc path_report::excerpt {title args} {
  sta::redirect_string_begin
  set failed [catch {report_checks {*}$args -format full_clock_expanded -digits 1} message]
  set report [sta::redirect_string_end]
  if {$failed} {
    error "report_checks for $title: $message"
  }
  set blocks {}
  foreach line [split $report \n] {
    if {[string match "Startpoint: *" $line]} {
      lappend blocks {}
    }
    if {[llength $blocks]} {
      lset blocks end [concat [lindex $blocks end] [list $line]]
    }
  }
  set best ""
  foreach block $blocks {
    set path [parse $block]
    if {$best eq "" || [dict get $path slack] < [dict get $best slack]} {
      set best $path
    }
  }
  if {$best eq ""} {
    error "no path reported for $title"
  }
  puts "PATH $title"
  puts "  from [dict get $best start]"
  puts "  to   [dict get $best end] (path group [dict get $best group])"
  puts "  clock at the launch pin [dict get $best launch] ps, at the capture pin [dict get $best capture] ps"
  foreach stage [lrange [lsort -real -decreasing -index 0 [dict get $best stages]] 0 3] {
    lassign $stage delay pin cell
    puts [format "  %7.1f ps  %s (%s)" $delay $pin $cell]
  }
  puts "  [llength [dict get $best stages]] rows from launch to endpoint, slack [dict get $best slack] ps"
}

proc path_report::parse {lines} {
  set path [dict create start "" end "" group "" slack "" launch n/a capture n/a stages {}]
  set section clock
  foreach line $lines {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      dict set path start $name
    } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set path end $name
    } elseif {[regexp {^Path Group: (.*)$} $line -> name]} {
      dict set path group $name
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
      dict set path slack $value
    } elseif {[regexp {data arrival time} $line]} {
      set section capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)} $line -> delay time edge pin cell]} {
      set clock_pin [regexp {/(CLK|rclk|wclk)$} $pin]
      if {$section eq "clock" && $clock_pin} {
        dict set path launch $time
        set section data
      } elseif {$section eq "data"} {
        dict lappend path stages [list $delay $pin $cell]
      } elseif {$section eq "capture" && $clock_pin} {
        dict set path capture $time
      }
    }
  }
  foreach key {start end group slack} {
    if {[dict get $path $key] eq ""} {
      error "unparsed path report: no $key"
    }
  }
  if {![llength [dict get $path stages]]} {
    error "unparsed path report: no stage after the launch pin"
  }
  return $path
}

proc path_report::run {} {
  variable root
  foreach name {PATHS_DB PATHS_CORNER PATHS_MODE PATHS_CHECKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set corner $::env(PATHS_CORNER)
  set mode $::env(PATHS_MODE)
  if {$corner ni {SS TT FF}} {
    error "PATHS_CORNER must be SS, TT or FF, not $corner"
  }
  if {$mode ni {func shift}} {
    error "PATHS_MODE must be func or shift, not $mode"
  }
  if {![file readable $::env(PATHS_DB)]} {
    error "can't read $::env(PATHS_DB)"
  }
  set spef ""
  if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    set spef $::env(PATHS_SPEF)
    if {![file isfile $spef]} {
      error "can't read PATHS_SPEF $spef"
    }
  }
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2201*.lib* \
        $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2111*.lib*]]
      if {[llength $found] != 1} {
        error "expected one $group $vt $corner library, found [llength $found]"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_db $::env(PATHS_DB)
  if {$spef eq ""} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
  } else {
    read_parasitics $spef
  }
  set ::clock_tree_built 1
  source $root/constraints/$mode.sdc
  if {$spef eq ""} {
    estimate_parasitics -placement
    puts "PATH wires estimated from placement"
  } else {
    read_parasitics $spef
    puts "PATH parasitics from [file tail $spef]"
  }
  foreach check $::env(PATHS_CHECKS) {
    switch $check {
      setup {
        excerpt "worst setup, $mode mode, $corner" -path_delay max
      }
      hold {
        excerpt "worst hold, $mode mode, $corner" -path_delay min
      }
      results {
        set pins {}
        foreach inst [[ord::get_db_block] getInsts] {
          if {[regexp {(code|set|flow|error)_bank\.rd_data\\\[[0-9]+\\\]} [$inst getName]]
              && [$inst findITerm D] ne "NULL"} {
            lappend pins [sta::find_pin "[$inst getName]/D"]
          }
        }
        if {[llength $pins] != 662} {
          error "expected 662 result registers, found [llength $pins]"
        }
        excerpt "worst setup into a result register, $mode mode, $corner" -path_delay max -to $pins
      }
      default {
        error "unknown check $check"
      }
    }
  }
}

if {[catch {path_report::run} message]} {
  puts "ERROR path_report: $message"
  exit 2
}
puts "path_report: done"
