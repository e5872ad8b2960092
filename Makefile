# Adige-LMON: model, bench, flow and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

ROOT    := $(abspath .)
BUILD   := $(ROOT)/build
THREADS ?= 8
SIGNOFF := signoff/adige_lmon.toml
PYTHON_EXE ?= /opt/eda/bin/python3

include flow/flow.mk
include flow/views.mk

.PHONY: all cases cases-check model-test bench function faults early ci clean image scan scan-selftest xprop targets paths signoff views views-check image-final macro-views

all: place

# Reference model
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

cases:
	python3 model/make_cases.py --out tests/cases

# The committed cases must be what the generator writes now
cases-check:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 model/make_cases.py --out $(BUILD)/cases > $(BUILD)/cases/make_cases.log
	diff -r -q -x make_cases.log -x README.rst -x "views_top.*" -x eco tests/cases $(BUILD)/cases

# Testbench on the RTL, every run
bench: macro-views
	signoff run $(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(THREADS)

# Bench, mutants and coverage as CI runs them
function: macro-views
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)

# Deliberate faults in tests/faults/: each patched copy must end BENCH FAIL in a run that its patch names
FAULTS_BUILD ?= $(BUILD)/faults

faults:
	python3 tests/faults/run_faults.py --out $(FAULTS_BUILD)

# Constraints and taps on the globally placed database
early: gplace macro-views
	signoff run $(SIGNOFF) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/early -j $(THREADS)

# What CI runs: the README's test command. Every step runs; the last line counts them.
# The flow stops at global placement there, and runs beside the function checks, which the deliberate
# faults follow in their lane.
CI_FUNCTION_STEPS = model-test cases-check function faults
CI_FLOW_STEPS = gplace check-floorplan early

ci:
	@mkdir -p $(BUILD)/ci; \
	lane() { \
	  name=$$1; shift; \
	  for step in "$$@"; do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step THREADS=$(THREADS) FLOW_THREADS=$(THREADS); then \
	      echo "== $$step passed"; \
	    else \
	      echo "== $$step FAILED"; \
	    fi; \
	  done > $(BUILD)/ci/$$name.log 2>&1; \
	}; \
	lane function $(CI_FUNCTION_STEPS) & \
	lane flow $(CI_FLOW_STEPS) & \
	wait; \
	cat $(BUILD)/ci/function.log $(BUILD)/ci/flow.log; \
	passed=$$(cat $(BUILD)/ci/function.log $(BUILD)/ci/flow.log | grep -c '^== .* passed$$'); \
	failed=$$(cat $(BUILD)/ci/function.log $(BUILD)/ci/flow.log | grep -c '^== .* FAILED$$'); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS))

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/cases

# Layout pictures for the README: the placed database, and the final one with its wires
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
IMAGE_LEFS = $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_32x46.lef fakeregfile_128x64.lef)

image: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(BUILD)/image
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(BUILD)/image/placed.def' > $(BUILD)/image/def.tcl
	openroad -no_init -no_splash -exit $(BUILD)/image/def.tcl > $(BUILD)/image/def.log
	$(PYTHON_EXE) flow/layout_image.py --def $(BUILD)/image/placed.def $(IMAGE_LEFS) --out runs/placed.png

image-final: $(FLOW_FINAL_RESULTS)/6_final.odb
	mkdir -p $(BUILD)/image
	echo 'read_db $(FLOW_FINAL_RESULTS)/6_final.odb; write_def $(BUILD)/image/final.def' > $(BUILD)/image/def_final.tcl
	openroad -no_init -no_splash -exit $(BUILD)/image/def_final.tcl > $(BUILD)/image/def_final.log
	$(PYTHON_EXE) flow/layout_image.py --colour unit --def $(BUILD)/image/final.def $(IMAGE_LEFS) --out runs/routed.png \
	  --table $(BUILD)/image/units.tsv
	$(PYTHON_EXE) flow/layout_image.py --def $(BUILD)/image/final.def $(IMAGE_LEFS) --routing --out runs/routed_vt.png

# Scan chains of the finished database, traced from scan_in to scan_out and checked, then a shift
# simulation through every chain of the matching netlist, on the chain table that the check writes.
# No prerequisite, so that it never starts flow stages; the check fails on a missing database.
SCAN_BUILD = $(BUILD)/scan
SCAN_FINAL_DB = $(FLOW_FINAL_RESULTS)/6_final.odb
SCAN_FINAL_NETLIST = $(SCAN_FINAL_DB:.odb=.v)

scan:
	mkdir -p $(SCAN_BUILD)
	SCAN_CHECK_DB=$(SCAN_FINAL_DB) SCAN_CHAIN_TABLE=$(SCAN_BUILD)/final_chains.tsv \
	  openroad -exit -no_init -no_splash tests/scan/check_chains.tcl 2>&1 | tee $(SCAN_BUILD)/check.log
	tests/scan/run_shift.sh $(SCAN_FINAL_NETLIST) $(SCAN_BUILD)/final_chains.tsv $(SCAN_BUILD)/shift verilator

