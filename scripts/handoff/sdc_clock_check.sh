#!/bin/bash
# The hand-off SDC of a mode propagates the clocks: in a session that reads
# only the hand-off set and the fast Liberty views, the worst hold path into a
# register at the fast corner has propagated clocks at launch and capture,
# and its clock network delays equal the built trees' arrivals at the same
# pins in a session on the final database (scripts/handoff/sdc_clock_check.tcl).
#
# Usage: sdc_clock_check.sh MODE HANDOFF_SDC PROJECT_SDC
# Environment: HANDOFF (the hand-off folder), HANDOFF_DB, FAST_LIBS,
# NUM_CORES, LOG_DIR. Prints PASS or FAIL and exits 0 or 1.

set -o pipefail
mode=$1
handoff_sdc=$2
project_sdc=$3
tolerance=0.0005

fail() {
  echo "FAIL sdc_clock_check $mode: $*"
  exit 1
}

for var in HANDOFF HANDOFF_DB FAST_LIBS NUM_CORES LOG_DIR; do
  [ -n "${!var}" ] || fail "$var is not set"
done
for file in "$handoff_sdc" "$project_sdc" "$HANDOFF/icecap_crx.v" "$HANDOFF/icecap_crx_min.spef" "$HANDOFF_DB"; do
  [ -f "$file" ] || fail "$file missing"
done
mkdir -p "$LOG_DIR"

# Both sessions read the fast Liberty views that the flow and sign-off read
# (the flow platform's standard cells, the kit's SRAMs), so that only the
# constraints differ between them. Another revision of the views is
# compared by scripts/handoff/liberty_revision.sh.
for lib in $FAST_LIBS; do
  [ -f "$lib" ] || fail "$lib missing"
done

handoff_log=$LOG_DIR/sdc_clock_check_${mode}_handoff.log
CLOCK_CHECK_ROLE=handoff CLOCK_CHECK_MODE=$mode CLOCK_CHECK_LIBS="$FAST_LIBS" \
  CLOCK_CHECK_NETLIST=$HANDOFF/icecap_crx.v CLOCK_CHECK_TOP=icecap_crx \
  CLOCK_CHECK_SDC=$handoff_sdc CLOCK_CHECK_SPEF=$HANDOFF/icecap_crx_min.spef \
  CLOCK_CHECK_REPORT=$LOG_DIR/sdc_clock_check_${mode}_handoff.rpt \
  sta -no_init -no_splash -threads "$NUM_CORES" -exit scripts/handoff/sdc_clock_check.tcl > "$handoff_log" 2>&1 \
  || fail "hand-off session exited non-zero ($handoff_log)"
handoff_line=$(grep '^clock_check handoff' "$handoff_log") || fail "hand-off session printed no result ($handoff_log)"
read -r _ _ _ _ endpoint _ h_launch_kind h_launch _ h_capture_kind h_capture _ h_slack <<< "$handoff_line"

reference_log=$LOG_DIR/sdc_clock_check_${mode}_reference.log
CLOCK_CHECK_ROLE=reference CLOCK_CHECK_MODE=$mode CLOCK_CHECK_LIBS="$FAST_LIBS" \
  CLOCK_CHECK_DB=$HANDOFF_DB CLOCK_CHECK_SDC=$project_sdc CLOCK_CHECK_SPEF=$HANDOFF/icecap_crx_min.spef \
  CLOCK_CHECK_ENDPOINT=$endpoint CLOCK_CHECK_REPORT=$LOG_DIR/sdc_clock_check_${mode}_reference.rpt \
  openroad -no_init -threads "$NUM_CORES" -exit scripts/handoff/sdc_clock_check.tcl > "$reference_log" 2>&1 \
  || fail "reference session exited non-zero ($reference_log)"
reference_line=$(grep '^clock_check reference' "$reference_log") || fail "reference session printed no result ($reference_log)"
read -r _ _ _ _ r_endpoint _ r_launch_kind r_launch _ r_capture_kind r_capture _ r_slack <<< "$reference_line"

echo "sdc_clock_check $mode: hand-off session: endpoint $endpoint, launch $h_launch_kind $h_launch ns, capture $h_capture_kind $h_capture ns, hold slack $h_slack ns"
echo "sdc_clock_check $mode: final database:  endpoint $r_endpoint, launch $r_launch_kind $r_launch ns, capture $r_capture_kind $r_capture ns, hold slack $r_slack ns"
[ "$h_launch_kind" = propagated ] && [ "$h_capture_kind" = propagated ] \
  || fail "the hand-off SDC leaves the clocks ideal (launch $h_launch_kind, capture $h_capture_kind)"
[ "$r_launch_kind" = propagated ] && [ "$r_capture_kind" = propagated ] \
  || fail "the reference session's clocks are not propagated"
close() { awk -v a="$1" -v b="$2" -v t="$tolerance" 'BEGIN { d = a - b; if (d < 0) d = -d; exit !(d <= t) }'; }
close "$h_capture" "$r_capture" || fail "capture clock arrival $h_capture ns differs from the tree's $r_capture ns"
close "$h_launch" "$r_launch" || fail "launch clock arrival $h_launch ns differs from the tree's $r_launch ns"
close "$h_slack" "$r_slack" || fail "hold slack $h_slack ns differs from the final database's $r_slack ns"
echo "PASS sdc_clock_check $mode: clock arrivals equal the trees' within $tolerance ns"
