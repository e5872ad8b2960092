# Scan ports against the stitched chains, in the functional mode
#
# constraints/func_scan.sdc bounds each scan_in port against the clock of the register that it meets, and
# each scan_out port against the clock of the register that drives it. This check reads the stitched
# database with the functional SDC and those budgets, and for each port takes the latest path that starts
# or ends there. It fails when a port has no timed path, or when the path's launching and capturing clocks
# differ: either means that the port's budget names another domain than the first or last flop of its
# chain, and the timing views would then carry no arc for the port. The last line is
# 'SCAN PORTS PASS' or 'SCAN PORTS FAIL'; the flow reads it.

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_ROOT)/constraints/func.sdc
read_sdc $::env(FLOW_ROOT)/constraints/func_scan.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set chains 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
    incr chains
  }
}
if {$chains == 0} {
  fail "the block has no scan_in port"
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "none"
  }
  return [get_full_name $clock]
}

set checked 0
for {set k 0} {$k < $chains} {incr k} {
  foreach {direction port} [list in "scan_in\[$k\]" out "scan_out\[$k\]"] {
    if {[[$block findBTerm $port] getNet] eq "NULL"} {
      fail "$port is not connected"
      continue
    }
    if {$direction eq "in"} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
    } else {
      set paths [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      fail "$port: no timed path (its budget's clock does not reach the chain's [expr {$direction eq "in" ? "first" : "last"}] flop)"
      continue
    }
    set path [lindex $paths 0]
    set launch [clock_name [get_property $path startpoint_clock]]
    set capture [clock_name [get_property $path endpoint_clock]]
    if {$direction eq "in"} {
      set register [get_full_name [get_property $path endpoint]]
    } else {
      set register [get_full_name [get_property $path startpoint]]
    }
    if {$launch ne $capture} {
      if {$direction eq "in"} {
        fail "$port: budget against $launch, while its chain starts on $register, a $capture flop"
      } else {
        fail "$port: budget against $capture, while its chain ends on $register, a $launch flop"
      }
      continue
    }
    puts [format "PORT %-12s %-9s %s" $port $launch $register]
    incr checked
  }
}

if {$failures == 0 && $checked == 2 * $chains} {
  puts "SCAN PORTS PASS: $checked ports, each timed against the domain of its chain's end"
} else {
  puts "SCAN PORTS FAIL: $failures failures, $checked of [expr {2 * $chains}] ports timed within one domain"
  exit 1
}
