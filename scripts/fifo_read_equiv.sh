#!/bin/bash
# Sequential equivalence of the FIFO read side before and after the change
# that moves soft_ready to the registers' select inputs. The earlier RTL, as
# it stood at commit 870d071, is tests/cases/fifo_read_side_before.sv; the
# proof is Yosys's equiv_simple and equiv_induct over five cycles, and
# any unproven cell fails it.
#   scripts/fifo_read_equiv.sh        the RTL as it stands
#   scripts/fifo_read_equiv.sh bad    a copy whose stall load enable ignores
#                                     soft_valid, which must fail
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=${EQUIV_BUILD:-$root/build/fifo_read_equiv}
rm -rf "$work"; mkdir -p "$work"
cp "$root/tests/cases/fifo_read_side_before.sv" "$work/before.sv"
after=$root/rtl/fifo_read_side.sv
if [ "${1:-}" = bad ]; then
  grep -q 'assign load_stall = free_stall && (buffer_filled || ram_valid);' "$after"
  sed 's/assign load_stall = free_stall && (buffer_filled || ram_valid);/assign load_stall = (buffer_filled || ram_valid);/' \
    "$after" > "$work/after.sv"
  after=$work/after.sv
fi
rtl=$root/rtl
prep="proc; flatten; opt_clean; memory -nomap; memory_map; opt -fast; async2sync"
yosys -q -l "$work/before.log" -p "read_slang $rtl/icecap_crx_pkg.sv $work/before.sv $rtl/clear_handshake.sv $rtl/synchronizer.sv --top fifo_read_side_before; $prep; write_rtlil $work/before.il"
yosys -q -l "$work/after.log" -p "read_slang $rtl/icecap_crx_pkg.sv $after $rtl/clear_handshake.sv $rtl/synchronizer.sv --top fifo_read_side; $prep; write_rtlil $work/after.il"
if yosys -q -l "$work/equiv.log" -p "read_rtlil $work/before.il; read_rtlil $work/after.il; equiv_make fifo_read_side_before fifo_read_side equiv; hierarchy -top equiv; equiv_simple -seq 5; equiv_induct -seq 5; equiv_status -assert"; then
  grep -q 'Equivalence successfully proven' "$work/equiv.log"
  echo "fifo_read_equiv: PASS ($(grep -o '[0-9]* are proven' "$work/equiv.log" | tail -1))"
else
  echo "fifo_read_equiv: FAIL ($(grep -o 'Found [0-9]* unproven' "$work/equiv.log" | tail -1))"
  exit 1
fi
