# Flow through detailed placement

FLOW_TARGETS = flow-synth flow-floorplan flow-pdn flow-place flow-report \
               flow-check flow-check-bad ci-place flow-clean

ifeq ($(FLOW_INNER),)

# The stages run in a make of their own, so that the flow's exported settings
# stay out of the including Makefile.
.PHONY: $(FLOW_TARGETS)
$(FLOW_TARGETS):
	@$(MAKE) --no-print-directory -f flow/flow.mk FLOW_INNER=1 $@

else

include flow/config.mk

SHELL = /bin/bash

FLOW_BUILD = $(FLOW_ROOT)/build/flow
ORFS_WORK = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
STAGE_LIBS = flow/common.tcl

export FLOW_BUILD

.PHONY: $(FLOW_TARGETS) FORCE
FORCE:

# Each stage is rebuilt when the hash of its inputs changes. The inputs are
# the files it reads, the settings it uses and the previous stage's hash. The .inputs file
# is rewritten only when that hash moves, so make's dates follow content. The
# hashed files are prerequisites, so that an earlier stage is brought up to
# date before its result is hashed.
define inputs_hash
$(FLOW_BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | cut -d' ' -f1; printf '%s\n' $(foreach v,$(3),'$(v)=$($(v))'); } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
SYNTH_SETTINGS = DESIGN_NAME VERILOG_FILES LIB_FILES ADDITIONAL_LIBS ABC_CLOCK_PERIOD_IN_PS \
                 ABC_AREA SYNTH_HIERARCHICAL SYNTH_HDL_FRONTEND SYNTH_REPEATABLE_BUILD
$(eval $(call inputs_hash,synth,$(VERILOG_FILES),$(SYNTH_SETTINGS)))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.inputs
	rm -rf $(ORFS_WORK)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  YOSYS_EXE=$$(command -v yosys) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt

flow-synth: $(FLOW_BUILD)/1_synth.v

# Floorplan
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN MACRO_HALO BANK_CHANNEL \
                     BANK_GAP FIFO_LIFT FIFO_EAST_CHANNEL PIN_LAYER_HOR PIN_LAYER_VER MIN_ROUTING_LAYER \
                     MAX_ROUTING_LAYER REMOVE_ABC_BUFFERS TIE_SEPARATION ADDITIONAL_LEFS
$(eval $(call inputs_hash,floorplan,$(FLOW_BUILD)/1_synth.v $(STAGE_LIBS) flow/floorplan.tcl \
  flow/scan_swap.tcl $(wildcard flow/pins/*.txt) $(FUNC_SDC),$(FLOORPLAN_SETTINGS)))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

flow-floorplan: $(FLOW_BUILD)/2_floorplan.odb

# Power grid
PDN_SETTINGS = RAIL_WIDTH M5_STRAP_WIDTH M5_STRAP_PITCH TM1_STRAP_WIDTH TM1_STRAP_PITCH SRAM_MACROS
$(eval $(call inputs_hash,pdn,$(FLOW_BUILD)/floorplan.inputs $(STAGE_LIBS) flow/pdn.tcl,$(PDN_SETTINGS)))

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/pdn.inputs $(FLOW_BUILD)/2_floorplan.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/pdn.log; test $${PIPESTATUS[0]} -eq 0

flow-pdn: $(FLOW_BUILD)/3_pdn.odb

# Placement
PLACE_SETTINGS = PLACE_DENSITY SETUP_MARGIN SCAN_ENABLE_BUDGET SCAN_CHAINS LOCKUP_CELL SCAN_OUT_GATE SYNC_FIRST_STAGE
$(eval $(call inputs_hash,place,$(FLOW_BUILD)/pdn.inputs $(STAGE_LIBS) flow/place.tcl flow/port_buffers.tcl \
  flow/scan_stitch.tcl $(FUNC_SDC),$(PLACE_SETTINGS)))

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/place.inputs $(FLOW_BUILD)/3_pdn.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/place.log; test $${PIPESTATUS[0]} -eq 0

flow-place: $(FLOW_BUILD)/4_place.odb

# Placed timing, one report a mode
$(FLOW_BUILD)/timing_%.txt: $(FLOW_BUILD)/4_place.odb flow/report.tcl $(STAGE_LIBS) $(FUNC_SDC) $(SCAN_SDC)
	MODE=$* $(OPENROAD) flow/report.tcl 2>&1 | tee $(FLOW_BUILD)/report_$*.log; test $${PIPESTATUS[0]} -eq 0

# Trial global route for the congestion figure
$(FLOW_BUILD)/congestion.txt: $(FLOW_BUILD)/4_place.odb flow/congestion.tcl
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(FLOW_BUILD)/congestion.log; test $${PIPESTATUS[0]} -eq 0
	sed -n '/Final congestion report/,/^\[INFO GRT-0018\]/p' $(FLOW_BUILD)/congestion.log > $@

flow-report: $(FLOW_BUILD)/timing_func.txt $(FLOW_BUILD)/timing_scan.txt $(FLOW_BUILD)/congestion.txt

# Floorplan and scan targets
CHECK_ENV = FLOORPLAN_DB=$(FLOW_BUILD)/2_floorplan.odb PLACED_DB=$(FLOW_BUILD)/4_place.odb
PIN_FILES = $(PIN_DIR)/south.txt $(PIN_DIR)/north.txt $(PIN_DIR)/east.txt

flow-check: $(FLOW_BUILD)/4_place.odb
	$(CHECK_ENV) PIN_FILES="$(PIN_FILES)" $(OPENROAD) scripts/check_floorplan.tcl

# The same check on a pin file with two ADC bits swapped must fail.
flow-check-bad: $(FLOW_BUILD)/4_place.odb
	@if $(CHECK_ENV) PIN_FILES="$(FLOW_ROOT)/tests/cases/south_pins_swapped.txt $(PIN_DIR)/north.txt \
	    $(PIN_DIR)/east.txt" $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_bad.log 2>&1; then \
	  echo "check_floorplan passed a swapped pin order"; exit 1; \
	elif grep '^FAIL pins/south/order' $(FLOW_BUILD)/check_bad.log; then \
	  echo "check_floorplan failed on the swapped pin order, as it must"; \
	else \
	  cat $(FLOW_BUILD)/check_bad.log; echo "check_floorplan failed for another reason"; exit 1; \
	fi

# CI from a clean checkout to the placed database, with every check
ci-place: flow-report flow-check flow-check-bad

flow-clean:
	rm -rf $(FLOW_BUILD)

endif
