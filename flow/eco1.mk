# ECO 1 on release 1.3's final database, in a build folder of its own
#
# The patched RTL (make eco1-src) is synthesised with the release flow's settings. eco_netlist.py takes
# the change from that synthesis into the released netlist at bank 13's grant net, eco1.tcl makes it on
# the final database and routes the touched nets, and eco1_timing.tcl checks the result on the routing's
# extraction. ORFS's final report and GDS then run in the variant eco1.

ECO1_FLOW       = $(ECO1_BUILD)/flow
ECO1_BASE       = $(ECO1_FLOW)/results/asap7/adige_lmon/base
ECO1_RESULTS    = $(ECO1_FLOW)/results/asap7/adige_lmon/eco1
ECO1_LOGS       = $(ECO1_FLOW)/logs/asap7/adige_lmon/eco1
ECO1_STAMPS     = $(ECO1_FLOW)/stamps
ECO1_RELEASE    = $(FLOW_FINAL_RESULTS)
ECO1_ORFS       = cd $(ECO1_FLOW) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_SOURCE)/config_route.mk FLOW_VARIANT=eco1 WORK_HOME=$(ECO1_FLOW) \
	NUM_CORES=$(FLOW_THREADS) VERILOG_FILES='$(FLOW_RTL)' DONT_USE_CELLS='$(FLOW_DONT_USE)'
ECO1_STAMP_FILES = $(sort $(wildcard $(FLOW_ROOT)/eco/*.patch)) \
	$(addprefix $(FLOW_SOURCE)/,eco_netlist.py eco1.tcl eco1_timing.tcl config_route.mk final.tcl)

.PHONY: eco1-synth eco1 eco1-signoff eco1-checks

# Synthesis of the patched RTL
eco1-synth: eco1-src
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO1_FLOW) FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_RTL="$$(ls $(ECO1_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

# The stage waits on the contents of its scripts, the patches, the release's final database and the new
# synthesis, so a fresh checkout reuses nothing and an unchanged input reruns nothing.
$(ECO1_STAMPS)/eco1.sha: FORCE
	@mkdir -p $(ECO1_STAMPS)
	@sum="$$(sha1sum $(ECO1_STAMP_FILES) $(ECO1_RELEASE)/6_final.odb $(ECO1_BASE)/1_2_yosys.v | sed 's| .*/| |')"; \
	if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$sum" > $@; echo "stage eco1 inputs changed"; fi

eco1: eco1-synth
	$(MAKE) --no-print-directory $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_final.gds: $(ECO1_STAMPS)/eco1.sha
	rm -rf $(ECO1_RESULTS) $(ECO1_LOGS)
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)

	# Netlist change at bank 13's grant
	python3 $(FLOW_SOURCE)/eco_netlist.py --old $(ECO1_RELEASE)/6_final.v --new $(ECO1_BASE)/1_2_yosys.v \
	  --hold scan_en=0 --hold scan_mode=0 --ignore-sink 'scan_out*' \
	  --point error_bank.read_grant --point-old 'error_bank.read_grant & ~error_bank.entry_valid[1]' \
	  --changes $(ECO1_RESULTS)/changes.json --tcl $(ECO1_RESULTS)/changes.tcl \
	  --report $(ECO1_RESULTS)/netlist.rpt > $(ECO1_LOGS)/1_netlist.log 2>&1 || \
	  { tail -20 $(ECO1_LOGS)/1_netlist.log; exit 1; }
	grep -E '^ECO-NETLIST ' $(ECO1_RESULTS)/netlist.rpt | grep -v ' removed \| added '
	grep -q '^ECO-NETLIST done' $(ECO1_RESULTS)/netlist.rpt

	# Cells, placement and routing
	export ECO1_INPUT_DB=$(ECO1_RELEASE)/6_final.odb ECO1_CHANGES=$(ECO1_RESULTS)/changes.tcl \
	  ECO1_RESULTS_DIR=$(ECO1_RESULTS); \
	  /usr/bin/time -v -o $(ECO1_LOGS)/2_eco1.time $(ECO1_ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/eco1.tcl \
	  RUN_LOG_NAME_STEM=2_eco1 > /dev/null
	grep -E '^ECO1 ' $(ECO1_LOGS)/2_eco1.log | grep -v '^ECO1 \(added\|removed\) '
	grep -q '^ECO1 done' $(ECO1_LOGS)/2_eco1.log || { tail -30 $(ECO1_LOGS)/2_eco1.log; exit 1; }
	grep -E 'Maximum resident|Elapsed' $(ECO1_LOGS)/2_eco1.time

	# Timing on the routing's extraction, SS and FF
	export ECO_INPUT_DB=$(ECO1_RESULTS)/6_1_fill.odb ECO_RESULTS_DIR=$(ECO1_RESULTS); \
	  $(ECO1_ORFS) $(FLOW_CORNERS) run RUN_SCRIPT=$(FLOW_SOURCE)/eco1_timing.tcl \
	  RUN_LOG_NAME_STEM=3_timing > /dev/null
	grep -E '^ECO1 ' $(ECO1_LOGS)/3_timing.log
	grep -q '^ECO1 timing done' $(ECO1_LOGS)/3_timing.log || { tail -30 $(ECO1_LOGS)/3_timing.log; exit 1; }

	# Final report, netlist and GDS
	cp $(ECO1_RELEASE)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(ECO1_ORFS) $(FLOW_CORNERS) do-6_report do-gds

# Sign-off of the ECO level, then the project's own checks on the ECO database with the parasitics that
# sign-off extracted. The hand-off views of release 1.4 are built here.
ECO1_SIGNOFF_OUT = $(BUILD)/signoff/adige_lmon_eco1
ECO1_CHECK_VARS = FLOW_FINAL_RESULTS=$(ECO1_RESULTS) SCAN_BUILD=$(ECO1_BUILD)/scan XPROP_BUILD=$(ECO1_BUILD)/xprop \
	TARGETS_BUILD=$(ECO1_BUILD)/targets PATHS_BUILD=$(ECO1_BUILD)/paths VIEWS=$(ECO1_BUILD)/views \
	VIEWS_CHECK=$(ECO1_BUILD)/views_check PATHS_SPEF_DIR=$(ECO1_SIGNOFF_OUT)/parasitics \
	CLOCK_SPEF_SS=$(ECO1_SIGNOFF_OUT)/parasitics/SS.spef CLOCK_SPEF_FF=$(ECO1_SIGNOFF_OUT)/parasitics/FF.spef
ECO1_CHECKS = scan xprop targets paths views views-check

eco1-signoff: macro-views
	signoff run $(ECO1_SIGNOFF) --out $(ECO1_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)

eco1-checks:
	@failed=0; \
	for step in $(ECO1_CHECKS); do \
	  $(MAKE) --no-print-directory $$step $(ECO1_CHECK_VARS) || failed=$$((failed+1)); \
	done; \
	echo "eco1-checks: $$failed of $(words $(ECO1_CHECKS)) checks failed"; \
	test $$failed -eq 0
