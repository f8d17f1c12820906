#!/bin/sh
# Scan shift through every chain of the final netlist, in Icarus
set -u
cd "$(dirname "$0")/.."

database=${SCAN_DB:-build/flow/7_eco.odb}
netlist=${SCAN_NETLIST:-build/flow/final.v}
build=${SCAN_BUILD:-build/own_checks/scan}
chain_count=8
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

fail() {
  echo "FAIL $1"
  echo "scan_shift: $2"
  exit 1
}

for input in "$database" "$netlist"; do
  [ -f "$input" ] || fail "input: $input missing (must exist)" "nothing simulated"
done
mkdir -p "$build"
rm -f "$build/chains.txt" "$build/scan_shift.log"

# Chain lengths
# Each chain is walked in the database from scan_in to scan_out, through
# buffers, delay cells, inverters and lockup latches. A latch holds its
# flop's value through the high phase, so it adds no cycle.
cat > "$build/chains.tcl" <<'EOF'
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc scan_sinks {net inversions} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdfrbp* $master] && $pin eq "SCD"} {
      lappend sinks [list $inst flop $inversions]
    } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
      lappend sinks [list $inst latch $inversions]
    } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
      lappend sinks [list $inst gate $inversions]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend sinks {*}[scan_sinks [[$inst findITerm X] getNet] $inversions]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend sinks {*}[scan_sinks [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    }
  }
  return $sinks
}

proc output_ports {net} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend ports {*}[output_ports [[$inst findITerm X] getNet]]
    }
  }
  return $ports
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}

set failures 0
set out [open $::env(CHAIN_FILE) w]
for {set chain 0} {$chain < $::env(CHAIN_COUNT)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set latches 0
  set inversions 0
  set problem ""
  while {$problem eq ""} {
    set sinks [scan_sinks $net $inversions]
    if {[llength $sinks] != 1} {
      set problem "[llength $sinks] scan inputs driven after $flops flops"
      break
    }
    lassign [lindex $sinks 0] inst kind inversions
    if {$kind eq "gate"} {
      set ports [output_ports [[$inst findITerm X] getNet]]
      if {$ports ne [list "scan_out\[$chain\]"]} {
        set problem "ends on ports {$ports}"
      }
      break
    }
    if {$kind eq "flop"} {
      incr flops
    } else {
      incr latches
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || $flops > $flop_count} {
      set problem "open or looped after [$inst getName]"
    }
  }
  if {$problem ne ""} {
    puts "FAIL chain$chain: $problem (one path from scan_in to scan_out)"
    incr failures
  }
  puts $out "$chain $flops $latches [expr {$inversions % 2}]"
}
close $out
if {$failures > 0} {
  exit 1
}
EOF
if ! SCAN_DB=$database CHAIN_FILE=$build/chains.txt CHAIN_COUNT=$chain_count \
  openroad -no_init -threads 4 -exit "$build/chains.tcl" > "$build/chains.log" 2>&1; then
  grep '^FAIL' "$build/chains.log"
  fail "chains: walk in $database failed, see $build/chains.log (every chain whole)" "no chain lengths"
fi

unparsed=$(grep -vE '^[0-9]+ [0-9]+ [0-9]+ [01]$' "$build/chains.txt" | head -1)
[ -z "$unparsed" ] || fail "chains: unparsed line '$unparsed'" "no chain lengths"
lines=$(wc -l < "$build/chains.txt")
[ "$lines" -eq "$chain_count" ] || fail "chains: $lines chains found ($chain_count)" "no chain lengths"
plusargs=$(awk '{ printf " +length%d=%d +inverted%d=%d", $1, $2, $1, $4 }' "$build/chains.txt")

# Simulation
# The kit's models have zero delays. A flop deeper in the clock tree could
# then take its neighbour's new value in the same step, which would show
# as a chain one flop short, so a race can fail this check but never pass it.
if ! iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$build/scan_shift.vvp" \
  tb/scan_shift_tb.sv "$netlist" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" 2> "$build/iverilog.log"; then
  grep -v 'sorry: ifnone' "$build/iverilog.log" | head -20
  fail "compile: Icarus stopped on $netlist (no error)" "nothing simulated"
fi

timeout 900 vvp -n "$build/scan_shift.vvp" $plusargs > "$build/scan_shift.log" 2>&1
grep -E '^(PASS|FAIL) ' "$build/scan_shift.log"
passed=$(grep -c '^PASS chain' "$build/scan_shift.log")
failed=$(grep -c '^FAIL chain' "$build/scan_shift.log")
if ! grep -q '^SCAN SHIFT DONE' "$build/scan_shift.log" || [ $((passed + failed)) -ne "$chain_count" ]; then
  fail "simulation: $((passed + failed)) chain results, see $build/scan_shift.log ($chain_count)" \
    "simulation did not finish"
fi
if [ "$failed" -gt 0 ]; then
  echo "scan_shift: $failed of $chain_count chains failed"
  exit 1
fi
totals=$(awk '{ flops += $2; latches += $3 } END { printf "%d flops, %d lockup latches", flops, latches }' "$build/chains.txt")
echo "scan_shift: all $chain_count chains passed, $totals"
