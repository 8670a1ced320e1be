# ============================================================================
# tmrx_wideband.sdc : block constraints, clk_core from clk_wb
# ============================================================================
set core_master      clk_wb
set core_period      7.407
set core_uncertainty 0.222

source constraints/tmrx_functional.sdc
