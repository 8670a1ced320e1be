# ============================================================================
# tmrx_wideband.sdc : wideband constraints without setup and hold slack
# ============================================================================
source constraints/tmrx_wideband.sdc

# Uncertainty over any path's slack, so that both verdicts must fail
set_clock_uncertainty -setup 10.0 [all_clocks]
set_clock_uncertainty -hold  5.0  [all_clocks]
