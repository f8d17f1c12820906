# Clock tree procedures for the tree and ECO stages

# Every register clock pin and macro clock pin below a net, through clock
# buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_buf_* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } elseif {[regexp {^sg13g2_(inv|antenna)} $master]} {
      # the tree builder's dummy loads and the router's diodes
      continue
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Clock buffers by odb, since insert_buffer refuses the dont_touch
# multiplexers that they drive. The output net must not share the buffer's
# name, or Verilog readers reject the netlist.
proc insert_clock_buffer {loads name x y} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set output [odb::dbNet_create $block ${name}_out]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $inst setDoNotTouch $held
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # dont_touch also keeps global_connect away, so the supplies are tied above.
  $buffer setDoNotTouch 1
  return $buffer
}

# Mean arrival at the sinks of a multiplexer, counted from its functional
# input so that the multiplexer's own delay is in, at the slow corner
proc mean_insertion {mux} {
  set root [[$mux findITerm X] getNet]
  set start [get_property [get_pins [$mux getName]/A0] arrival_max_rise]
  set sum 0.0
  set sinks [clock_sinks $root]
  foreach iterm $sinks {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum [expr {$sum + [get_property $pin arrival_max_rise] - $start}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# Scan branch pads
# A pad goes in ahead of the multiplexer's scan_clk input. Pads zigzag one
# buffer distance apart, so that each is a trunk stage of buffer and wire and
# scales across the corners as the trunk does.
proc scan_pads {mux} {
  set wrapper [lindex [split [$mux getName] .] 0]
  set pads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${wrapper}_scan_pad_* [$inst getName]]} {
      lappend pads $inst
    }
  }
  return $pads
}

proc add_scan_pad {mux} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set wrapper [lindex [split [$mux getName] .] 0]
  set index 0
  while {[$block findInst ${wrapper}_scan_pad_$index] ne "NULL"} {
    incr index
  }
  set box [$mux getBBox]
  set half [expr {round($::env(CTS_BUF_DISTANCE) * $dbu / 2.0)}]
  set x [expr {[$box xMin] + ([llength [scan_pads $mux]] % 2 ? $half : -$half)}]
  set x [expr {max([$core xMin], min([$core xMax] - 20 * $dbu, $x))}]
  insert_clock_buffer [list [$mux findITerm A1]] ${wrapper}_scan_pad_$index $x [$box yMin]
}

# The pad next to the multiplexer comes out, and its input net takes the
# multiplexer again.
proc remove_scan_pad {mux} {
  set block [ord::get_db_block]
  set select [$mux findITerm A1]
  set pad [[[$select getNet] getFirstOutput] getInst]
  if {![string match *_scan_pad_* [$pad getName]]} {
    return 0
  }
  set input [[$pad findITerm A] getNet]
  set output [$select getNet]
  set held [$mux isDoNotTouch]
  $mux setDoNotTouch 0
  $select disconnect
  $pad setDoNotTouch 0
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  $select connect $input
  $mux setDoNotTouch $held
  return 1
}

# Mean arrival at a multiplexer's sinks from the clock source, at the slow
# corner
proc mean_arrival {mux} {
  set sum 0.0
  set sinks [clock_sinks [[$mux findITerm X] getNet]]
  foreach iterm $sinks {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $sinks]}]
}
