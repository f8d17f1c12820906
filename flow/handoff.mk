# Hand-off set of the block for chip integration, in build/handoff/

HANDOFF_TARGETS = handoff handoff-chains-bad handoff-sdc-bad handoff-liberty-revision

ifeq ($(HANDOFF_INNER),)

# The set of release 1.2 is built from the ECO's final database and views,
# with SDCs that propagate every clock. Release 1.1's set (handoff-1.1) is
# built from the same database with the constraints copied as they stand,
# and release 1.0's (handoff-1.0) from the flow's, likewise; each brings its
# database up to date first. Given a build of another place (BACKEND_BUILD or VIEWS on the
# command line), or with HANDOFF_NO_BUILD=1, the set is made from what is
# there and no flow stage runs.
HANDOFF_NO_BUILD ?= $(if $(filter command line,$(origin BACKEND_BUILD) $(origin VIEWS)),1)
RELEASE_1_1_BUILD = BACKEND_BUILD=$(CURDIR)/build/eco VIEWS=$(CURDIR)/build/eco/views

.PHONY: $(HANDOFF_TARGETS) handoff-1.1 handoff-1.0 handoff-chains-bad-1.0
ifeq ($(HANDOFF_NO_BUILD),)
handoff handoff-chains-bad handoff-sdc-bad handoff-liberty-revision handoff-1.1: eco-final eco-views
handoff-1.0 handoff-chains-bad-1.0: flow-final flow-views
endif
$(HANDOFF_TARGETS):
	@$(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_INNER=1 \
	  $(if $(filter command line,$(origin BACKEND_BUILD) $(origin VIEWS)),,$(RELEASE_1_1_BUILD)) $@

handoff-1.1:
	@$(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_INNER=1 HANDOFF_SDC_FORM=verbatim \
	  $(if $(filter command line,$(origin BACKEND_BUILD) $(origin VIEWS)),,$(RELEASE_1_1_BUILD)) handoff

handoff-1.0 handoff-chains-bad-1.0:
	@$(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_INNER=1 HANDOFF_SDC_FORM=verbatim $(@:-1.0=)

else

include flow/config.mk

SHELL = /bin/bash
.NOTPARALLEL:

# Inputs, from the back-end build by default, and the output folder
FLOW_BUILD = $(FLOW_ROOT)/build/flow
BACKEND_BUILD ?= $(FLOW_BUILD)
VIEWS ?= $(FLOW_ROOT)/build/views
HANDOFF_DB ?= $(BACKEND_BUILD)/final.odb
FINAL_DEF ?= $(BACKEND_BUILD)/final.def
FINAL_NETLIST ?= $(BACKEND_BUILD)/final.v
FINAL_SPEF ?= $(BACKEND_BUILD)/final.spef
FINAL_GDS ?= $(BACKEND_BUILD)/final.gds
HANDOFF ?= $(FLOW_ROOT)/build/handoff
HANDOFF_BAD ?= $(FLOW_ROOT)/build/handoff_bad
LOGS = $(HANDOFF)/logs
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
PYTHON_KLAYOUT ?= $(PYTHON_EXE)
HOLD_SHARE_LIMIT = 8
SCRIPTS = scripts/handoff

# Commit of the tree, with -dirty if a tracked file differs from it
COMMIT := $(shell git rev-parse HEAD)$(shell test -z "$$(git status --porcelain --untracked-files=no)" || echo -dirty)

.PHONY: $(HANDOFF_TARGETS) FORCE
.DELETE_ON_ERROR:
FORCE:

# A step's log is written beside its target as .new and takes the log's
# name only when the step passes.
define run_step
@mkdir -p $(LOGS)
set -o pipefail; $(1) 2>&1 | tee $(LOGS)/$(2).log.new
mv $(LOGS)/$(2).log.new $(LOGS)/$(2).log
endef

ITEMS = icecap_crx.gds icecap_crx.lef icecap_crx_lef.txt \
        icecap_crx_slow.lib icecap_crx_typ.lib icecap_crx_fast.lib icecap_crx_lib_ports.txt \
        icecap_crx.v icecap_crx_scan_chains.txt \
        icecap_crx_func.sdc icecap_crx_scan.sdc \
        icecap_crx.spef icecap_crx_max.spef icecap_crx_min.spef \
        pins/south.txt pins/north.txt pins/east.txt \
        icecap_crx_hold_share.log icecap_crx_hold.txt

handoff: $(HANDOFF)/MANIFEST.txt

# 1. GDS
$(HANDOFF)/icecap_crx.gds: $(FINAL_GDS) $(FINAL_DEF) $(SCRIPTS)/gds_check.py
	$(call run_step,$(PYTHON_KLAYOUT) $(SCRIPTS)/gds_check.py $(FINAL_GDS) $(FINAL_DEF) $(DESIGN_NAME) $(SRAM_MACROS),gds_check)
	cp $(FINAL_GDS) $@

# 7. Pin order, and the ports' drivers for the Liberty check
$(LOGS)/pin_order.log: $(HANDOFF_DB) $(wildcard $(PIN_DIR)/*.txt) $(SCRIPTS)/pin_order.tcl
	rm -rf $(HANDOFF)/pins
	$(call run_step,HANDOFF_DB=$(HANDOFF_DB) PIN_DIR=$(PIN_DIR) PIN_OUT=$(HANDOFF)/pins PORT_FILE=$(LOGS)/ports.txt \
	  $(OPENROAD) $(SCRIPTS)/pin_order.tcl,pin_order)

# 2. LEF abstract, checked against the database's pins and die
$(HANDOFF)/icecap_crx.lef: $(VIEWS)/icecap_crx.lef $(FINAL_DEF) $(LOGS)/pin_order.log $(SCRIPTS)/lef_check.py
	$(call run_step,python3 $(SCRIPTS)/lef_check.py --lef $(VIEWS)/icecap_crx.lef --def $(FINAL_DEF) \
	  --pins $(HANDOFF)/pins --report $(HANDOFF)/icecap_crx_lef.txt,lef_check)
	cp $(VIEWS)/icecap_crx.lef $@

# 6. SPEF, nominal with its maximum and minimum RC copies
$(HANDOFF)/icecap_crx_max.spef: $(FINAL_SPEF) $(SCRIPTS)/spef_corners.tcl flow/parasitics.tcl
	$(call run_step,FINAL_SPEF=$(FINAL_SPEF) HANDOFF_SPEF=$(HANDOFF)/icecap_crx.spef tclsh $(SCRIPTS)/spef_corners.tcl,spef_corners)

# Worst slacks of each mode at each corner, and the ports whose worst
# functional path at the fast corner passes an SRAM
$(LOGS)/timing_func.log: $(HANDOFF_DB) $(HANDOFF)/icecap_crx_max.spef $(FUNC_SDC) $(SCRIPTS)/timing.tcl
	$(call run_step,HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF)/icecap_crx.spef HANDOFF_MODE=func MODE_SDC=$(FUNC_SDC) \
	  SLACK_FILE=$(LOGS)/slack_func.txt SRAM_FILE=$(LOGS)/sram_func.txt $(OPENROAD) $(SCRIPTS)/timing.tcl,timing_func)

$(LOGS)/timing_scan.log: $(HANDOFF_DB) $(HANDOFF)/icecap_crx_max.spef $(SCAN_SDC) $(SCRIPTS)/timing.tcl
	$(call run_step,HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF)/icecap_crx.spef HANDOFF_MODE=scan MODE_SDC=$(SCAN_SDC) \
	  SLACK_FILE=$(LOGS)/slack_scan.txt SRAM_FILE= $(OPENROAD) $(SCRIPTS)/timing.tcl,timing_scan)

# 3. Liberty copies with their header, each port's arcs checked, and each
# copy read back
$(LOGS)/liberty.log: $(foreach c,slow typ fast,$(VIEWS)/icecap_crx_$(c).lib) $(FUNC_SDC) \
                     $(LOGS)/pin_order.log $(LOGS)/timing_func.log $(SCRIPTS)/liberty.py
	$(call run_step,python3 $(SCRIPTS)/liberty.py --views $(VIEWS) --out $(HANDOFF) --sdc $(FUNC_SDC) \
	  --ports $(LOGS)/ports.txt --sram-paths $(LOGS)/sram_func.txt --sram-dir $(SRAM_DIR) \
	  --macros $(SRAM_MACROS) --report $(HANDOFF)/icecap_crx_lib_ports.txt,liberty)
	$(call run_step,HANDOFF_LIBS="$(foreach c,slow typ fast,$(HANDOFF)/icecap_crx_$(c).lib)" \
	  $(OPENROAD) $(SCRIPTS)/read_libs.tcl,read_libs)

# 4. Scan netlist and chains
$(HANDOFF)/icecap_crx.v: $(FINAL_NETLIST)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/icecap_crx_scan_chains.txt: $(HANDOFF_DB) $(SCRIPTS)/scan_chains.tcl
	$(call run_step,HANDOFF_DB=$(HANDOFF_DB) CHAIN_FILE=$@ SCAN_CHAINS=$(SCAN_CHAINS) \
	  $(OPENROAD) $(SCRIPTS)/scan_chains.tcl,scan_chains)

# 5. SDC of each mode, headed by the commit. From release 1.2 each is a
# post-layout SDC: scripts/handoff/post_layout_sdc.py writes it with every
# clock propagated, and scripts/handoff/sdc_clock_check.sh times the worst
# hold path into a register at the fast corner in a session that reads only
# the hand-off set and the fast Liberty views, and compares its clock arrivals
# with the trees' on the final database. Releases 1.0 and 1.1 copied the
# constraints as they stand (HANDOFF_SDC_FORM=verbatim), which leave the
# clocks ideal outside the project's flow.
HANDOFF_SDC_FORM ?= post_layout
SDC_HEADER = commit $(COMMIT), constraints/$(notdir $<)
ifeq ($(HANDOFF_SDC_FORM),verbatim)
write_sdc = { echo "\# $(SDC_HEADER)"; cat $<; } > $@
SDC_CHECK_LOGS =
else ifeq ($(HANDOFF_SDC_FORM),post_layout)
write_sdc = python3 $(SCRIPTS)/post_layout_sdc.py $< $@ "$(SDC_HEADER), post-layout: every clock propagated"
SDC_CHECK_LOGS = $(LOGS)/sdc_clock_check_func.log $(LOGS)/sdc_clock_check_scan.log
else
$(error HANDOFF_SDC_FORM is $(HANDOFF_SDC_FORM), not post_layout or verbatim)
endif

# One rule a mode: % is func or scan, whose constraints are FUNC_SDC and
# SCAN_SDC.
$(HANDOFF)/icecap_crx_%.sdc: $(FLOW_ROOT)/constraints/%.sdc $(SCRIPTS)/post_layout_sdc.py FORCE
	@mkdir -p $(HANDOFF)
	$(write_sdc)

$(LOGS)/sdc_clock_check_%.log: $(HANDOFF)/icecap_crx_%.sdc $(HANDOFF)/icecap_crx.v $(HANDOFF)/icecap_crx_max.spef \
                               $(HANDOFF_DB) $(SCRIPTS)/sdc_clock_check.sh $(SCRIPTS)/sdc_clock_check.tcl
	$(call run_step,HANDOFF=$(HANDOFF) HANDOFF_DB=$(HANDOFF_DB) LOG_DIR=$(LOGS) \
	  $(SCRIPTS)/sdc_clock_check.sh $* $< $(FLOW_ROOT)/constraints/$*.sdc,sdc_clock_check_$*)

# Bad inputs: the writer on an SDC without the flow's condition, and the
# clock check on the scan constraints copied as they stand (release 1.1's
# form, ideal clocks); each must fail for its reason.
handoff-sdc-bad: $(HANDOFF)/icecap_crx.v $(HANDOFF)/icecap_crx_max.spef
	@mkdir -p $(HANDOFF_BAD)
	set -o pipefail; if python3 $(SCRIPTS)/post_layout_sdc.py tests/cases/sdc_without_clock_condition.sdc \
	    $(HANDOFF_BAD)/no_condition.sdc "bad input" 2>&1 | tee $(HANDOFF_BAD)/post_layout_sdc.log; then \
	  echo "FAIL handoff-sdc-bad: the writer accepted an SDC without the flow's condition"; exit 1; fi
	grep -q "occurs 0 times" $(HANDOFF_BAD)/post_layout_sdc.log || \
	  { echo "FAIL handoff-sdc-bad: the writer failed for another reason"; exit 1; }
	{ echo "# bad input: constraints/scan.sdc copied as it stands"; cat $(SCAN_SDC); } > $(HANDOFF_BAD)/scan_verbatim.sdc
	set -o pipefail; if HANDOFF=$(HANDOFF) HANDOFF_DB=$(HANDOFF_DB) LOG_DIR=$(HANDOFF_BAD) \
	    $(SCRIPTS)/sdc_clock_check.sh scan $(HANDOFF_BAD)/scan_verbatim.sdc $(SCAN_SDC) 2>&1 | tee $(HANDOFF_BAD)/sdc_clock_check.log; then \
	  echo "FAIL handoff-sdc-bad: the clock check passed ideal clocks"; exit 1; fi
	grep -q "leaves the clocks ideal" $(HANDOFF_BAD)/sdc_clock_check.log || \
	  { echo "FAIL handoff-sdc-bad: the clock check failed for another reason"; exit 1; }
	@echo "PASS handoff-sdc-bad: the writer and the clock check each failed on their bad input"

# 8. Hold cells' share, from scripts/hold_share.tcl, with each corner's worst
# hold slack
$(HANDOFF)/icecap_crx_hold_share.log: $(HANDOFF_DB) scripts/hold_share.tcl
	@mkdir -p $(HANDOFF)
	set -o pipefail; FINAL_DB=$(HANDOFF_DB) HOLD_SHARE_LIMIT=$(HOLD_SHARE_LIMIT) \
	  $(OPENROAD) scripts/hold_share.tcl 2>&1 | tee $@

$(HANDOFF)/icecap_crx_hold.txt: $(HANDOFF)/icecap_crx_hold_share.log $(LOGS)/timing_func.log $(LOGS)/timing_scan.log \
                                $(SCRIPTS)/hold_report.py
	python3 $(SCRIPTS)/hold_report.py $< $(LOGS)/slack_func.txt $(LOGS)/slack_scan.txt > $@
	cat $@

# The set timed with the flow platform's standard-cell Liberty and with the
# kit's libs.ref copy, both modes, slow and fast: a report without limits
handoff-liberty-revision: $(HANDOFF)/MANIFEST.txt $(SCRIPTS)/liberty_revision.sh $(SCRIPTS)/liberty_revision.tcl
	$(call run_step,HANDOFF=$(HANDOFF) $(SCRIPTS)/liberty_revision.sh $(LOGS)/liberty_revision.txt,liberty_revision)

# Manifest: each item with its size in bytes
$(HANDOFF)/MANIFEST.txt: $(HANDOFF)/icecap_crx.gds $(HANDOFF)/icecap_crx.lef $(LOGS)/liberty.log \
                         $(HANDOFF)/icecap_crx.v $(HANDOFF)/icecap_crx_scan_chains.txt \
                         $(HANDOFF)/icecap_crx_func.sdc $(HANDOFF)/icecap_crx_scan.sdc \
                         $(HANDOFF)/icecap_crx_max.spef $(LOGS)/pin_order.log $(HANDOFF)/icecap_crx_hold.txt \
                         $(SDC_CHECK_LOGS)
	{ echo "# Icecap-CRX hand-off set, commit $(COMMIT)"; \
	  echo "# from $(BACKEND_BUILD) and $(VIEWS)"; \
	  echo "# item bytes"; \
	  cd $(HANDOFF) && for item in $(ITEMS); do \
	    test -f $$item || { echo "FAIL manifest: $$item missing" >&2; exit 1; }; \
	    echo "$$item $$(stat -c %s $$item)"; \
	  done; } > $@.new
	mv $@.new $@
	cat $@

# The chain tracing on a copy of the database in which one scan flop's SCD
# pin is open must fail, on that chain.
handoff-chains-bad:
	@mkdir -p $(HANDOFF_BAD)
	set -o pipefail; HANDOFF_DB=$(HANDOFF_DB) BAD_DB=$(HANDOFF_BAD)/open_scd.odb \
	  $(OPENROAD) $(SCRIPTS)/open_scd.tcl 2>&1 | tee $(HANDOFF_BAD)/open_scd.log
	@if HANDOFF_DB=$(HANDOFF_BAD)/open_scd.odb CHAIN_FILE=$(HANDOFF_BAD)/scan_chains.txt SCAN_CHAINS=$(SCAN_CHAINS) \
	    $(OPENROAD) $(SCRIPTS)/scan_chains.tcl > $(HANDOFF_BAD)/scan_chains.log 2>&1; then \
	  cat $(HANDOFF_BAD)/scan_chains.log; echo "scan_chains passed an open SCD pin"; exit 1; \
	elif grep -E '^FAIL chain[0-9]+: ends after [0-9]+ flops, no scan input' $(HANDOFF_BAD)/scan_chains.log; then \
	  grep '^FAIL' $(HANDOFF_BAD)/scan_chains.log; echo "scan_chains failed on an open SCD pin, as it must"; \
	else \
	  cat $(HANDOFF_BAD)/scan_chains.log; echo "scan_chains failed on an open SCD pin for another reason"; exit 1; \
	fi

endif
