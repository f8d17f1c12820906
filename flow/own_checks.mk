# Own checks of the final layout, beside sign-off

OWN_CHECK_TARGETS = own-checks own-checks-bad own-antenna-strict own-antenna-strict-bad \
                    own-scan-shift own-hold-share own-clock-tree own-utilization \
                    own-scan-shift-bad own-hold-share-bad own-clock-tree-bad own-utilization-bad \
                    own-outside-distances

ifeq ($(OWN_CHECKS_INNER),)

.PHONY: $(OWN_CHECK_TARGETS)
$(OWN_CHECK_TARGETS):
	@$(MAKE) --no-print-directory -f flow/own_checks.mk OWN_CHECKS_INNER=1 $@

else

include flow/config.mk

SHELL = /bin/bash

# Inputs, from the back-end build by default: the final database is the
# ECO's with renamed nets, and its parasitics come from the finishing stage.
FLOW_BUILD = $(FLOW_ROOT)/build/flow
BACKEND_BUILD ?= $(FLOW_BUILD)
FLOORPLAN_DB ?= $(FLOW_BUILD)/2_floorplan.odb
PLACED_DB ?= $(FLOW_BUILD)/4_place.odb
ECO_DB ?= $(BACKEND_BUILD)/final.odb
ECO_SPEF ?= $(BACKEND_BUILD)/final.spef
FINAL_NETLIST ?= $(BACKEND_BUILD)/final.v
OWN_BUILD = $(FLOW_ROOT)/build/own_checks
BAD_BUILD = $(OWN_BUILD)/bad
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

# Limits
HOLD_SHARE_LIMIT = 8
OUTLINE_ASPECT = 1.6

.PHONY: $(OWN_CHECK_TARGETS)

own-checks: own-scan-shift own-hold-share own-clock-tree own-utilization

own-checks-bad: own-scan-shift-bad own-hold-share-bad own-clock-tree-bad own-utilization-bad

# Checks
define run_check
@mkdir -p $(OWN_BUILD)
$(1) 2>&1 | tee $(OWN_BUILD)/$(2).log; test $${PIPESTATUS[0]} -eq 0
endef

own-scan-shift:
	$(call run_check,SCAN_DB=$(ECO_DB) SCAN_NETLIST=$(FINAL_NETLIST) SCAN_BUILD=$(OWN_BUILD)/scan \
	  sh scripts/scan_shift.sh,scan_shift)

own-hold-share:
	$(call run_check,FINAL_DB=$(ECO_DB) HOLD_SHARE_LIMIT=$(HOLD_SHARE_LIMIT) \
	  $(OPENROAD) scripts/hold_share.tcl,hold_share)

own-clock-tree:
	$(call run_check,CLOCK_DB=$(ECO_DB) CLOCK_SPEF=$(ECO_SPEF) CLOCK_LOG_DIR=$(OWN_BUILD)/clock \
	  $(OPENROAD) scripts/clock_tree_report.tcl,clock_tree)

own-utilization:
	$(call run_check,FLOORPLAN_DB=$(FLOORPLAN_DB) PLACED_DB=$(PLACED_DB) FINAL_DB=$(ECO_DB) OUTLINE_ASPECT=$(OUTLINE_ASPECT) \
	  $(OPENROAD) scripts/utilization.tcl,utilization)

# Strict antenna deck on the final GDS, about half an hour, so it stays out
# of own-checks
FINAL_GDS ?= $(BACKEND_BUILD)/final.gds

own-antenna-strict:
	$(call run_check,ANTENNA_GDS=$(FINAL_GDS) ANTENNA_BUILD=$(OWN_BUILD)/antenna_strict \
	  bash scripts/antenna_strict.sh,antenna_strict)

# Distances from the die edges to the pins, wires, grid, rows and macros.
# It is a report with no limits, so it stays out of own-checks and fails
# only when the database cannot be measured.
own-outside-distances:
	$(call run_check,OUTSIDE_DB=$(ECO_DB) $(OPENROAD) scripts/outside_distances.tcl,outside_distances)

# A check on a bad input must fail, and for the expected reason. The
# arguments are the command, the log name, a pattern of the expected
# failure and the bad input's description.
define expect_failure
@mkdir -p $(BAD_BUILD)
@if $(1) > $(BAD_BUILD)/$(2).log 2>&1; then \
  cat $(BAD_BUILD)/$(2).log; echo "$(2) passed $(4)"; exit 1; \
elif grep -E '$(3)' $(BAD_BUILD)/$(2).log; then \
  echo "$(2) failed on $(4), as it must"; \
