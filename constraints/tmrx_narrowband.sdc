# ============================================================================
# tmrx_narrowband.sdc : block constraints, clk_core from clk_nb
# ============================================================================
set core_master      clk_nb
set core_period      23.364
set core_uncertainty 0.701

source constraints/tmrx_functional.sdc
