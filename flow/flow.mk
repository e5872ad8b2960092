# Flow stages for the top Makefile: synth, floorplan and place on ORFS

FLOW_SOURCE  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT    := $(abspath $(FLOW_SOURCE)/..)
FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS  = $(FLOW_BUILD)/results/asap7/adige_lmon/base
FLOW_THREADS ?= 8
FLOW_RTL     ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_SDC     := $(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/shift.sdc $(FLOW_SOURCE)/flow.sdc

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the command line. DFFHQx4 has no scan
# twin, and the flops must all map to DFFHQN for the scan swap.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_ORFS = cd $(FLOW_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_SOURCE)/config.mk WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) \
	VERILOG_FILES='$(FLOW_RTL)' DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_FLOORPLAN_SCRIPTS = $(addprefix $(FLOW_SOURCE)/,floorplan.tcl scan_swap.tcl pins.tcl macros.tcl pdn.tcl)

.PHONY: synth floorplan gplace place check-floorplan scan-stitch cts cts-slew grt route route-slew trim eco eco-cells \
	final FORCE

# Content stamps
# A fresh checkout gives every file a new date, so each stage waits on a stamp that is rewritten only when
# the contents of what the stage reads change.
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_STAMP_synth = $(FLOW_RTL) $(FLOW_SOURCE)/config.mk $(FLOW_SOURCE)/synth_memories.tcl
FLOW_STAMP_floorplan = $(FLOW_SDC) $(FLOW_FLOORPLAN_SCRIPTS)
FLOW_STAMP_place = $(FLOW_SOURCE)/place.tcl
FLOW_STAMP_check = $(FLOW_SOURCE)/check_place.tcl $(FLOW_SDC)
FLOW_STAMP_scan = $(addprefix $(FLOW_SOURCE)/,scan_stitch.tcl check_scan_ports.tcl) \
	$(FLOW_ROOT)/constraints/func.sdc $(FLOW_ROOT)/constraints/func_scan.sdc
FLOW_STAMP_cts = $(FLOW_SOURCE)/config_route.mk $(addprefix $(FLOW_SOURCE)/,cts.tcl skew_schedule.tcl)
FLOW_STAMP_grt = $(FLOW_SOURCE)/grt.tcl
FLOW_STAMP_slew = $(addprefix $(FLOW_SOURCE)/,clock_slew.tcl flow.mk) $(FLOW_SDC)

FLOW_STAMP_trim = $(addprefix $(FLOW_SOURCE)/,clock_trim.tcl eco_apply.tcl config_route.mk flow.mk) $(FLOW_SDC)
FLOW_STAMP_eco = $(addprefix $(FLOW_SOURCE)/,eco.tcl eco_apply.tcl config_route.mk) $(FLOW_SDC)
FLOW_STAMP_eco_cells = $(addprefix $(FLOW_SOURCE)/,eco_cells.tcl eco_cells_extract.tcl eco_cells_route.tcl \
	config_route.mk) $(FLOW_SDC)
FLOW_STAMP_final = $(FLOW_SOURCE)/final.tcl

$(FLOW_STAMPS)/%.sha: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@sum="$$(sha1sum $(FLOW_STAMP_$*) | sed 's| .*/| |')"; \
	if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$sum" > $@; echo "stage $* inputs changed"; fi

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
gplace: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_BUILD)/place.checked

# Synthesis
# Settings of every stage live in config.mk, so a change there starts again from synthesis.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	mkdir -p $(FLOW_BUILD)
	rm -f $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/clock_period.txt
	$(FLOW_ORFS) synth

# Floorplan, scan swap, macros, pins, taps and grid
# Synthesis reads only ABC_CLOCK_PERIOD_IN_PS, so an edited SDC replaces the synthesis copies and the flow
# starts again here. The touch keeps ORFS's own chain from asking for a new netlist.
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha
	cp $(FLOW_SOURCE)/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $(FLOW_SOURCE)/flow.sdc $(FLOW_RESULTS)/1_synth.sdc
	cd $(FLOW_RESULTS) && touch clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc \
	  1_synth.odb 1_synth.sdc
	$(FLOW_ORFS) do-floorplan

