# Scan chain ends against their pins: CHAIN_DB=FILE.odb openroad -no_init -exit scripts/chain_ends.tcl
read_db $::env(CHAIN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan inputs reached from a net through buffers and delay cells
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match sg13g2_sdfrbp* $master] && $pin eq "SCD")
        || ([string match sg13g2_dllrq* $master] && $pin eq "D")
        || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
      lappend sinks $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend sinks {*}[scan_sinks [[$inst findITerm X] getNet]]
    }
  }
  return $sinks
}

proc distance {inst bterm} {
  lassign [$inst getLocation] x y
  set box [$bterm getBBox]
  return [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($::dbu)}]
}

for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set current [lindex [scan_sinks [$scan_in getNet]] 0]
  set first $current
  set flops 0
  set latches 0
  while {![string match scan_out_gate_* [$current getName]]} {
    if {[string match sg13g2_dllrq* [[$current getMaster] getName]]} {
      incr latches
    } else {
      incr flops
    }
    set last $current
    set next [scan_sinks [[$current findITerm Q] getNet]]
    if {[llength $next] != 1} {
      puts "FAIL chain$chain: [llength $next] scan inputs after [$current getName] (one)"
      exit 1
    }
    set current [lindex $next 0]
  }
  puts [format "chain %d: %d flops, %d lockup latches, first flop %.0f um from scan_in, last %.0f um from scan_out (%s)" \
    $chain $flops $latches [distance $first $scan_in] [distance $last $scan_out] [$last getName]]
}
