#!/bin/bash
# The hand-off set timed with two revisions of the kit's standard-cell
# Liberty: the flow platform's copy, which the flow, sign-off and the block's
# own Liberty views use, and the kit's libs.ref copy, where it differs. Both
# modes, slow corner (maximum-RC SPEF) and fast corner (minimum-RC SPEF), one
# OpenSTA session each, reading only the hand-off netlist, SPEF and SDC
# (scripts/handoff/liberty_revision.tcl). A report without limits; a session
# that fails or prints no result fails the script.
#
# Usage: liberty_revision.sh REPORT
# Environment: HANDOFF (the hand-off folder), SLOW_LIBS, FAST_LIBS,
# PDK_ROOT, NUM_CORES.

set -o pipefail
report=$1

fail() {
  echo "FAIL liberty_revision: $*"
  exit 1
}

for var in HANDOFF SLOW_LIBS FAST_LIBS PDK_ROOT NUM_CORES; do
  [ -n "${!var}" ] || fail "$var is not set"
done
kit_lib_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
logs=$(dirname "$report")/liberty_revision
mkdir -p "$logs"
: > "$report.new"

revision_of() {
  sed -n 's/^ *revision : "\$Revision: \([0-9.]*\) \$";/\1/p' "$1" | head -1
}

for corner in slow fast; do
  if [ $corner = slow ]; then flow_libs=$SLOW_LIBS; spef=$HANDOFF/icecap_crx_max.spef
  else flow_libs=$FAST_LIBS; spef=$HANDOFF/icecap_crx_min.spef; fi
  stdcell=$(echo $flow_libs | tr ' ' '\n' | grep '/sg13g2_stdcell_' | head -1)
  [ -f "$stdcell" ] || fail "no standard-cell view in the $corner libraries"
  kit_stdcell=$kit_lib_dir/$(basename "$stdcell")
  [ -f "$kit_stdcell" ] || fail "$kit_stdcell missing"
  kit_libs=$(echo $flow_libs | tr ' ' '\n' | sed "s|^$stdcell\$|$kit_stdcell|" | tr '\n' ' ')
  flow_revision=$(revision_of "$stdcell")
  kit_revision=$(revision_of "$kit_stdcell")
  [ -n "$flow_revision" ] && [ -n "$kit_revision" ] || fail "no revision line in $stdcell or $kit_stdcell"
  for name in flow kit; do
    if [ $name = flow ]; then libs=$flow_libs; revision=$flow_revision
    else libs=$kit_libs; revision=$kit_revision; fi
    for mode in func scan; do
      for file in "$HANDOFF/icecap_crx.v" "$HANDOFF/icecap_crx_$mode.sdc" "$spef"; do
        [ -f "$file" ] || fail "$file missing"
      done
      log=$logs/${name}_${mode}_${corner}.log
      REVISION_NAME="$name-$revision" REVISION_LIBS="$libs" REVISION_NETLIST=$HANDOFF/icecap_crx.v \
        REVISION_SDC=$HANDOFF/icecap_crx_$mode.sdc REVISION_SPEF=$spef REVISION_MODE=$mode REVISION_CORNER=$corner \
        sta -no_init -no_splash -threads "$NUM_CORES" -exit scripts/handoff/liberty_revision.tcl > "$log" 2>&1 \
        || fail "session $name $mode $corner exited non-zero ($log)"
      grep '^liberty_revision ' "$log" >> "$report.new" || fail "session $name $mode $corner printed no result ($log)"
    done
  done
done
mv "$report.new" "$report"
cat "$report"
