#!/usr/bin/env bash
# The test command: function checks with coverage, the four-state check, the FIFO read
# side's equivalence check, the flow through placement with its floorplan check, and
# the early sign-off on the placed design.
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/icecap_crx.toml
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

step "sign-off lock, design, bench, coverage, mutants" signoff run "$config" --only lock,design,bench,coverage,mutants
step "four-state check" bash scripts/four_state_check.sh
step "four-state check fails with rst_smp_n held" expect_failure bash scripts/four_state_check.sh +drop_reset=smp
step "FIFO read side equal to its form before the soft_ready change" bash scripts/fifo_read_equiv.sh
step "FIFO read side check fails on a changed stall enable" expect_failure bash scripts/fifo_read_equiv.sh bad
step "flow through placement with floorplan checks" make ci-place
step "early sign-off on the placed design" signoff run "$config" --early build/flow/4_place.odb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
