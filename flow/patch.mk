# Release 1.1: functional ECO on release 1.0's routed database

PATCH_TARGETS = eco-synth eco-cone eco-patch eco-final eco-views eco-clean

ifeq ($(PATCH_INNER),)

.PHONY: $(PATCH_TARGETS)
$(PATCH_TARGETS):
	@$(MAKE) --no-print-directory -f flow/patch.mk PATCH_INNER=1 $@

else

include flow/config.mk

SHELL = /bin/bash

FLOW_BUILD = $(FLOW_ROOT)/build/flow
ECO_BUILD = $(FLOW_ROOT)/build/eco
ECO_SOURCE = $(ECO_BUILD)/src
ECO_VIEWS = $(ECO_BUILD)/views
ORFS_WORK = $(ECO_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
STAGE_LIBS = flow/common.tcl

# The base is release 1.0's final database, which flow/backend.mk builds.
BASE_DB ?= $(FLOW_BUILD)/final.odb

# Changed registers
# The sign change sits between the derotator's real-part registers and its
# decision registers, so only the decision registers' data pins get new
# cones. Negation keeps a nibble's lowest bit, but each lane's shift and
# rounding logic is shared by its four bits: with bit 0 left on its old
# cone, a trial sweep on release 1.0's clock-stage database removed 44 old
# cells against 811 added. All 32 bits therefore take the new cones.
# Sign-off's equivalence check against the 1.1 synthesis shows whether the
# list misses a register.
export ECO_REGISTERS = $(foreach bit,$(shell seq 0 31),u_derotator.dec_data[$(bit)])
export ECO_REGISTER_PINS = D

# Settings shared with the back end
export ROUTE_THREADS = 10
export ALLOW_CONGESTION = 1
export ANTENNA_ITERATIONS = 3
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

export FLOW_BUILD ECO_BUILD

.PHONY: $(PATCH_TARGETS) FORCE
FORCE:

# Each stage is rebuilt when the hash of its inputs changes, as in flow.mk.
define inputs_hash
$(ECO_BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@set -o pipefail; { sha256sum $(2) | cut -d' ' -f1 && printf '%s\n' $(foreach v,$(3),'$(v)=$($(v))'); } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define run_stage
$(OPENROAD) $(1) 2>&1 | tee $(ECO_BUILD)/$(2).log; test $${PIPESTATUS[0]} -eq 0
endef

# Synthesis of the 1.1 RTL, with the settings of release 1.0's synthesis
ECO_RTL = $(ECO_SOURCE)/rtl/icecap_crx_pkg.sv \
          $(filter-out %/icecap_crx_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))
SYNTH_SETTINGS = DESIGN_NAME LIB_FILES ADDITIONAL_LIBS ABC_CLOCK_PERIOD_IN_PS \
                 ABC_AREA SYNTH_HIERARCHICAL SYNTH_HDL_FRONTEND SYNTH_REPEATABLE_BUILD
$(eval $(call inputs_hash,synth,$(ECO_RTL),$(SYNTH_SETTINGS)))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/synth.inputs
	rm -rf $(ORFS_WORK)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_RTL="$(ECO_RTL)" \
	  YOSYS_EXE=$$(command -v yosys) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(ECO_BUILD)/1_synth_stat.txt

eco-synth: $(ECO_BUILD)/1_synth.v

# Cones of the changed registers
CONE_NETLIST ?= $(ECO_BUILD)/1_synth.v
CONE_FILE ?= $(ECO_BUILD)/cone.tcl
export CONE_NETLIST CONE_FILE
$(eval $(call inputs_hash,cone,$(ECO_BUILD)/synth.inputs $(STAGE_LIBS) flow/eco_cone.tcl,ECO_REGISTERS ECO_REGISTER_PINS))

$(CONE_FILE): $(ECO_BUILD)/cone.inputs $(CONE_NETLIST)
	$(call run_stage,flow/eco_cone.tcl,cone)

eco-cone: $(CONE_FILE)

# Patch of the routed database
export PATCH_INPUT = $(BASE_DB)
export PATCH_LEAF_BUFFER = sg13g2_buf_2
# Setup margin of the cone repairs, on placement estimates and then on
# global routes; the flow's routing stage uses 0.1 ns on global routes.
export PATCH_SETUP_MARGIN = 0.2
PATCH_SETTINGS = BASE_DB PATCH_LEAF_BUFFER PATCH_SETUP_MARGIN ROUTE_THREADS ALLOW_CONGESTION ANTENNA_ITERATIONS FILL_CELLS
$(eval $(call inputs_hash,patch,$(ECO_BUILD)/cone.inputs $(BASE_DB) $(STAGE_LIBS) flow/sram_blockages.tcl \
  flow/eco_patch.tcl $(FUNC_SDC),$(PATCH_SETTINGS)))

$(ECO_BUILD)/7_patch.odb: $(ECO_BUILD)/patch.inputs $(CONE_FILE)
	export PATCH_OUTPUT=$@; $(call run_stage,flow/eco_patch.tcl,patch)

# Sizing round on the extraction of the routed patch
# Setup margin of the round: it times its resized cells on the extraction
# of their old wires, which legalization and routing then change a little.
export ROUND_SETUP_MARGIN = 0.1
ROUND_SETTINGS = ROUND_SETUP_MARGIN ROUTE_THREADS ALLOW_CONGESTION
$(eval $(call inputs_hash,round,$(ECO_BUILD)/patch.inputs $(STAGE_LIBS) flow/parasitics.tcl flow/eco_extract.tcl \
  flow/eco_round.tcl,$(ROUND_SETTINGS)))

$(ECO_BUILD)/7_round.odb: $(ECO_BUILD)/round.inputs $(ECO_BUILD)/7_patch.odb
	export ROUND_INPUT=$(ECO_BUILD)/7_patch.odb ROUND_SPEF=$(ECO_BUILD)/patch.spef; \
	  $(call run_stage,flow/eco_extract.tcl,extract)
	export ROUND_INPUT=$(ECO_BUILD)/7_patch.odb ROUND_SPEF=$(ECO_BUILD)/patch.spef ROUND_OUTPUT=$@ \
	  PATCH_RECORD=$(ECO_BUILD)/patch_cells.txt; $(call run_stage,flow/eco_round.tcl,round)

$(eval $(call inputs_hash,antenna,$(ECO_BUILD)/round.inputs flow/eco_antenna.tcl,))

$(ECO_BUILD)/7_eco.odb: $(ECO_BUILD)/antenna.inputs $(ECO_BUILD)/7_round.odb
	export ANTENNA_INPUT=$(ECO_BUILD)/7_round.odb ANTENNA_OUTPUT=$@; $(call run_stage,flow/eco_antenna.tcl,antenna)

eco-patch: $(ECO_BUILD)/7_eco.odb

# Final database, netlist, parasitics and GDS, by release 1.0's finishing
# stage and streaming
$(eval $(call inputs_hash,final,$(ECO_BUILD)/antenna.inputs flow/finish.tcl flow/parasitics.tcl flow/stream.py,))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.inputs $(ECO_BUILD)/7_eco.odb
	export BACKEND_BUILD=$(ECO_BUILD); $(call run_stage,flow/finish.tcl,finish)
	cd $(ECO_BUILD) && klayout -zz -r $(FLOW_ROOT)/flow/stream.py \
	  -rd def_file=final.def -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	  -rd gds="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)" \
	  -rd out=final.gds 2>&1 | tee stream.log; test $${PIPESTATUS[0]} -eq 0

eco-final: $(ECO_BUILD)/final.gds

# Hand-off views, one session a corner
VIEW_CORNERS = slow typ fast

$(ECO_VIEWS)/icecap_crx.lib.stamp: $(ECO_BUILD)/final.gds flow/views.tcl $(FUNC_SDC)
	mkdir -p $(ECO_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  BACKEND_BUILD=$(ECO_BUILD) VIEWS=$(ECO_VIEWS) VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 \
	    | tee $(ECO_BUILD)/views_$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	cp $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v $(ECO_VIEWS)/
	cp $(FUNC_SDC) $(ECO_VIEWS)/icecap_crx_func.sdc
	cp $(SCAN_SDC) $(ECO_VIEWS)/icecap_crx_scan.sdc
	touch $@

eco-views: $(ECO_VIEWS)/icecap_crx.lib.stamp

eco-clean:
	rm -rf $(ECO_BUILD)

endif
