# Adige-LMON functional mode: the scan ports (ps, fF)
#
# Read after constraints/func.sdc in functional mode. The flow times the scan ports against scan_clk
# (flow/flow.sdc), and OpenSTA cannot replace a port delay that has a reference pin, so these budgets
# stand in a file of their own that the flow does not read.

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ref_edge [at_mean_arrival clk_ref]

# Scan ports
# In functional use the tester is off: scan_in is held, scan_out is not read, and scan_en at 0 keeps
# every scan flop on its functional input. Each port still has a budget, against the clock of the
# register that it meets. The stitch takes the domains in a fixed order, clk_ref, clk_fab, clk_core
# (flow/scan_stitch.tcl), so chain 0 starts in the clk_ref domain, the other chains start in clk_core,
# and every chain ends in clk_core; flow/check_scan_ports.tcl fails the stitch where that does not hold.
set_input_delay {*}$ref_edge -max 3000 [get_ports {scan_in[0]}]
set_input_delay {*}$ref_edge -min 0 [get_ports {scan_in[0]}]
set scan_core_inputs [get_ports {scan_in[*]}]
set scan_core_inputs [lsearch -all -inline -not -exact $scan_core_inputs [get_ports {scan_in[0]}]]
set_input_delay {*}$core_edge -max 500 $scan_core_inputs
set_input_delay {*}$core_edge -min 0 $scan_core_inputs
set_output_delay {*}$core_edge -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
