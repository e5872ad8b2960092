# Adige-LMON on the ORFS asap7 platform: clock tree, routing and finishing on the stitched placement.
# Synthesis to placement read config.mk alone, so a change here starts again at the clock tree.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The register files come off the tree before it is built and return through buffers of their own in the
# schedule (cts.tcl, skew_schedule.tcl). One buffer size keeps the levels even.
export PRE_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export CTS_BUF_LIST          = BUFx12_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M5

# The clock muxes gate each clock ahead of its reference pin, so OpenSTA's metric reports never end.
export SKIP_REPORT_METRICS = 1

# Timing repair
# Repair stops past zero, because sign-off's extracted parasitics are not the estimates that the flow
# repairs against: on R7 extraction moved the worst pins by at least 19 ps of setup, 13 ps of hold and 39 ps
# of slew from the estimates. Setup is mended after routing by threshold-voltage swaps (eco.tcl), which move no wire;
# hold and slew are not, so their margins cover the estimate's error. The fast corner joins at global
# routing (CORNERS, set in flow.mk).
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN  = 20
export SLEW_MARGIN        = 15
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
