# Antenna repair and fill of the patched database, in a session of its own

# In the patch session, repair_antennas stopped with signal 11 inside
# RepairAntennas::setDiodeLoc (dbInst::getBBox) once the cone repairs had
# run a second incremental global route, so the repair starts afresh here
# from the routed database.
source flow/common.tcl
source flow/sram_blockages.tcl
set eco_build $::env(ECO_BUILD)
read_db $::env(ANTENNA_INPUT)
set ::clock_tree_built 1
read_mode_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set congestion {}
if {$::env(ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}
set sram_blockages [add_sram_blockages]
global_route -start_incremental
global_route -end_incremental {*}$congestion

set antenna_round 0
while {[check_antennas] > 0 && $antenna_round < $::env(ANTENNA_ITERATIONS)} {
  incr antenna_round
  repair_antennas sg13g2_antennanp {*}$congestion
  global_connect
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $eco_build/antenna_drc.rpt -verbose 1
  set_thread_count $::env(NUM_CORES)
}
remove_sram_blockages $sram_blockages

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $eco_build/patch_antennas.rpt
report_design_area
write_db $::env(ANTENNA_OUTPUT)
