# Physical flow from the placed database: clock trees, routing, ECO, final views

BACKEND_TARGETS = flow-cts flow-route flow-eco flow-final flow-views

ifeq ($(BACKEND_INNER),)

.PHONY: $(BACKEND_TARGETS)
$(BACKEND_TARGETS):
	@$(MAKE) --no-print-directory -f flow/backend.mk BACKEND_INNER=1 $@

else

include flow/config.mk

SHELL = /bin/bash

# Stages read the placed database of flow.mk and write beside it. Both can
# be moved, for example to work on a copy of the placed database.
FLOW_BUILD = $(FLOW_ROOT)/build/flow
BACKEND_BUILD ?= $(FLOW_BUILD)
PLACED_DB ?= $(FLOW_BUILD)/4_place.odb
VIEWS = $(FLOW_ROOT)/build/views
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
STAGE_LIBS = flow/common.tcl

# Clock trees
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 200
export HOLD_MARGIN = 0.05
# Functional setup slack that the scan-mode input chains leave
export PORT_DELAY_MARGIN = 0.3

# Routing
# The router alone may use more threads than the other tools.
export ROUTE_THREADS = 10
export GRT_ADJUST_METAL2 = 0.5
export GRT_ADJUST_METAL3 = 0.4
export GRT_ADJUST_UPPER = 0.15
export ALLOW_CONGESTION = 1
export ANTENNA_ITERATIONS = 3
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# Setup margin of the repair at global route, whose estimates read within
# 0.1 ns of the extraction on the routed database of run signoff-clean
export GRT_SETUP_MARGIN = 0.1
# Slew and load margin (percent) of every electrical repair after the tree
export ELECTRICAL_MARGIN = 20

# ECO
export SCAN_TREE_TOLERANCE = 0.06
# route delay of a new scan pad over its placement estimate, slow corner (ns)
export SCAN_PAD_ROUTE_BIAS = 0.02
export PORT_DELAY_ECO_MARGIN = 0.1
# Hold margin of the scan round's input chains. The round times the scan
# clock's nets that its tree balancing changed without their routed wire:
# on the scan round of run trial-grt-repair, run again, the clk_smp tree's
# scan pad with the wire from scan_clk's port buffer read 0.051 ns in the
# round's view and 0.189 ns once routed and extracted (fast corner), and
# the scan_in chains, built to +0.05 ns, ended at -0.077 ns (-0.080 ns in
# the trial itself). A scan_in port has no functional path to pay for more
# delay, and every other port's chain stays within its functional headroom.
export PORT_HOLD_ECO_MARGIN = 0.2
# Setup reserve of the input paths in the func rounds, which the scan round's
# input chains then use. With 0.5, soft_ready kept a scan-mode hold miss of
# -0.060 ns (run signoff-w6-eco3); the clock stage asks 1.77 ns of delay for
# it and leaves 1.12 ns of functional headroom.
export PORT_SETUP_RESERVE = 1.0
# Setup margin of the ECO rounds: inside a round, new and resized nets are
# timed without their wires (EST-0027). In run signoff-w6-eco3 the last round
# reported -0.001 ns after repair, and the extraction of its result -0.120 ns.
export ECO_SETUP_MARGIN = 0.15
# Clock-pin slew at the slow corner over which a register gets a clock
# buffer of its own: sign-off allows 150 ps at the typical corner, and the
# worst clock pin of run signoff-clean read 180.9 ps slow and 150.13 ps
# typical.
export CLOCK_PIN_SLEW = 0.170

export FLOW_BUILD BACKEND_BUILD PLACED_DB VIEWS

.PHONY: $(BACKEND_TARGETS) FORCE
FORCE:

# Each stage is rebuilt when the hash of its inputs changes, as in flow.mk.
# A stage's hash takes in the previous stage's, which must therefore be
# brought up to date first; a file that is missing stops the hash.
define inputs_hash
$(BACKEND_BUILD)/$(1).inputs: $(filter %.inputs,$(2)) FORCE
	@mkdir -p $$(@D)
	@set -o pipefail; { sha256sum $(2) | cut -d' ' -f1 && printf '%s\n' $(foreach v,$(3),'$(v)=$($(v))'); } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define run_stage
$(OPENROAD) $(1) 2>&1 | tee $(BACKEND_BUILD)/$(2).log; test $${PIPESTATUS[0]} -eq 0
endef

# Clock trees
CTS_SETTINGS = PLACED_DB CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE HOLD_MARGIN \
               SETUP_MARGIN SCAN_ENABLE_BUDGET PORT_DELAY_MARGIN
$(eval $(call inputs_hash,cts,$(PLACED_DB) $(STAGE_LIBS) flow/clock_tree.tcl flow/port_delay.tcl flow/cts.tcl \
  flow/cts_scan.tcl $(FUNC_SDC) $(SCAN_SDC),$(CTS_SETTINGS)))

$(BACKEND_BUILD)/5_cts.odb: $(BACKEND_BUILD)/cts.inputs
	$(call run_stage,flow/cts.tcl,cts)
	$(call run_stage,flow/cts_scan.tcl,cts_scan)

flow-cts: $(BACKEND_BUILD)/5_cts.odb

# Routing
ROUTE_SETTINGS = ROUTE_THREADS GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER ALLOW_CONGESTION \
                 ANTENNA_ITERATIONS FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_SETUP_MARGIN ELECTRICAL_MARGIN
