# Icecap-CRX build and sign-off
SHELL := /bin/bash
# Release 1.2 is the current one. Its layout and sign-off configuration are
# release 1.1's (release 1.0 with the ECO of eco/); it changes the hand-off
# SDCs only (flow/handoff.mk).
CONFIG := signoff/icecap_crx_1_1.toml
CONFIG_1_0 := signoff/icecap_crx.toml
COMMON_CONFIG := signoff/icecap_crx_common.toml
PYTHON ?= python3

.PHONY: all ci bench bench-1.0 mutants coverage cases four-state fifo-equiv early signoff signoff-1.0 power-sources clean

all: bench

# model cases (generated, committed)
cases:
	$(PYTHON) model/make_cases.py

# function checks of release 1.1, on the patched copy of the RTL
bench: eco-rtl
	signoff run $(CONFIG) --only lock,design,bench

mutants: eco-rtl
	signoff run $(CONFIG) --only lock,design,bench,mutants

coverage: eco-rtl
	signoff run $(CONFIG) --only lock,design,bench,coverage

# and of release 1.0
bench-1.0:
	signoff run $(CONFIG_1_0) --only lock,design,bench

four-state:
	bash scripts/four_state_check.sh

# the FIFO read side against its form before the soft_ready change, and on a bad copy
fifo-equiv:
	bash scripts/fifo_read_equiv.sh
	! bash scripts/fifo_read_equiv.sh bad

-include eco/eco.mk
-include flow/flow.mk
-include flow/backend.mk
-include flow/own_checks.mk
-include flow/handoff.mk
-include flow/patch.mk

# The back end starts from the placed database, which flow.mk builds in a
# make of its own, so each back-end target brings it up to date first.
flow-cts flow-route flow-eco flow-final flow-views: flow-place

# Release 1.1 starts from release 1.0's final database and the patched RTL.
eco-synth eco-cone eco-patch eco-final eco-views: eco-rtl
eco-patch eco-final eco-views: flow-final

# supply feed points of the sign-off configuration (generated section)
power-sources: flow-pdn
	PDN_DB=build/flow/3_pdn.odb SIGNOFF_CONFIG=$(COMMON_CONFIG) openroad -no_init -exit scripts/power_sources.tcl

# Full sign-off of releases 1.1 and 1.2: release 1.0's database, the ECO, the
# GDS and views, then the whole check and the project's own layout checks on the
# ECO's database, each of which must also fail on a bad input
RELEASE_1_1_BUILD = BACKEND_BUILD=$(CURDIR)/build/eco VIEWS=$(CURDIR)/build/eco/views

signoff: eco-final eco-views power-sources
	status=0; \
	signoff run $(CONFIG) || status=1; \
	$(MAKE) -k own-checks own-checks-bad $(RELEASE_1_1_BUILD) || status=1; \
	exit $$status

# Full sign-off of release 1.0, as it was released
signoff-1.0: flow-final flow-views power-sources
	status=0; \
	signoff run $(CONFIG_1_0) || status=1; \
	$(MAKE) -k own-checks own-checks-bad || status=1; \
	exit $$status

# the test command of CI
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/flow build/eco build/signoff build/tb
