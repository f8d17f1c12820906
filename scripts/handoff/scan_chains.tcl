# Scan chains of the final database, traced from the ports

set db_path $::env(HANDOFF_DB)
set chain_file $::env(CHAIN_FILE)
set chain_count $::env(SCAN_CHAINS)

set failures 0
proc fail {name text} {
  puts "FAIL $name: $text"
  incr ::failures
}

if {![file exists $db_path]} {
  puts "FAIL database: $db_path missing (must exist)"
  puts "scan_chains: FAIL, no database"
  exit 1
}
read_db $db_path
set block [ord::get_db_block]

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_flop {inst} {
  return [string match sg13g2_sdfrbp* [master_of $inst]]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [master_of $inst]]
}

# Scan pins that a net reaches through buffers and delay cells, each as
# {instance kind}, with the repeaters passed on the way
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_flop $inst] && $pin eq "SCD"} {
      lappend sinks [list $inst flop]
    } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
      lappend sinks [list $inst latch]
    } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
      lappend sinks [list $inst gate]
    } elseif {[is_repeater $inst]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend sinks {*}[scan_sinks $out]
      }
    }
  }
  return $sinks
}

# Port that drives a net through buffers and delay cells, or ""
proc driving_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Output ports that a net reaches through buffers
proc output_ports {net} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend ports {*}[output_ports $out]
      }
    }
  }
  return $ports
}

# The clock tree a clock pin hangs on, named after the cell at its root
# (the clock multiplexer) or the port where there is none; buffers,
# inverters and clock gates are passed through
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    switch -glob [master_of $inst] {
      sg13g2_slgcp_* -
      sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_* -
      sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      default { return [$inst getName] }
    }
  }
  return "unknown"
}

proc bus_port {name index} {
  return "$name\[$index\]"
}

# Test ports
foreach port {scan_en test_mode scan_clk} {
  if {[$block findBTerm $port] eq "NULL"} {
    fail ports "no port $port (scan_en, test_mode and scan_clk)"
  }
}

set flop_total 0
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    incr flop_total
  }
}

# Chains
set seen [dict create]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [bus_port scan_in $chain]
  set out_port [bus_port scan_out $chain]
  set cells {}
  set flops 0
  set problem ""
  set in_bterm [$block findBTerm $in_port]
  if {$in_bterm eq "NULL" || [$in_bterm getNet] eq "NULL"} {
    set problem "no port $in_port"
  } else {
    set net [$in_bterm getNet]
    set after $in_port
  }
  while {$problem eq ""} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} {
      set problem "ends after $flops flops, no scan input on the net of $after"
      break
    }
    if {[llength $sinks] > 1} {
      set names [lmap sink $sinks {[lindex $sink 0] getName}]
      set problem "[llength $sinks] scan inputs on the net of $after: $names"
      break
    }
    lassign [lindex $sinks 0] inst kind
    set name [$inst getName]
    if {$kind eq "gate"} {
      if {$name ne "scan_out_gate_$chain"} {
        set problem "ends at $name, not scan_out_gate_$chain"
        break
      }
      set enable [driving_port [[$inst findITerm B] getNet]]
      if {$enable ne "test_mode"} {
        set problem "$name B driven from '$enable', not test_mode"
        break
      }
      set ports [output_ports [[$inst findITerm X] getNet]]
      if {$ports ne [list $out_port]} {
        set problem "$name reaches ports {$ports}, not $out_port"
      }
      break
    }
    if {[dict exists $seen $name]} {
      set problem "$name reached twice (chain [dict get $seen $name])"
      break
    }
    dict set seen $name $chain
    if {$kind eq "flop"} {
      incr flops
      set enable [driving_port [[$inst findITerm SCE] getNet]]
      if {$enable ne "scan_en"} {
        set problem "$name SCE driven from '$enable', not scan_en"
        break
      }
      lappend cells [list flop $name [master_of $inst] [clock_root [$inst findITerm CLK]]]
    } else {
      lappend cells [list lockup $name [master_of $inst] [clock_root [$inst findITerm GATE_N]]]
    }
    set net [[$inst findITerm Q] getNet]
    set after $name
    if {$net eq "NULL"} {
      set problem "ends after $flops flops, $name Q open"
    }
  }
  if {$problem ne ""} {
    fail chain$chain $problem
  }
  lappend chains [list $chain $in_port $out_port $flops $cells [expr {$problem eq ""}]]
}

# Every scan flop in one chain
set missing {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![dict exists $seen [$inst getName]]} {
    lappend missing [$inst getName]
  }
}
if {[llength $missing] > 0} {
  fail coverage "[llength $missing] of $flop_total scan flops in no chain, first [lindex [lsort $missing] 0] (none)"
}

# Lengths
set lengths [lmap entry $chains {lindex $entry 3}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  fail lengths "$shortest to $longest flops (at most one apart)"
}

# Chain file
set out [open $chain_file w]
puts $out "# Icecap-CRX scan chains, traced from $db_path"
puts $out "# Shift: test_mode high, scan_en high, one scan_clk rising edge a bit."
puts $out "# Each cell line: position, kind (flop or lockup), instance, cell, clock"
puts $out "# tree (the clock multiplexer at its root). A lockup latch holds its"
puts $out "# launching flop's bit through the clock's high phase and adds no cycle."
puts $out "# Instance names as in the netlist, where they are escaped identifiers."
puts $out "shift_clock scan_clk"
puts $out "scan_enable scan_en active_high"
puts $out "test_mode test_mode active_high"
puts $out "chains $chain_count"
puts $out "scan_flops $flop_total"
foreach entry $chains {
  lassign $entry chain in_port out_port flops cells whole
  set latches [llength [lsearch -all -index 0 $cells lockup]]
  puts $out ""
  puts $out "chain $chain scan_in $in_port scan_out $out_port length $flops lockup_latches $latches[expr {$whole ? {} : { BROKEN}}]"
  set position 0
  foreach cell $cells {
    lassign $cell kind name master root
    set name [string map {\\ {}} $name]
    if {$kind eq "flop"} {
      incr position
      puts $out [format "  %5d flop   %s %s %s" $position $name $master $root]
    } else {
      puts $out [format "  %5s lockup %s %s %s" - $name $master $root]
    }
  }
}
close $out

foreach entry $chains {
  lassign $entry chain in_port out_port flops cells
  puts "chain $chain: $in_port to $out_port, $flops flops, [llength [lsearch -all -index 0 $cells lockup]] lockup latches"
}
if {$failures > 0} {
  puts "scan_chains: FAIL, $failures problems"
  exit 1
}
puts "scan_chains: PASS, $chain_count chains of $shortest to $longest flops, $flop_total scan flops"
