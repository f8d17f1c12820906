# Routing: global route, fill, detailed route, antenna repair

source flow/common.tcl
source flow/sram_blockages.tcl
set backend_build $::env(BACKEND_BUILD)
read_db $backend_build/5_cts.odb
set ::clock_tree_built 1
read_mode_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set sram_blockages [add_sram_blockages]

# Global route
# Metal2 carries most pin access and slows the detailed router when crowded,
# so it gives up the most capacity. Metal5 is free of cells and takes little.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)
pin_access

# The bank channels still overflow by a few hundred edges at global route.
# With ALLOW_CONGESTION set the detailed router is left to clear them.
set congestion {}
if {$::env(ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}
global_route -congestion_iterations 10 -congestion_report_file $backend_build/congestion.rpt \
  -verbose {*}$congestion

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Timing repair on the global routes
# The stages before this one time nets on placement estimates, which run a
# net straight across an SRAM. The routers cannot cross one (the SRAMs block
# Metal1 to Metal4 and the blockages above close Metal5), so a net between
# the bank channel and the core goes round a row's end or through a column
# gap, up to four times its estimated length. The routed database of run
# signoff-clean read +0.00 ns on placement estimates, -2.27 ns at global
# route and -2.19 ns extracted. Repairs here see those
# detours, and rebuffering still works, which it does not on the routed
# database. Each repair is followed by legalisation and an incremental
# global route of the nets that it changed.
proc reroute_changed {congestion} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$congestion
  estimate_parasitics -global_routing
}
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
reroute_changed $congestion
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_buffer_removal -skip_last_gasp
reroute_changed $congestion
puts "Global route after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Fill
# Plain fill only: the decap cells break Metal1 spacing next to some cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $backend_build/route_drc.rpt -drc_report_iter_step 10 -verbose 1
set_thread_count $::env(NUM_CORES)
remove_sram_blockages $sram_blockages
write_db $backend_build/6_route_first.odb
set sram_blockages [add_sram_blockages]

# Antennas
# They are repaired on the routed wires only. Repair at global route, with
# the channels still overflowing, spent over half an hour rerouting the
# diodes' nets. The diodes' nets are rerouted globally with the same
# tolerance of overflow, or the detailed router refuses their guides
# (DRT-0352).
set round 0
while {[check_antennas] > 0 && $round < $::env(ANTENNA_ITERATIONS)} {
  incr round
  remove_fillers
  repair_antennas sg13g2_antennanp {*}$congestion
  filler_placement $::env(FILL_CELLS)
  global_connect
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $backend_build/route_drc.rpt -verbose 1
  set_thread_count $::env(NUM_CORES)
}
check_antennas -report_file $backend_build/antennas.rpt
remove_sram_blockages $sram_blockages

report_design_area
write_db $backend_build/6_route.odb
