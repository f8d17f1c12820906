# Icecap-CRX sign-off limits, from the specification's targets
kind = "block"
kit = "ihp-sg13g2"

# planned size: about 64,000 cells at the narrowest symbol width (6 bits),
# against a first estimate of 32,000
cells = 64000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, with 3% of the period as setup uncertainty
[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.219]

[[timing.clock]]
name = ["clk_fec"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# functional ports, referred to the clock at our pin
[[timing.port]]
name = ["adc_data*", "adc_valid"]
modes = ["func"]
input_ns = [0.3, 3.3]
against = "pin"

[[timing.port]]
name = ["tune_word*", "tune_strobe"]
modes = ["func"]
output_ns = [0.0, 2.9]
against = "pin"

[[timing.port]]
name = ["soft_data*", "soft_valid", "soft_ready"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
against = "pin"

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# scan mode: every port on scan_clk, half the period outside
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0
against = "pin"

# throughput and loop latency, from the bench's workload
[[goal]]
figure = "bench_symbols_per_kcycle"
min = 3996

[[goal]]
figure = "bench_max_adc_to_tuning_cycles"
max = 8

# outline at RTL freeze: 1.6:1 at 54% starting utilization gives a die of
# 2,019.36 x 1,262.52 um (2,549,476 um2); 1% either way
[[goal]]
figure = "die_area_um2"
min = 2524000
max = 2575000
