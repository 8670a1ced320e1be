# ============================================================================
# tmrx_channel_narrowband.sdc : channel constraints, clk_core at 42.8 MHz
# ============================================================================
set core_period      23.364
set core_uncertainty 0.701

source constraints/tmrx_channel_functional.sdc
