# Floorplan stage

source flow/common.tcl

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $flow_build/1_synth.v
link_design $::env(DESIGN_NAME)
read_mode_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Netlist clean-up
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */sg13g2_tiehi/L_HI]
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}
source flow/scan_swap.tcl

# Outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]

# The margins are whole sites and rows, so that rows and the cells on them
# stay on the routing grid. The die, not the core, gets the 1.6:1 ratio.
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set ratio $::env(CORE_ASPECT_RATIO)
# die height H from (ratio H - 2 margin_x) (H - 2 margin_y) = core area
set b [expr {2.0 * $margin_x + 2.0 * $ratio * $margin_y}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
set core_width [expr {round(($ratio * $die_height - 2.0 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the site width and a ninth of the row height serve every layer
# below TopMetal1, whatever its preferred direction.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
puts [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height $core_width $core_height]
puts [format "Area: cells %.0f um2, macros %.0f um2, start utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macros
# Each bank is a column under the north edge, with Q at the edge and its pins
# facing south, and I below it mirrored, so that both face the shared
# channel. The FIFO RAM sits in the south-east corner, raised above the soft
# output logic, with a channel to the core's east edge.
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# The three columns are centred on the core, over the writer and the reader.
set bank_width [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist] getWidth] / double($dbu)}]
set bank_span [expr {3 * $bank_width + 2 * $::env(BANK_GAP)}]
set bank_west [expr {$core_lx + ($core_ux - $core_lx - $bank_span) / 2.0}]
set bank_pattern {^u_bank([0-9])_([iq])\.u_sram$}
set placed_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[string match RM_IHPSG13_1P_256x32_* $master_name] && [regexp $bank_pattern $name -> bank rail]} {
    set x [snap [expr {$bank_west + $bank * ($width + $::env(BANK_GAP))}] $site_width]
    set y_q [expr {$core_uy - $height}]
    if {$rail eq "q"} {
      place_macro -macro_name $name -location [list $x $y_q] -orientation R0 -exact
    } else {
      set y_i [expr {$y_q - $::env(BANK_CHANNEL) - $height}]
      place_macro -macro_name $name -location [list $x $y_i] -orientation MX -exact
    }
  } elseif {[string match RM_IHPSG13_2P_256x32_* $master_name] && $name eq "u_fifo_ram.u_sram"} {
    set x [snap [expr {$core_ux - $::env(FIFO_EAST_CHANNEL) - $width}] $site_width]
    set y [snap [expr {$core_ly + $::env(FIFO_LIFT)}] $row_height]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  } else {
    error "Macro $name ($master_name) has no place in the floorplan"
  }
  $inst setPlacementStatus FIRM
  lappend placed_macros $inst
}

# Halos
# A hard blockage around each macro keeps cells off its pins and edges, and
# cut_rows drops the row pieces there and any piece too short to be useful.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst $placed_macros {
  set box [$inst getBBox]
  set lx [expr {max([$box xMin] - $halo, [$core xMin])}]
  set ly [expr {max([$box yMin] - $halo, [$core yMin])}]
  set ux [expr {min([$box xMax] + $halo, [$core xMax])}]
  set uy [expr {min([$box yMax] + $halo, [$core yMax])}]
  odb::dbBlockage_create $block $lx $ly $ux $uy
  puts [format "Macro %s at (%.2f, %.2f) %s" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 20

# Pins
# Each edge takes its pins in the order of its pin file. South and north
# files run west to east, the east file south to north.
proc read_pin_file {path} {
  set channel [open $path]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend pins $line
    }
  }
  close $channel
  return $pins
}

proc place_pin_row {pins edge start end} {
  set count [llength $pins]
  set pitch [expr {($end - $start) / max($count - 1, 1)}]
  set index 0
  foreach pin $pins {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      south {
        set layer $::env(PIN_LAYER_VER)
        set location [list [snap $along 0.48] 0]
        set size {0.2 0.8}
      }
      north {
        set layer $::env(PIN_LAYER_VER)
        set location [list [snap $along 0.48] $::die_height]
        set size {0.2 0.8}
      }
      east {
        set layer $::env(PIN_LAYER_HOR)
        set location [list $::die_width [snap $along 0.42]]
        set size {0.8 0.2}
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

set pin_dir $::env(PIN_DIR)
set pin_edge_gap 20.0
set halo_um $::env(MACRO_HALO)

# South edge, ADC first and FEC last
place_pin_row [read_pin_file $pin_dir/south.txt] south $pin_edge_gap [expr {$die_width - $pin_edge_gap}]

# North edge, east of the banks over the APB registers
set bank_east 0.0
set fifo_top 0.0
set bank_bottom $core_uy
foreach inst $placed_macros {
  set box [$inst getBBox]
  if {[string match u_bank* [$inst getName]]} {
    set bank_east [expr {max($bank_east, [$box xMax] / double($dbu))}]
    set bank_bottom [expr {min($bank_bottom, [$box yMin] / double($dbu))}]
  } else {
    set fifo_top [expr {[$box yMax] / double($dbu)}]
  }
}
place_pin_row [read_pin_file $pin_dir/north.txt] north \
  [expr {$bank_east + $halo_um + $pin_edge_gap}] [expr {$die_width - $pin_edge_gap}]

# East edge, between the FIFO RAM and the banks
place_pin_row [read_pin_file $pin_dir/east.txt] east \
  [expr {$fifo_top + $halo_um + $pin_edge_gap}] [expr {$bank_bottom - $halo_um - $pin_edge_gap}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "Pin [$bterm getName] is in no pin file"
  }
}

write_db $flow_build/2_floorplan.odb
