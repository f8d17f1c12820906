# Scan stitching after global placement

# Flops are cut into eight bands by height with equal counts, and each band is
# one chain. The scan pins are on the east edge, so a chain starts at the flop
# nearest its scan_in pin and ends at the one nearest its scan_out pin. In
# between it visits one clock tree after another, and each tree's flops are
# taken in a U: westward through columns of the band's half nearer the pins
# and back eastward through the other half. A lockup latch on the launching
# flop's clock joins two trees, since execute_dft_plan adds none.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set column_width [expr {round(40 * $dbu)}]
set sync_first_stage $::env(SYNC_FIRST_STAGE)

# A clock pin's tree is named after the cell at its root, which is the clock
# multiplexer, or the port where there is none. Gates and buffers on the way
# are passed through.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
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
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp_* -
      sg13g2_lgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      sg13g2_buf_* -
      sg13g2_inv_* {
        set net [[$inst findITerm A] getNet]
      }
      default {
        return [$inst getName]
      }
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A pin's centre, and the flop of a list nearest a point
proc pin_centre {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {flops point exclude} {
  lassign $point point_x point_y
  set best {}
  foreach flop $flops {
    lassign $flop inst x y
    set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
    if {$flop ne $exclude && ($best eq "" || $distance < $best_distance)} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flop left to end a chain"
  }
  return $best
}

# Flops with their place and tree
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [clock_root [$inst findITerm CLK]]]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
puts "Scan: $total flops in $chain_count chains"

# Bands
set start 0
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Ends of the chain
  set band_bottom [lindex $band 0 2]
  set band_top [lindex $band end 2]
  set band_middle [expr {($band_bottom + $band_top) / 2}]
  set east [tcl::mathfunc::max {*}[lmap flop $band {lindex $flop 1}]]
  set first [nearest $band [pin_centre "scan_in\[$chain\]"] {}]
  set first_tree [lindex $first 3]
  set trees [lsort -unique [lmap flop $band {lindex $flop 3}]]
  set candidates {}
  foreach flop $band {
    set name [string map {\\ {}} [[lindex $flop 0] getName]]
    if {[regexp $sync_first_stage $name] || $flop eq $first} {
      continue
    }
    if {[llength $trees] > 1 && [lindex $flop 3] eq $first_tree} {
      continue
    }
    lappend candidates $flop
  }
  set last [nearest $candidates [pin_centre "scan_out\[$chain\]"] $first]
  set last_tree [lindex $last 3]
  set tree_order [list $first_tree]
  foreach tree $trees {
    if {$tree ne $first_tree && $tree ne $last_tree} {
      lappend tree_order $tree
    }
  }
  if {$last_tree ne $first_tree} {
    lappend tree_order $last_tree
  }

  # Order within the band
  # The first tree goes out through the half nearer the scan_in pin, every
  # later one through the other half, so that the last comes back nearer
  # the pins.
  set pin_y [lindex [pin_centre "scan_in\[$chain\]"] 1]
  set near_upper [expr {$pin_y > $band_middle}]
  set order [list $first]
  foreach tree $tree_order {
    set out_upper [expr {$tree eq $first_tree ? $near_upper : !$near_upper}]
    set out {}
    set back {}
    foreach flop $band {
      lassign $flop inst x y root
      if {$root ne $tree || $flop eq $first || $flop eq $last} {
        continue
      }
      set upper [expr {$y > $band_middle}]
      set column [expr {($east - $x) / $column_width}]
      if {$upper == $out_upper} {
        # westward
        set rising [expr {($column % 2 == 0) != $upper}]
        lappend out [list $column [expr {$rising ? $y : -$y}] $flop]
      } else {
        # eastward
        set column [expr {-$column}]
        set rising [expr {($column % 2 == 0) == $upper}]
        lappend back [list $column [expr {$rising ? $y : -$y}] $flop]
      }
    }
    foreach pass [list $out $back] {
      set pass [lsort -integer -index 1 $pass]
      foreach entry [lsort -integer -index 0 $pass] {
        lappend order [lindex $entry 2]
      }
    }
  }
  lappend order $last

  # Links
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_net $scan_in
  set previous {}
  foreach flop $order {
    lassign $flop inst x y root
    if {$previous ne "" && [lindex $previous 3] ne $root} {
      set launch [lindex $previous 0]
      lassign [$launch getLocation] launch_x launch_y
      set latch [new_cell $::env(LOCKUP_CELL) "scan_lockup_$latch_count" $launch_x $launch_y]
      set tie [new_cell sg13g2_tiehi "scan_lockup_tie_$latch_count" $launch_x $launch_y]
      set tie_net [odb::dbNet_create $block "scan_lockup_tie_$latch_count"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set previous_net [output_net $latch Q]
      incr latch_count
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst Q]
    set previous $flop
  }

  # The RTL's tie on scan_out gives way to an AND with test_mode, which
  # holds the port low in functional mode.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  lassign [[lindex $previous 0] getLocation] last_x last_y
  set gate [new_cell $::env(SCAN_OUT_GATE) "scan_out_gate_$chain" $last_x $last_y]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
  [$gate findITerm X] connect $port_net
  puts "Scan chain $chain: $length flops"
}
puts "Scan: $latch_count lockup latches"
