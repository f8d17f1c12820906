# Clock trees, scan mode: delay chains at the inputs, then hold repair

source flow/common.tcl
source flow/port_delay.tcl
set backend_build $::env(BACKEND_BUILD)
read_db $backend_build/5_cts_func.odb
set ::clock_tree_built 1
read_mode_sdc $::env(SCAN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dllr* sg13g2_dlh*}]
estimate_parasitics -placement
report_worst_slack -min

# Input delay chains
set headroom [port_headroom_read $backend_build/port_headroom.txt]
puts "Port delay cells: [port_delay_build $headroom $::env(PORT_DELAY_MARGIN)]"
report_worst_slack -min

# Hold repair
# Scan-mode setup has half the scan_clk period, so the setup margin here
# does not protect functional paths. The chains above take the ports' share
# as far as functional setup allows, and repair keeps off the paths from the
# inputs, where it would spend the functional slack. That leaves the
# crossings between trees and the shift paths.
set_false_path -hold -from [all_inputs]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20 -verbose
unset_path_exceptions -hold -from [all_inputs]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
}
report_worst_slack -max
report_worst_slack -min
report_design_area
write_db $backend_build/5_cts.odb
