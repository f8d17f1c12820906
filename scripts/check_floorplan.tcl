# Floorplan and scan targets

# Targets from the requirements and the floorplan plan
set target_utilization 54.0
set target_ratio 1.6
set target_chains 8
set target_top_layer Metal5
set pin_layers {Metal2 Metal3}
set channel_target 60.0
set gap_target 80.0
set lift_target 130.0
set tolerance 5.0

set failures 0
proc item {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

set start [open_block $::env(FLOORPLAN_DB)]
set block [open_block $::env(PLACED_DB)]
set tech [[$block getDataBase] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Settings
item [expr {$::env(CORE_UTILIZATION) == $target_utilization}] settings/utilization \
  "CORE_UTILIZATION $::env(CORE_UTILIZATION)"
item [expr {$::env(CORE_ASPECT_RATIO) == $target_ratio}] settings/aspect_ratio \
  "CORE_ASPECT_RATIO $::env(CORE_ASPECT_RATIO)"
item [expr {$::env(SCAN_CHAINS) == $target_chains}] settings/chains "SCAN_CHAINS $::env(SCAN_CHAINS)"
item [expr {$::env(MAX_ROUTING_LAYER) eq $target_top_layer}] settings/top_layer \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
item [expr {abs($ratio - $target_ratio) <= 0.005 * $target_ratio}] outline/ratio \
  [format "die %.2f x %.2f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]
item [expr {[$die dx] > [$die dy]}] outline/long_side_south "width [um [$die dx]] um along south"

set used 0.0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
item [expr {abs($utilization - $target_utilization) <= 1.0}] outline/start_utilization \
  [format "%.1f%% of the core at the floorplan" $utilization]

# Routing layers
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
item [expr {$top eq $target_top_layer && [$block getMinRoutingLayer] >= 1}] layers/signal \
  "signals on $bottom to $top"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [$block getMaxRoutingLayer]} {
        incr high_wires
      }
    }
  }
}
item [expr {$high_wires == 0}] layers/no_signal_above_top "$high_wires signal shapes above $target_top_layer"
set supply_layers {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
item [expr {$supply_layers eq "TopMetal1"}] layers/supply_pins "supply pins on $supply_layers"

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set overlap 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      incr overlap
    }
  }
  item [expr {$inside && $on_grid && $overlap == 0 && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    macro/legal/$name [format "(%.2f, %.2f) %s, inside core %d, on grid %d, overlaps %d" \
    [um [$box xMin]] [um [$box yMin]] [$inst getPlacementStatus] $inside $on_grid $overlap]
}

# Bank columns, Q facing south and I facing north
set columns {}
foreach inst $macros {
  if {[regexp {^u_bank([0-9])_([iq])\.u_sram$} [$inst getName] -> bank rail]} {
    dict set columns $bank $rail $inst
  }
}
item [expr {[dict size $columns] == 3}] macro/banks "[dict size $columns] bank columns"
set previous_east ""
foreach bank [lsort [dict keys $columns]] {
  set q [dict get $columns $bank q]
  set i [dict get $columns $bank i]
  set q_box [$q getBBox]
  set i_box [$i getBBox]
  item [expr {[$q getOrient] eq "R0" && [$q_box yMax] == [$core yMax]}] macro/bank${bank}_q \
    "[$q getOrient] at the north edge, pins facing south"
  set channel [um [expr {[$q_box yMin] - [$i_box yMax]}]]
  item [expr {[$i getOrient] eq "MX" && [$i_box xMin] == [$q_box xMin] \
    && abs($channel - $channel_target) <= $tolerance}] macro/bank${bank}_i \
    [format "%s under Q, pins facing north, channel %.2f um" [$i getOrient] $channel]
  if {$previous_east ne ""} {
    set gap [um [expr {[$q_box xMin] - $previous_east}]]
    item [expr {abs($gap - $gap_target) <= $tolerance}] macro/gap_${bank} [format "%.2f um west of bank %s" $gap $bank]
  }
  set previous_east [$q_box xMax]
}

# FIFO RAM in the south-east, pins facing south, raised above the core's edge
set fifo [$block findInst u_fifo_ram.u_sram]
set fifo_box [$fifo getBBox]
set lift [um [expr {[$fifo_box yMin] - [$core yMin]}]]
set east_gap [um [expr {[$core xMax] - [$fifo_box xMax]}]]
item [expr {[$fifo getOrient] eq "R0" && abs($lift - $lift_target) <= $tolerance && abs($east_gap - $::env(FIFO_EAST_CHANNEL)) <= $tolerance}] \
  macro/fifo [format "%s, %.2f um above the core's south edge, %.2f um from its east edge" \
  [$fifo getOrient] $lift $east_gap]

# Halo blockages, with no cell inside
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {max([$box xMin] - $halo, [$core xMin])}]
  set ly [expr {max([$box yMin] - $halo, [$core yMin])}]
  set ux [expr {min([$box xMax] + $halo, [$core xMax])}]
  set uy [expr {min([$box yMax] + $halo, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $lx && [$area yMin] <= $ly \
        && [$area xMax] >= $ux && [$area yMax] >= $uy} {
      set covered 1
    }
  }
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $lx && [$cell_box xMin] < $ux && [$cell_box yMax] > $ly && [$cell_box yMin] < $uy} {
      incr intruders
    }
  }
  item [expr {$covered && $intruders == 0}] halo/[$inst getName] \
    "blockage of $::env(MACRO_HALO) um: $covered, cells inside: $intruders"
}

# Pins
proc read_pin_file {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  regexp {^#\s*(\w+) edge} [lindex $lines 0] -> edge
  set pins {}
  foreach line $lines {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend pins $line
    }
  }
  return [list $edge $pins]
}

