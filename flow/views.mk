# Hand-off views of the final database, for the top Makefile
#
# make views writes build/views from the final database and committed files, one openroad session at a
# time; make views-check then judges them (tests/views). Neither starts a flow stage: each fails on a
# missing database instead.

VIEWS          ?= $(BUILD)/views
VIEWS_WORK      = $(VIEWS)/work
VIEWS_CHECK    ?= $(BUILD)/views_check
VIEWS_DB        = $(FLOW_FINAL_RESULTS)/6_final.odb
VIEWS_THREADS  ?= 2
VIEWS_OPENROAD  = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_MACROS    = fakeregfile_32x46 fakeregfile_128x64
VIEWS_PLATFORM  = $(FLOW_HOME)/platforms/asap7

# Ports whose model figures are set beside the block's own timing
VIEWS_PORTS = pcs_data[0] peer_in_valid ahb_haddr[0] rst_ref_n dsp_data[0] peer_out_valid ahb_hrdata[0]

# The SDC files of a mode, as sign-off reads them
VIEWS_MODE_SDC = $(shell python3 -c "import tomllib; modes = tomllib.load(open('$(SIGNOFF)', 'rb'))['mode']; \
  print(' '.join(next(mode['sdc'] for mode in modes if mode['name'] == '$(1)')))")

# A step whose log must end on its closing line
define views_step
$(2) > $(VIEWS_WORK)/$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(1).log; exit 1; }
grep -q '^VIEWS .* done$$' $(VIEWS_WORK)/$(1).log || { tail -20 $(VIEWS_WORK)/$(1).log; exit 1; }
endef

define views_liberty
$(call views_step,liberty_$(1),VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS)/adige_lmon_$(1).spef VIEWS_CORNER=$(1) \
  VIEWS_MODEL_SDC=$(VIEWS_WORK)/func_model.sdc VIEWS_SDC=$(VIEWS)/adige_lmon_func.sdc \
  VIEWS_LIB=$(VIEWS)/adige_lmon_$(1).lib VIEWS_EARLY_LIB=$(VIEWS)/adige_lmon_$(1)_early.lib \
  VIEWS_FIGURES=$(VIEWS_WORK)/block_$(1).tsv \
  VIEWS_PORTS="$(VIEWS_PORTS)" $(VIEWS_OPENROAD) flow/views_liberty.tcl)
endef

.PHONY: views views-check

views:
	test -s $(VIEWS_DB) || { echo "views: no final database $(VIEWS_DB)"; exit 1; }
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS_WORK)

	# GDS and netlist
	cp $(FLOW_FINAL_RESULTS)/6_final.gds $(VIEWS)/adige_lmon.gds
	python3 flow/views_netlist.py $(FLOW_FINAL_RESULTS)/6_final.v \
	  $(addprefix --macro-lef $(VIEWS_PLATFORM)/lef/,$(addsuffix .lef,$(VIEWS_MACROS))) \
	  --out $(VIEWS)/adige_lmon.v --blackboxes $(VIEWS)/adige_lmon_blackboxes.v

	# Parasitics
	# The platform's rules hold one corner, so the FF file is the SS extraction, as in sign-off.
	$(call views_step,extract,VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS)/adige_lmon_SS.spef \
	  $(VIEWS_OPENROAD) flow/views_extract.tcl)
	cp $(VIEWS)/adige_lmon_SS.spef $(VIEWS)/adige_lmon_FF.spef

	# Constraints of each mode, and of the model
	$(call views_step,sdc_func,VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF_SS=$(VIEWS)/adige_lmon_SS.spef \
	  VIEWS_SPEF_FF=$(VIEWS)/adige_lmon_FF.spef VIEWS_MODE=func VIEWS_SDC_FILES="$(call VIEWS_MODE_SDC,func)" \
	  VIEWS_SDC=$(VIEWS)/adige_lmon_func.sdc VIEWS_MODEL_SDC=$(VIEWS_WORK)/func_model.sdc \
	  $(VIEWS_OPENROAD) flow/views_sdc.tcl)
	$(call views_step,sdc_shift,VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF_SS=$(VIEWS)/adige_lmon_SS.spef \
	  VIEWS_SPEF_FF=$(VIEWS)/adige_lmon_FF.spef VIEWS_MODE=shift VIEWS_SDC_FILES="$(call VIEWS_MODE_SDC,shift)" \
	  VIEWS_SDC=$(VIEWS)/adige_lmon_shift.sdc VIEWS_MODEL_SDC=$(VIEWS_WORK)/shift_model.sdc \
	  $(VIEWS_OPENROAD) flow/views_sdc.tcl)

	# Timing models and their early views, one corner a session
	$(call views_liberty,SS)
	$(call views_liberty,FF)

	# Abstract
	echo 'read_db $(VIEWS_DB); write_abstract_lef -bloat_occupied_layers $(VIEWS_WORK)/abstract.lef' \
	  > $(VIEWS_WORK)/abstract.tcl
	$(VIEWS_OPENROAD) $(VIEWS_WORK)/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	python3 flow/views_lef.py $(VIEWS_WORK)/abstract.lef --tech-lef $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  --out $(VIEWS)/adige_lmon.lef

	# Skew schedule
	# clock_report.tcl exits 1 when a figure is out of its limit, which the schedule records, and 2 when it
	# can't measure.
	for corner in SS FF; do \
	  CLOCK_DB=$(VIEWS_DB) CLOCK_CORNER=$$corner CLOCK_SPEF=$(VIEWS)/adige_lmon_$$corner.spef \
	    $(VIEWS_OPENROAD) flow/clock_report.tcl > $(VIEWS_WORK)/clock_$$corner.log 2>&1; \
	  status=$$?; [ $$status -le 1 ] || { tail -20 $(VIEWS_WORK)/clock_$$corner.log; exit 1; }; \
	done
	python3 flow/views_skew.py --ss $(VIEWS_WORK)/clock_SS.log --ff $(VIEWS_WORK)/clock_FF.log \
	  --out $(VIEWS)/adige_lmon_skew.txt
	ls -l $(VIEWS)

views-check:
	python3 tests/views/check_views.py --views $(VIEWS) --def $(FLOW_FINAL_RESULTS)/6_final.def --out $(VIEWS_CHECK)
