# Adige-LMON on the ORFS asap7 platform: clock tree, routing and finishing on the stitched placement.
# Synthesis to placement read config.mk alone, so a change here starts again at the clock tree.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The register files come off the tree before it is built and return through buffers of their own in the
# schedule (cts.tcl, skew_schedule.tcl). One buffer size keeps the levels even.
export PRE_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export CTS_BUF_LIST          = BUFx12_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M5

# The mux and the top seven buffer levels under it (182 buffers) are taken to SLVT after the tree is
# built (cts.tcl), before the schedule measures anything. The register tree's sinks all lie below them,
# so their insertion drops with no offset moved, while the leaf levels stay LVT; the schedule then taps
# the SRAMs and result groups against the faster tree. The levels also reach the delay buffers above the
# aligners' clock gates, which the rebalancing then trims. With six levels, the tree stage of the current
# schedule put the latest unscheduled register at 379.7 ps at SS on the wire estimate (skew 63.8 ps);
# with seven, 354.1 ps (skew 39.9 ps), against the insertion limit of 350 ps that sign-off's parasitics
# judge (R19's tree read 373.0 on the estimate and 342.2 at sign-off).
export CTS_TOP_SLVT_LEVELS = 7

# The clock muxes gate each clock ahead of its reference pin, so OpenSTA's metric reports never end.
export SKIP_REPORT_METRICS = 1

# Timing repair
# Repair stops past zero, because sign-off's extracted parasitics are not the estimates that the flow
# repairs against, and the margins cover the estimate's error so that the ECO after routing has little
# left to mend. On R9, extraction took at most 8.5 ps of FF hold from the endpoints that repair had left
# at its margin, and 14.4 ps from those up to 20 ps above it (flow/parasitic_correlation.tcl), so 15 ps
# of hold margin covers them. At SS every endpoint's hold estimate was 27 ps or more. The fast corner
# joins at global routing (CORNERS, set in flow.mk).
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN  = 15
export SLEW_MARGIN        = 15
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ECO on the routed database
# The ECO repairs hold against the extracted parasitics themselves, so a few picoseconds cover only
# the new wires of the nets that it touches.
export ECO_HOLD_MARGIN = 3

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