else \
  cat $(BAD_BUILD)/$(2).log; echo "$(2) failed on $(4) for another reason"; exit 1; \
fi
endef

# Two flops swap their scan inputs in a copy of the netlist, which breaks
# one or two chains. Any failure that is not a chain's is another reason.
own-scan-shift-bad:
	@mkdir -p $(BAD_BUILD)
	awk 'BEGIN { count = 0 } \
	     FNR == NR { \
	       if (count < 2 && match($$0, /\.SCD\([^)]*\)/)) { line[count] = FNR; pin[count] = substr($$0, RSTART, RLENGTH); count++ } \
	       next } \
	     FNR == line[0] || FNR == line[1] { \
	       match($$0, /\.SCD\([^)]*\)/); \
	       $$0 = substr($$0, 1, RSTART - 1) pin[FNR == line[0] ? 1 : 0] substr($$0, RSTART + RLENGTH) } \
	     { print }' $(FINAL_NETLIST) $(FINAL_NETLIST) > $(BAD_BUILD)/swapped.v
	diff $(FINAL_NETLIST) $(BAD_BUILD)/swapped.v || true
	$(call expect_failure,SCAN_DB=$(ECO_DB) SCAN_NETLIST=$(BAD_BUILD)/swapped.v SCAN_BUILD=$(BAD_BUILD)/scan \
	  sh scripts/scan_shift.sh,scan_shift,^FAIL chain[0-9]+:,two swapped scan inputs)
	@if grep '^FAIL' $(BAD_BUILD)/scan_shift.log | grep -v '^FAIL chain'; then \
	  echo "scan_shift failed on more than the chains"; exit 1; \
	fi

own-hold-share-bad:
	$(call expect_failure,FINAL_DB=$(ECO_DB) HOLD_SHARE_LIMIT=0.1 \
	  $(OPENROAD) scripts/hold_share.tcl,hold_share,^FAIL func/slow:,a limit of 0.1%)

# One clk_smp leaf buffer becomes a delay cell in a copy of the database.
# The nets stay as they were, so the SPEF still fits.
define weak_leaf_tcl
read_db $(ECO_DB)
set block [ord::get_db_block]
set names {}
foreach inst [$$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_smp_* [$$inst getName]]} {
    lappend names [$$inst getName]
  }
}
set leaf [$$block findInst [lindex [lsort $$names] 0]]
if {![$$leaf swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]]} {
  error "[$$leaf getName] refused the delay cell"
}
puts "[$$leaf getName] is now a sg13g2_dlygate4sd3_1"
write_db $(BAD_BUILD)/weak_leaf.odb
endef

$(BAD_BUILD):
	mkdir -p $@

own-clock-tree-bad: | $(BAD_BUILD)
	$(file > $(BAD_BUILD)/weak_leaf.tcl,$(weak_leaf_tcl))
	$(OPENROAD) $(BAD_BUILD)/weak_leaf.tcl 2>&1 | tee $(BAD_BUILD)/weak_leaf.log; test $${PIPESTATUS[0]} -eq 0
	$(call expect_failure,CLOCK_DB=$(BAD_BUILD)/weak_leaf.odb CLOCK_SPEF=$(ECO_SPEF) CLOCK_LOG_DIR=$(BAD_BUILD)/clock \
	  $(OPENROAD) scripts/clock_tree_report.tcl,clock_tree,^FAIL func/clk_smp/slow/skew:,a slow clk_smp leaf)
	$(call expect_failure,CLOCK_DB=$(ECO_DB) CLOCK_SPEF=$(ECO_SPEF) CLOCK_LOG_DIR=$(BAD_BUILD)/clock_means \
	  CLOCK_MODES=scan CLOCK_MEANS_LIMIT=0.001 \
	  $(OPENROAD) scripts/clock_tree_report.tcl,clock_means,^FAIL scan/slow/tree_means:,a tree-means limit of 0.001 ns)

own-antenna-strict-bad:
	$(call expect_failure,ANTENNA_REPORT=tests/cases/antenna_strict_over.lyrdb \
	  bash scripts/antenna_strict.sh,antenna_strict,^FAIL ratio: 231.40,a written report with one net at 231.4)

own-utilization-bad:
	$(call expect_failure,FLOORPLAN_DB=$(FLOORPLAN_DB) PLACED_DB=$(PLACED_DB) FINAL_DB=$(ECO_DB) OUTLINE_ASPECT=1.0 \
	  $(OPENROAD) scripts/utilization.tcl,utilization,^FAIL (starting|placed|final)/die_aspect:,an aspect target of 1.0)

endif