$(eval $(call inputs_hash,route,$(BACKEND_BUILD)/cts.inputs $(STAGE_LIBS) flow/sram_blockages.tcl flow/route.tcl,$(ROUTE_SETTINGS)))

$(BACKEND_BUILD)/6_route.odb: $(BACKEND_BUILD)/route.inputs $(BACKEND_BUILD)/5_cts.odb
	$(call run_stage,flow/route.tcl,route)

flow-route: $(BACKEND_BUILD)/6_route.odb

# ECO, one session a round: func, scan, and func again, since each round
# sees only its own mode's constraints and the scan round's repairs can cost
# functional setup
ECO_SETTINGS = ALLOW_CONGESTION ANTENNA_ITERATIONS ELECTRICAL_MARGIN PORT_DELAY_ECO_MARGIN PORT_HOLD_ECO_MARGIN PORT_SETUP_RESERVE SCAN_TREE_TOLERANCE SCAN_PAD_ROUTE_BIAS HOLD_MARGIN ECO_SETUP_MARGIN CLOCK_PIN_SLEW ROUTE_THREADS FILL_CELLS CTS_BUF_DISTANCE
$(eval $(call inputs_hash,eco,$(BACKEND_BUILD)/route.inputs $(STAGE_LIBS) flow/clock_tree.tcl \
  flow/sram_blockages.tcl flow/port_delay.tcl flow/parasitics.tcl flow/extract.tcl flow/eco.tcl $(FUNC_SDC) $(SCAN_SDC),$(ECO_SETTINGS)))

$(BACKEND_BUILD)/7_eco.odb: $(BACKEND_BUILD)/eco.inputs $(BACKEND_BUILD)/6_route.odb
	export EXTRACT_INPUT=$(BACKEND_BUILD)/6_route.odb EXTRACT_OUTPUT=$(BACKEND_BUILD)/6_route.spef; \
	  $(call run_stage,flow/extract.tcl,extract_route)
	export ECO_MODE=func ECO_NAME=func ECO_INPUT=$(BACKEND_BUILD)/6_route.odb ECO_SPEF=$(BACKEND_BUILD)/6_route.spef \
	  ECO_DRC_INPUT=$(BACKEND_BUILD)/route_drc.rpt ECO_OUTPUT=$(BACKEND_BUILD)/7_eco_func.odb; \
	  $(call run_stage,flow/eco.tcl,eco_func)
	export EXTRACT_INPUT=$(BACKEND_BUILD)/7_eco_func.odb EXTRACT_OUTPUT=$(BACKEND_BUILD)/7_eco_func.spef; \
	  $(call run_stage,flow/extract.tcl,extract_eco_func)
	export ECO_MODE=scan ECO_NAME=scan ECO_INPUT=$(BACKEND_BUILD)/7_eco_func.odb ECO_SPEF=$(BACKEND_BUILD)/7_eco_func.spef \
	  ECO_DRC_INPUT=$(BACKEND_BUILD)/eco_func_drc.rpt ECO_OUTPUT=$(BACKEND_BUILD)/7_eco_scan.odb; \
	  $(call run_stage,flow/eco.tcl,eco_scan)
	export EXTRACT_INPUT=$(BACKEND_BUILD)/7_eco_scan.odb EXTRACT_OUTPUT=$(BACKEND_BUILD)/7_eco_scan.spef; \
	  $(call run_stage,flow/extract.tcl,extract_eco_scan)
	export ECO_MODE=func ECO_NAME=func2 ECO_INPUT=$(BACKEND_BUILD)/7_eco_scan.odb ECO_SPEF=$(BACKEND_BUILD)/7_eco_scan.spef \
	  ECO_DRC_INPUT=$(BACKEND_BUILD)/eco_scan_drc.rpt ECO_OUTPUT=$@ ECO_SIZING_ONLY=1; \
	  $(call run_stage,flow/eco.tcl,eco_func2)

flow-eco: $(BACKEND_BUILD)/7_eco.odb

# Final database, netlist and GDS
$(eval $(call inputs_hash,final,$(BACKEND_BUILD)/eco.inputs flow/finish.tcl flow/parasitics.tcl flow/stream.py,))

$(BACKEND_BUILD)/final.gds: $(BACKEND_BUILD)/final.inputs $(BACKEND_BUILD)/7_eco.odb
	$(call run_stage,flow/finish.tcl,finish)
	cd $(BACKEND_BUILD) && klayout -zz -r $(FLOW_ROOT)/flow/stream.py \
	  -rd def_file=final.def -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	  -rd gds="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)" \
	  -rd out=final.gds 2>&1 | tee stream.log; test $${PIPESTATUS[0]} -eq 0

flow-final: $(BACKEND_BUILD)/final.gds

# Hand-off views
# Each Liberty view is written in a session of its own, so that only its
# corner is loaded.
VIEW_CORNERS = slow typ fast

$(VIEWS)/icecap_crx.lib.stamp: $(BACKEND_BUILD)/final.gds flow/views.tcl $(FUNC_SDC)
	mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(BACKEND_BUILD)/views_$$corner.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	cp $(BACKEND_BUILD)/final.gds $(BACKEND_BUILD)/final.v $(VIEWS)/
	cp $(FUNC_SDC) $(VIEWS)/icecap_crx_func.sdc
	cp $(SCAN_SDC) $(VIEWS)/icecap_crx_scan.sdc
	touch $@

flow-views: $(VIEWS)/icecap_crx.lib.stamp

endif
