# ============================================================================
# tmrx_channel_wideband.sdc : channel constraints, clk_core at 135 MHz
# ============================================================================
set core_period      7.407
set core_uncertainty 0.222

source constraints/tmrx_channel_functional.sdc
