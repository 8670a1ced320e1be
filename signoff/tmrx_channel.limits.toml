# Morioka-TMRX channel partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # ceiling: twice the planned 16,000 cells of one channel

[limits]
ir_drop_pct = 2.0                  # the channel's share of the block's 3% static drop

[routing]
top_layer = "TopMetal1"            # channels use Metal1 to Metal5 and TopMetal1
top_supply_layer = "TopMetal1"

# Sample clock in wideband mode: 135 MHz, setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["wideband"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.222]

# Sample clock in narrowband mode: 42.8 MHz
[[timing.clock]]
name = "clk_core"
modes = ["narrowband"]
period_ns = 23.364
uncertainty_ns = [0.05, 0.701]

[[timing.clock]]
name = "clk_host"
modes = ["wideband", "narrowband"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift: 25 MHz on every register
[[timing.clock]]
name = "clk_scan"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
