# Placement stage

source flow/common.tcl
read_db $flow_build/3_pdn.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dllr* sg13g2_dlh*}]

# The clock and reset multiplexers of the wrappers keep their cells.
set_dont_touch [get_cells {u_*_mux.u_mux u_*_sync.u_bypass}]

# Functional constraints, with scan_en left free, unlike in sign-off, and
# given the budget that shifting leaves it (SCAN_ENABLE_BUDGET). Held at 0 its
# net would be skipped by repair, and without a bound it would become one long
# buffer chain. They are read again once the lockup latches exist.
proc read_flow_constraints {} {
  read_mode_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
  set_max_delay $::env(SCAN_ENABLE_BUDGET) -from [get_ports scan_en]
}
read_flow_constraints

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
repair_design

source flow/scan_stitch.tcl
source flow/port_buffers.tcl
port_buffers_insert sg13g2_buf_4 {clk_smp clk_fec pclk scan_clk}
global_connect
read_flow_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_design_area
report_worst_slack -max
write_db $flow_build/4_place.odb