# Global placement alone, as CI runs it
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Global and detailed placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha
	$(FLOW_ORFS) do-place

# Placed design against its constraints, macros and supplies, in both modes
$(FLOW_BUILD)/place.checked: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/check.sha
	rm -f $@
	libs="$$($(FLOW_ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')"; \
	for mode in func shift; do \
	  FLOW_MODE=$$mode FLOW_LIBS="$$libs" FLOW_DB=$(FLOW_RESULTS)/3_place.odb FLOW_ROOT=$(FLOW_ROOT) \
	    openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) $(FLOW_SOURCE)/check_place.tcl \
	    > $(FLOW_BUILD)/check_place_$$mode.log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAIL|NOTE|SLACK|FLOW CHECK|Macros checked)' $(FLOW_BUILD)/check_place_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	FLOW_DB=$(FLOW_RESULTS)/3_place.odb FLOW_CONFIG=$(FLOW_SOURCE)/config.mk \
	  openroad -no_init -no_splash -exit $(FLOW_SOURCE)/check_floorplan.tcl
	touch $@

# Floorplan and scan targets on the globally placed database
check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.odb
	FLOW_DB=$(FLOW_RESULTS)/3_3_place_gp.odb FLOW_CONFIG=$(FLOW_SOURCE)/config.mk FLOW_GLOBAL_ONLY=1 \
	  openroad -no_init -no_splash -exit $(FLOW_SOURCE)/check_floorplan.tcl

# Scan chains
# The stitched database starts a flow variant of its own, so that the placement stays as ORFS left it.
# The scan port check (check_scan_ports.tcl) then times each scan port against its chain in the functional
# mode, and the stage fails where a port's budget names another domain than its chain's end.
FLOW_SCAN_RESULTS = $(FLOW_BUILD)/results/asap7/adige_lmon/scan
FLOW_SCAN_BUILD   = $(FLOW_BUILD)/scan

scan-stitch: $(FLOW_SCAN_RESULTS)/3_place.odb

$(FLOW_SCAN_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/scan.sha
	mkdir -p $(FLOW_SCAN_RESULTS) $(FLOW_SCAN_BUILD)
	SCAN_INPUT_DB=$(FLOW_RESULTS)/3_place.odb SCAN_OUTPUT_DIR=$(FLOW_SCAN_BUILD) \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) $(FLOW_SOURCE)/scan_stitch.tcl \
	  > $(FLOW_SCAN_BUILD)/stitch.log 2>&1 || { tail -20 $(FLOW_SCAN_BUILD)/stitch.log; exit 1; }
	grep -E '^(total|Scan stitch)' $(FLOW_SCAN_BUILD)/stitch.log
	libs="$$($(FLOW_ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')"; \
	FLOW_LIBS="$$libs" FLOW_DB=$(FLOW_SCAN_BUILD)/scan_stitched.odb FLOW_ROOT=$(FLOW_ROOT) \
	  openroad -no_init -no_splash -exit $(FLOW_SOURCE)/check_scan_ports.tcl > $(FLOW_SCAN_BUILD)/ports.log 2>&1; \
	grep -E '^(FAIL|SCAN PORTS)' $(FLOW_SCAN_BUILD)/ports.log; \
	grep -q '^SCAN PORTS PASS' $(FLOW_SCAN_BUILD)/ports.log || { tail -20 $(FLOW_SCAN_BUILD)/ports.log; exit 1; }
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_SCAN_RESULTS)/3_place.sdc
	cp $(FLOW_SCAN_BUILD)/scan_stitched.odb $@