# The chain check and the shift simulation, each on a copy of the finished database with a broken chain
scan-selftest:
	tests/scan/selftest.sh $(SCAN_FINAL_DB) $(SCAN_BUILD)/final_chains.tsv $(SCAN_BUILD)/selftest

# Four-state reset simulation: no control output is X or Z after reset
# No prerequisite, so that it never starts flow stages; the script fails on a missing netlist.
XPROP_NETLIST ?= $(FLOW_FINAL_RESULTS)/6_final.v
XPROP_BUILD ?= $(BUILD)/xprop

xprop:
	tests/xprop/run_xprop.sh $(XPROP_NETLIST) $(XPROP_BUILD)/run

# Hold buffer area and SLVT share of the finished database, and its clock tree at SS and FF
# No prerequisite, so that it never starts flow stages; each script fails on a missing database.
# CLOCK_SPEF_SS and CLOCK_SPEF_FF can name the parasitics that signoff extracts, and the clock report
# estimates wires from placement without them.
TARGETS_BUILD = $(BUILD)/targets
TARGETS_DB = $(FLOW_FINAL_RESULTS)/6_final.odb

targets:
	mkdir -p $(TARGETS_BUILD)
	@failed=0; \
	TARGETS_DB=$(TARGETS_DB) openroad -no_init -no_splash -exit flow/check_targets.tcl \
	  > $(TARGETS_BUILD)/check_targets.log 2>&1 || failed=$$((failed+1)); \
	$(foreach corner,SS FF,CLOCK_DB=$(TARGETS_DB) CLOCK_CORNER=$(corner) \
	  $(if $(CLOCK_SPEF_$(corner)),CLOCK_SPEF=$(CLOCK_SPEF_$(corner))) \
	  openroad -no_init -no_splash -exit flow/clock_report.tcl > $(TARGETS_BUILD)/clock_$(corner).log 2>&1 \
	  || failed=$$((failed+1));) \
	grep -h -E '^(PASS|FAIL|INFO|ERROR|clk_core|check_targets|clock_report|[^ ]+\.odb:)' \
	  $(TARGETS_BUILD)/check_targets.log $(TARGETS_BUILD)/clock_SS.log $(TARGETS_BUILD)/clock_FF.log; \
	echo "targets: $$failed of 3 reports failed or could not run"; \
	test $$failed -eq 0

# Worst paths of the finished database for the release record, on the parasitics that sign-off extracted:
# setup and the worst path into a result register at SS in the functional mode, hold at FF in both modes.
# No prerequisite, so that it never starts flow stages; the script fails on a missing database or SPEF.
PATHS_BUILD = $(BUILD)/paths
PATHS_SPEF_DIR ?= $(BUILD)/signoff/adige_lmon/parasitics
PATHS_RUNS = SS:func:setup+results FF:func:hold FF:shift:hold

paths:
	mkdir -p $(PATHS_BUILD)
	@failed=0; \
	for run in $(PATHS_RUNS); do \
	  IFS=: read corner mode checks <<< "$$run"; \
	  PATHS_DB=$(TARGETS_DB) PATHS_CORNER=$$corner PATHS_MODE=$$mode PATHS_CHECKS="$${checks//+/ }" \
	    PATHS_SPEF=$(PATHS_SPEF_DIR)/$$corner.spef openroad -no_init -no_splash -exit flow/path_report.tcl \
	    > $(PATHS_BUILD)/paths_$${corner}_$$mode.log 2>&1 || failed=$$((failed+1)); \
	  grep -h -E '^(PATH|  |ERROR|path_report)' $(PATHS_BUILD)/paths_$${corner}_$$mode.log; \
	done; \
	echo "paths: $$failed of $(words $(PATHS_RUNS)) reports failed or could not run"; \
	test $$failed -eq 0

# Register-file views for sign-off, without the kit's placeholder power
macro-views:
	python3 flow/register_file_views.py --out $(BUILD)/macros \
	  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Whole sign-off: the flow to GDS, the command in both modes at SS, TT and FF, then the project's own
# checks on the final database with the parasitics that the command extracted, and the hand-off views.
# Every step runs. SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv.
SIGNOFF_OUT = $(BUILD)/signoff/adige_lmon
SIGNOFF_CHECKS = scan xprop targets paths views views-check
SIGNOFF_CHECK_VARS = CLOCK_SPEF_SS=$(SIGNOFF_OUT)/parasitics/SS.spef CLOCK_SPEF_FF=$(SIGNOFF_OUT)/parasitics/FF.spef

signoff: final macro-views
	@failed=0; \
	signoff run $(SIGNOFF) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) || failed=$$((failed+1)); \
	for step in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$step $(SIGNOFF_CHECK_VARS) || failed=$$((failed+1)); \
	done; \
	echo "signoff: $$failed of $(words release $(SIGNOFF_CHECKS)) steps failed"; \
	test $$failed -eq 0
