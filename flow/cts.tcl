# Clock trees: the three clock multiplexers as roots, then repair at both corners

source flow/common.tcl
source flow/clock_tree.tcl
source flow/port_delay.tcl
set backend_build $::env(BACKEND_BUILD)
read_db $::env(PLACED_DB)
read_mode_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dllr* sg13g2_dlh*}]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Roots
# Each clock_mux wrapper holds one mux2 whose output is a tree root.
set roots {}
foreach inst [$block getInsts] {
  if {[regexp {^u_[a-z_]+_mux\.u_mux$} [$inst getName]]} {
    lappend roots $inst
  }
}
if {[llength $roots] != 3} {
  error "Expected three clock multiplexers, found [llength $roots]"
}

# Multiplexers at their sinks
# A root at the centroid of its sinks lets the tree span half the die each
# way. detailed_placement later moves it to the nearest free site.
foreach mux $roots {
  set root_net [[$mux findITerm X] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set sinks [clock_sinks $root_net]
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / [llength $sinks])}]
  set y [expr {round($sum_y / [llength $sinks])}]
  $mux setLocation $x $y
  puts [format "Root %s: %d sinks, moved to (%.1f, %.1f)" [$root_net getName] \
    [llength $sinks] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
detailed_placement

# SRAM clock pins off the tree
# The tree builder puts macros on a branch of their own and balances it
# apart from the registers. The SRAM clock pins are taken off before the
# tree is built and hung on a register leaf after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# Tree
# Liberty limits every pin to a fanout of 8, clock nets included, so the
# leaves are clusters of 8 at most.
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets \
  -apply_ndr none

# SRAM clock pins onto the nearest leaf of their own tree with a free load
foreach entry $sram_clocks {
  lassign $entry iterm root_name
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match "clknet_leaf_*_$root_name" $name] && ![string match "clknet_leaf_*_${root_name}_regs" $name]} {
      continue
    }
    if {[llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "No leaf of $root_name can take [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Timing with the built tree
# The SDC propagates the clocks once the tree exists.
set ::clock_tree_built 1
read_mode_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_max_delay $::env(SCAN_ENABLE_BUDGET) -from [get_ports scan_en]
estimate_parasitics -placement

# Clock port buffers
# Each clock pin drives one buffer beside it, which drives the long wire to
# its multiplexer or multiplexers.
set core [$block getCoreArea]
foreach port {clk_smp clk_fec pclk scan_clk} {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax], [$pin_box yMin]))}]
  insert_clock_buffer [[$bterm getNet] getITerms] ${port}_port_buffer $x $y
}

# Scan branch padding
# In scan mode scan_clk drives all three trees, whose means must agree.
# The shorter trees get a chain of trunk stages on their scan_clk branch,
# ahead of the multiplexer, where functional mode never sees it. The chain
# length comes from the slow corner, and the scan ECO trims it.
set stage_sum 0.0
set stage_count 0
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_[0-9]+_[0-9_]+_clk_smp_root_regs$} [$inst getName]]} {
    set input [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    set output [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    set stage_sum [expr {$stage_sum + $output - $input}]
    incr stage_count
  }
}
set stage [expr {$stage_sum / $stage_count}]

set insertion {}
foreach mux $roots {
  dict set insertion [$mux getName] [mean_insertion $mux]
}
set deepest [tcl::mathfunc::max {*}[dict values $insertion]]
foreach mux $roots {
  set pads [expr {round(($deepest - [dict get $insertion [$mux getName]]) / $stage)}]
  puts [format "Tree of %s: mean insertion %.3f ns at the slow corner, %d pads of %.3f ns" \
    [$mux getName] [dict get $insertion [$mux getName]] $pads $stage]
  for {set index 0} {$index < $pads} {incr index} {
    add_scan_pad $mux
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach corner {slow fast} {
  report_clock_latency -scenes $corner
}
report_worst_slack -max
report_worst_slack -min

# Repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent 20 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
}
report_worst_slack -max
report_worst_slack -min
report_design_area

# Functional setup slack of the paths from each input, which bounds the
# scan-mode delay chains of the next session
port_headroom_write [port_setup_headroom] $backend_build/port_headroom.txt
write_db $backend_build/5_cts_func.odb