# Clock tree, routing and finishing
# Repair after the tree loads SS alone, because the offset schedule reads arrivals at one corner. From
# global routing on, repair sees SS and FF together, so hold is also mended at the fast corner.
FLOW_ORFS_ROUTE = cd $(FLOW_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_SOURCE)/config_route.mk FLOW_VARIANT=scan WORK_HOME=$(FLOW_BUILD) \
	NUM_CORES=$(FLOW_THREADS) VERILOG_FILES='$(FLOW_RTL)' DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_CORNERS = CORNERS='slow fast'

# The ECO's result and the final stages start a variant of their own (below).
FLOW_FINAL_RESULTS = $(FLOW_BUILD)/results/asap7/adige_lmon/eco
FLOW_ECO_LOG       = $(FLOW_BUILD)/logs/asap7/adige_lmon/scan
FLOW_ORFS_FINAL    = $(subst FLOW_VARIANT=scan,FLOW_VARIANT=eco,$(FLOW_ORFS_ROUTE))

cts: $(FLOW_SCAN_RESULTS)/4_cts.odb
grt: $(FLOW_SCAN_RESULTS)/5_1_grt.odb
route: $(FLOW_SCAN_RESULTS)/5_route.odb
trim: $(FLOW_TRIM_RESULTS)/5_trim.odb
eco: $(FLOW_FINAL_RESULTS)/6_1_fill.odb
final: $(FLOW_FINAL_RESULTS)/6_final.gds

