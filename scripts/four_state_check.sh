#!/bin/sh
# Four-state reset check in Icarus; extra arguments go to the simulation (+drop_reset=smp),
# and RTL_DIR names another RTL folder (build/eco/src/rtl for release 1.1)
set -eu
cd "$(dirname "$0")/.."

build=${FOUR_STATE_DIR:-build/tb/four_state}
rtl_dir=${RTL_DIR:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl="$rtl_dir/icecap_crx_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v icecap_crx_pkg.sv | tr '\n' ' ')"
mkdir -p "$build"

# Icarus cannot elaborate variable indices into multi-dimensional packed arrays
# (bank_writer), so Yosys elaborates the RTL first and Icarus runs its generic
# netlist. Its muxes pass X on, where an RTL if would take the else branch.
yosys -q -l "$build/elaborate.log" -p "
  read_verilog -lib -DFUNCTIONAL $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  read_liberty -lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_slang $rtl --top icecap_crx
  hierarchy -top icecap_crx
  proc
  bwmuxmap
  demuxmap
  opt_clean
  write_verilog -noattr $build/icecap_crx_elaborated.v
"

# the cell models' specify blocks draw many "sorry" lines, so the compiler log is kept aside
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$build/four_state.vvp" \
  "$build/icecap_crx_elaborated.v" \
  tb/four_state_tb.sv \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" 2> "$build/iverilog.log"; then
  grep -v 'sorry: ifnone' "$build/iverilog.log"
  exit 1
fi

# a failed RTL assertion counts as a miss too
vvp -n "$build/four_state.vvp" "$@" | tee "$build/four_state.log"
if grep -q '^ERROR' "$build/four_state.log"; then
  echo "FOUR-STATE FAIL, RTL assertions failed"
  exit 1
fi
grep -q '^FOUR-STATE PASS' "$build/four_state.log"
