# Morioka-TMRX block top: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                      # ceiling: twice the planned 14,000 cells of the top level

[limits]
ir_drop_pct = 1.0                  # the top's share of the block's 3% static drop

[routing]
top_layer = "TopMetal1"            # TopMetal2 carries power only
top_supply_layer = "TopMetal2"

# Clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["wideband"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.222]

[[timing.clock]]
name = "clk_core"
modes = ["narrowband"]
period_ns = 23.364
uncertainty_ns = [0.05, 0.701]

[[timing.clock]]
name = "clk_wb"
modes = ["wideband", "narrowband"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.222]

[[timing.clock]]
name = "clk_nb"
modes = ["wideband", "narrowband"]
period_ns = 23.364
uncertainty_ns = [0.05, 0.701]

[[timing.clock]]
name = "clk_host"
modes = ["wideband", "narrowband"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_scan"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# West, down-converter: samples in and frequency word out on the selected source clock, 65% each way
[[timing.port]]
name = "dc_*"
modes = ["wideband", "narrowband"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# East, frames on clk_host, 45%
[[timing.port]]
name = "frm_*"
modes = ["wideband", "narrowband"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# East, registers on clk_host, 40%
[[timing.port]]
name = "reg_*"
modes = ["wideband", "narrowband"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# South, scan chains on clk_scan, 50%
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: one sample per core cycle, no stalls, from the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0