$(FLOW_SCAN_RESULTS)/4_cts.odb: $(FLOW_SCAN_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha $(FLOW_STAMPS)/floorplan.sha
	$(FLOW_ORFS_ROUTE) do-cts

$(FLOW_SCAN_RESULTS)/5_1_grt.odb: $(FLOW_SCAN_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt.sha | $(FLOW_BUILD)/cts.slew
	$(FLOW_ORFS_ROUTE) $(FLOW_CORNERS) PRE_GLOBAL_ROUTE_TCL=$(FLOW_SOURCE)/grt.tcl do-grt

$(FLOW_SCAN_RESULTS)/5_route.odb: $(FLOW_SCAN_RESULTS)/5_1_grt.odb
	$(FLOW_ORFS_ROUTE) $(FLOW_CORNERS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Clock slew at TT (clock_slew.tcl)
# Sign-off bounds the slew at every clock pin at TT, a corner that the flow does not load. The tree
# stage's database is measured at TT with the wires estimated from placement, as the schedule saw them,
# and the routed database with OpenRCX's extraction. A pin over sign-off's limit stops the run there,
# before global routing or before the trim.
FLOW_SLEW_LIMIT_TREE  = 60
FLOW_SLEW_LIMIT_ROUTE = 60
FLOW_SLEW = $(FLOW_ORFS_ROUTE) run RUN_SCRIPT=$(FLOW_SOURCE)/clock_slew.tcl

define FLOW_SLEW_RUN
	rm -f $@
	export SLEW_DB=$< SLEW_CORNER=TT SLEW_PARASITICS=$(1) SLEW_LIMIT=$(2); \
	  $(FLOW_SLEW) RUN_LOG_NAME_STEM=$(3) > /dev/null
	grep -E '^(CLOCK SLEW|  )' $(FLOW_ECO_LOG)/$(3).log
	grep -q '^CLOCK SLEW PASS' $(FLOW_ECO_LOG)/$(3).log
	touch $@
endef

cts-slew: $(FLOW_BUILD)/cts.slew
route-slew: $(FLOW_BUILD)/route.slew

$(FLOW_BUILD)/cts.slew: $(FLOW_SCAN_RESULTS)/4_cts.odb $(FLOW_STAMPS)/slew.sha
	$(call FLOW_SLEW_RUN,placement,$(FLOW_SLEW_LIMIT_TREE),4_2_slew)

$(FLOW_BUILD)/route.slew: $(FLOW_SCAN_RESULTS)/5_route.odb $(FLOW_STAMPS)/slew.sha
	$(call FLOW_SLEW_RUN,extracted,$(FLOW_SLEW_LIMIT_ROUTE),5_4_slew)

# Clock trim on the routed database (clock_trim.tcl, eco_apply.tcl)
# The tree stage aims each scheduled group with the placement's wire estimate, and on R14 extraction
# still moved two result groups out of plan. This stage measures every group at SS and FF on the
# routing's extraction, and a group whose worst clock pin is more than TRIM_CENTRE ps from its plan gets
# threshold-voltage swaps on the buffers that clock it alone, as long as hold at its sinks stays at the
# hold margin and setup above TRIM_SETUP_FLOOR ps. The first session writes the list of swaps, the second
# makes them on the routed database with the swap ECO's script. The ECO after it reads the trimmed
# database, so that setup is repaired on the clocks as they will be.
FLOW_TRIM_RESULTS = $(FLOW_BUILD)/results/asap7/adige_lmon/trim
FLOW_TRIM_ENV = export TRIM_INPUT_DB=$(FLOW_SCAN_RESULTS)/5_route.odb TRIM_RESULTS_DIR=$(FLOW_TRIM_RESULTS) \
	TRIM_CENTRE=7.5 TRIM_SETUP_FLOOR=-15

$(FLOW_TRIM_RESULTS)/5_trim.odb: $(FLOW_SCAN_RESULTS)/5_route.odb $(FLOW_STAMPS)/trim.sha | $(FLOW_BUILD)/route.slew
	rm -rf $(FLOW_TRIM_RESULTS)
	mkdir -p $(FLOW_TRIM_RESULTS)
	$(FLOW_TRIM_ENV); $(FLOW_ORFS_ROUTE) $(FLOW_CORNERS) run RUN_SCRIPT=$(FLOW_SOURCE)/clock_trim.tcl \
	  RUN_LOG_NAME_STEM=7_0_trim > /dev/null
	grep -E '^TRIM ' $(FLOW_ECO_LOG)/7_0_trim.log | grep -v ': trial '
	grep -q '^TRIM done' $(FLOW_ECO_LOG)/7_0_trim.log || { tail -30 $(FLOW_ECO_LOG)/7_0_trim.log; exit 1; }
	export ECO_INPUT_DB=$(FLOW_SCAN_RESULTS)/5_route.odb ECO_RESULTS_DIR=$(FLOW_TRIM_RESULTS) \
	  ECO_SWAP_LIST=$(FLOW_TRIM_RESULTS)/clock_trim_swaps.tcl ECO_OUTPUT_DB=$@; \
	  $(FLOW_ORFS_ROUTE) run RUN_SCRIPT=$(FLOW_SOURCE)/eco_apply.tcl RUN_LOG_NAME_STEM=7_0_trim_apply > /dev/null
	grep -E '^ECO ' $(FLOW_ECO_LOG)/7_0_trim_apply.log
	grep -q '^ECO apply done' $(FLOW_ECO_LOG)/7_0_trim_apply.log || \
	  { tail -30 $(FLOW_ECO_LOG)/7_0_trim_apply.log; rm -f $@; exit 1; }

# ECO on the routed database (eco.tcl, eco_apply.tcl)
# Setup is repaired by threshold-voltage swaps against parasitics extracted from the routing, at SS and
# FF with the SDC read again. A swap keeps the cell's outline, so the routing stays as it is: the first
# session writes the list of swaps, the second makes them on the routed database. The result starts a
# flow variant of its own, from which ORFS writes the final report, netlist and GDS.
# ORFS's run target pipes the log through tee, so success is read from each script's last line.
FLOW_ECO_ENV = export ECO_INPUT_DB=$(FLOW_TRIM_RESULTS)/5_trim.odb ECO_RESULTS_DIR=$(FLOW_FINAL_RESULTS)

$(FLOW_FINAL_RESULTS)/6_1_fill.odb: $(FLOW_TRIM_RESULTS)/5_trim.odb $(FLOW_STAMPS)/eco.sha
	rm -rf $(FLOW_FINAL_RESULTS)
	mkdir -p $(FLOW_FINAL_RESULTS)
	$(FLOW_ECO_ENV); $(FLOW_ORFS_ROUTE) $(FLOW_CORNERS) run RUN_SCRIPT=$(FLOW_SOURCE)/eco.tcl \
	  RUN_LOG_NAME_STEM=7_eco > /dev/null
	grep -E '^ECO ' $(FLOW_ECO_LOG)/7_eco.log
	grep -q '^ECO done' $(FLOW_ECO_LOG)/7_eco.log || { tail -30 $(FLOW_ECO_LOG)/7_eco.log; exit 1; }
	$(FLOW_ECO_ENV); $(FLOW_ORFS_ROUTE) run RUN_SCRIPT=$(FLOW_SOURCE)/eco_apply.tcl \
	  RUN_LOG_NAME_STEM=7_eco_apply > /dev/null
	grep -E '^ECO ' $(FLOW_ECO_LOG)/7_eco_apply.log
	grep -q '^ECO apply done' $(FLOW_ECO_LOG)/7_eco_apply.log || \
	  { tail -30 $(FLOW_ECO_LOG)/7_eco_apply.log; rm -f $@; exit 1; }

# ECO with new cells (eco_cells_extract.tcl, eco_cells.tcl, eco_cells_route.tcl), outside the main chain
# Hold buffers need the router on the routed database. On R12 the routing session took 38 GB and
# still had 1,042 violations after its second pass (43 minutes), so the flow does not wait on it. Its
# results go to a variant of their own.
FLOW_ECO_CELLS_RESULTS = $(FLOW_BUILD)/results/asap7/adige_lmon/eco_cells
FLOW_ECO_CELLS_ENV = export ECO_INPUT_DB=$(FLOW_SCAN_RESULTS)/5_route.odb ECO_RESULTS_DIR=$(FLOW_ECO_CELLS_RESULTS)

define FLOW_ECO_CELLS_RUN
	$(FLOW_ECO_CELLS_ENV) $(3); $(FLOW_ORFS_ROUTE) $(4) run RUN_SCRIPT=$(FLOW_SOURCE)/$(1) RUN_LOG_NAME_STEM=$(2) > /dev/null
	grep -E '^ECO ' $(FLOW_ECO_LOG)/$(2).log
	grep -q '^ECO .*done' $(FLOW_ECO_LOG)/$(2).log || { tail -30 $(FLOW_ECO_LOG)/$(2).log; rm -f $$@; exit 1; }
endef

eco-cells: $(FLOW_ECO_CELLS_RESULTS)/6_1_fill.odb

$(FLOW_ECO_CELLS_RESULTS)/6_1_fill.odb: $(FLOW_SCAN_RESULTS)/5_route.odb $(FLOW_STAMPS)/eco_cells.sha
	rm -rf $(FLOW_ECO_CELLS_RESULTS)
	mkdir -p $(FLOW_ECO_CELLS_RESULTS)
	$(call FLOW_ECO_CELLS_RUN,eco_cells_extract.tcl,7_1_eco_before,ECO_CELLS_REPORT=before,$(FLOW_CORNERS))
	$(call FLOW_ECO_CELLS_RUN,eco_cells.tcl,7_2_eco_cells,,$(FLOW_CORNERS))
	$(call FLOW_ECO_CELLS_RUN,eco_cells_route.tcl,7_3_eco_route,,)
	$(call FLOW_ECO_CELLS_RUN,eco_cells_extract.tcl,7_4_eco_after,ECO_CELLS_REPORT=after,$(FLOW_CORNERS))

$(FLOW_FINAL_RESULTS)/6_final.gds: $(FLOW_FINAL_RESULTS)/6_1_fill.odb $(FLOW_STAMPS)/final.sha
	$(FLOW_ORFS_FINAL) $(FLOW_CORNERS) do-6_report do-gds