proc pin_place {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [[$box getTechLayer] getName]]
}

set listed {}
foreach path $::env(PIN_FILES) {
  lassign [read_pin_file $path] edge pins
  set wrong_side {}
  set wrong_layer {}
  set out_of_order {}
  set previous ""
  foreach pin $pins {
    lappend listed $pin
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      lappend wrong_side $pin
      continue
    }
    lassign [pin_place $bterm] x y layer
    switch $edge {
      south { set side_ok [expr {$y <= [$die yMin] + $dbu}]; set along $x }
      north { set side_ok [expr {$y >= [$die yMax] - $dbu}]; set along $x }
      east { set side_ok [expr {$x >= [$die xMax] - $dbu}]; set along $y }
      west { set side_ok [expr {$x <= [$die xMin] + $dbu}]; set along $y }
    }
    if {!$side_ok} {
      lappend wrong_side $pin
    }
    if {$layer ni $pin_layers} {
      lappend wrong_layer $pin
    }
    if {$previous ne "" && $along <= $previous} {
      lappend out_of_order $pin
    }
    set previous $along
  }
  item [expr {[llength $wrong_side] == 0}] pins/$edge/side "[llength $pins] pins, off the edge: $wrong_side"
  item [expr {[llength $wrong_layer] == 0}] pins/$edge/layer "not on $pin_layers: $wrong_layer"
  item [expr {[llength $out_of_order] == 0}] pins/$edge/order "out of order: $out_of_order"

  # The two abutting buses are named again on their own
  foreach {bus label} {adc_data adc_bus soft_data soft_bus} {
    set bits [lsearch -all -inline -glob $pins "$bus\\\[*"]
    if {[llength $bits] == 0} {
      continue
    }
    set expected {}
    for {set index 0} {$index < [llength $bits]} {incr index} {
      lappend expected "$bus\[$index\]"
    }
    set placed_order [lsort -integer -index 1 [lmap pin $bits {
      list $pin [lindex [pin_place [$block findBTerm $pin]] 0]
    }]]
    set placed_names [lmap entry $placed_order {lindex $entry 0}]
    item [expr {$placed_names eq $expected && $edge eq "south"}] pins/$label \
      "[llength $bits] bits west to east on the $edge edge in bit order"
  }
}
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    lappend unlisted [$bterm getName]
  }
}
item [expr {[llength $unlisted] == 0}] pins/all_listed "signal pins in no file: $unlisted"

# Scan chains
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      default { return [$inst getName] }
    }
  }
}

# Scan successor of a net, through any buffers that repair put on it
proc scan_sink {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdfrbp* $master] && $pin eq "SCD"} {
      lappend sinks $iterm
    } elseif {$master eq $::env(LOCKUP_CELL) && $pin eq "D"} {
      lappend sinks $iterm
    } elseif {$master eq $::env(SCAN_OUT_GATE) && $pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
      lappend sinks $iterm
    } elseif {[string match sg13g2_buf_* $master] && $pin eq "A"} {
      set sinks [concat $sinks [scan_sink [[$inst findITerm X] getNet]]]
    }
  }
  return $sinks
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_dfrbp* $master] || [string match sg13g2_dfrbpq* $master]} {
    incr plain_flops
  }
}
item [expr {$plain_flops == 0}] scan/all_flops "$scan_flops scan flops, $plain_flops plain flops"

# Ports that a net reaches through buffers (the port buffers of placement)
proc ports_ahead {net} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set ports [concat $ports [ports_ahead [[$inst findITerm X] getNet]]]
    }
  }
  return $ports
}

# The input port that drives a net through buffers, or the net's name
proc port_behind {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set lengths {}
set visited 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set problems {}
  set previous_root ""
  set previous_clock ""
  set last_name ""
  while {1} {
    set sinks [scan_sink $net]
    if {[llength $sinks] != 1} {
      lappend problems "[llength $sinks] scan sinks after $length flops"
      break
    }
    set inst [[lindex $sinks 0] getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::env(SCAN_OUT_GATE)} {
      set port_nets [ports_ahead [[$inst findITerm X] getNet]]
      set gate [port_behind [[$inst findITerm B] getNet]]
      if {[llength $port_nets] != 1 || [lindex $port_nets 0] ne "scan_out\[$chain\]" || $gate ne "test_mode"} {
        lappend problems "ends on $port_nets, gated by $gate"
      }
      break
    }
    if {$master eq $::env(LOCKUP_CELL)} {
      if {[[$inst findITerm GATE_N] getNet] ne $previous_clock} {
        lappend problems "lockup [$inst getName] not on the launching clock"
      }
      set net [[$inst findITerm Q] getNet]
      set previous_root lockup
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set root [clock_root $clock_net]
    if {$previous_root ne "" && $previous_root ne "lockup" && $previous_root ne $root} {
      lappend problems "tree change without lockup at [$inst getName]"
    }
    set previous_root $root
    set previous_clock $clock_net
    set last_name [string map {\\ {}} [$inst getName]]
    incr length
    incr visited
    set net [[$inst findITerm Q] getNet]
    if {$length > $scan_flops} {
      lappend problems "loop"
      break
    }
  }
  if {[regexp $::env(SYNC_FIRST_STAGE) $last_name]} {
    lappend problems "ends on synchronizer first stage $last_name"
  }
  lappend lengths $length
  item [expr {[llength $problems] == 0}] scan/chain$chain "$length flops, last $last_name $problems"
}
set lengths [lsort -integer $lengths]
item [expr {[lindex $lengths end] - [lindex $lengths 0] <= 1 && $visited == $scan_flops}] scan/balance \
  "lengths $lengths, $visited of $scan_flops flops on chains"

if {$failures > 0} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: all items passed"
