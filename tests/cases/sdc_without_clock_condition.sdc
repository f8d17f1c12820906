# Bad input of scripts/handoff/post_layout_sdc.py, written by the project:
# a mode's constraints without the flow's conditional set_propagated_clock
# block, which the hand-off writer must refuse.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
set_case_analysis 1 [get_ports test_mode]
