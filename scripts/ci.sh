#!/usr/bin/env bash
# The test command: function checks of release 1.1 with coverage and of release 1.0, the
# four-state check, the FIFO read side's equivalence check, the hand-off's post-layout SDC
# writer, the flow through placement with its floorplan check, and the early sign-off on the
# placed design.
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/icecap_crx.toml
config_1_1=signoff/icecap_crx_1_1.toml
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    echo "=== $name: FAILED"
  fi
}

expect_failure() {
  ! "$@"
}

# release 1.1, on the patched copy of rtl/
step "release 1.1 RTL" make eco-rtl
step "release 1.1 sign-off lock, design, bench, coverage, mutants" signoff run "$config_1_1" --only lock,design,bench,coverage,mutants

# release 1.0
step "release 1.0 sign-off lock, design, bench" signoff run "$config" --only lock,design,bench

# The four-state check runs on release 1.1's copy, which holds every file of rtl/ and
# differs only in the soft quantizer's sign.
rtl_1_1=build/eco/src/rtl
step "four-state check" env RTL_DIR="$rtl_1_1" bash scripts/four_state_check.sh
step "four-state check fails with rst_smp_n held" expect_failure env RTL_DIR="$rtl_1_1" bash scripts/four_state_check.sh +drop_reset=smp

step "FIFO read side equal to its form before the soft_ready change" bash scripts/fifo_read_equiv.sh
step "FIFO read side check fails on a changed stall enable" expect_failure bash scripts/fifo_read_equiv.sh bad
# The hand-off set's post-layout SDC writer, on both modes' constraints and on its bad input
mkdir -p build/ci
step "post-layout SDC of the func mode" python3 scripts/handoff/post_layout_sdc.py constraints/func.sdc build/ci/func.sdc "func"
step "post-layout SDC of the scan mode" python3 scripts/handoff/post_layout_sdc.py constraints/scan.sdc build/ci/scan.sdc "scan"
step "post-layout SDC writer fails without the flow's condition" expect_failure python3 scripts/handoff/post_layout_sdc.py tests/cases/sdc_without_clock_condition.sdc build/ci/bad.sdc "bad"
step "flow through placement with floorplan checks" make ci-place
step "early sign-off on the placed design" signoff run "$config" --early build/flow/4_place.odb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
