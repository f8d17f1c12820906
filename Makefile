# Icecap-CRX build and sign-off
SHELL := /bin/bash
CONFIG := signoff/icecap_crx.toml
PYTHON ?= python3

.PHONY: all ci bench mutants coverage cases four-state fifo-equiv early signoff power-sources handoff clean

all: bench

# model cases (generated, committed)
cases:
	$(PYTHON) model/make_cases.py

# function checks
bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants

coverage:
	signoff run $(CONFIG) --only lock,design,bench,coverage

four-state:
	bash scripts/four_state_check.sh

# the FIFO read side against its form before the soft_ready change, and on a bad copy
fifo-equiv:
	bash scripts/fifo_read_equiv.sh
	! bash scripts/fifo_read_equiv.sh bad

-include flow/flow.mk
-include flow/backend.mk
-include flow/own_checks.mk
-include flow/handoff.mk

# The back end starts from the placed database, which flow.mk builds in a
# make of its own, so each back-end target brings it up to date first.
flow-cts flow-route flow-eco flow-final flow-views: flow-place

# supply feed points of the sign-off configuration (generated section)
power-sources: flow-pdn
	PDN_DB=build/flow/3_pdn.odb SIGNOFF_CONFIG=$(CONFIG) openroad -no_init -exit scripts/power_sources.tcl

# full sign-off: every stage to the GDS and views, then the whole check and
# the project's own layout checks, each of which must also fail on a bad input
signoff: flow-final flow-views power-sources
	status=0; \
	signoff run $(CONFIG) || status=1; \
	$(MAKE) -k own-checks own-checks-bad || status=1; \
	exit $$status

# the test command of CI
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/flow build/signoff build/tb
