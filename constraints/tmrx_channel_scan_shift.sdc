# ============================================================================
# tmrx_channel_scan_shift.sdc : channel constraints in scan shift at 25 MHz
# ============================================================================
set scan_period      40.0
set scan_uncertainty 1.2
set hold_uncertainty 0.05

# ----------------------------------------------------------------------------
# clocks
# ----------------------------------------------------------------------------
# In shift both clock ports carry the tester's clk_scan, so every register of
# the channel is timed on the one clock.
create_clock -name clk_scan -period $scan_period [get_ports {clk_core clk_host}]
set_clock_uncertainty -setup $scan_uncertainty [get_clocks clk_scan]
set_clock_uncertainty -hold  $hold_uncertainty [get_clocks clk_scan]

# Shift holds scan_mode and scan_en high: the reset bypass keeps the
# synchronized resets inactive and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/tmrx_channel_ports.sdc

# ----------------------------------------------------------------------------
# port budgets: 50% of the shift period outside the channel
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Every register runs on clk_scan in shift, so the functional ports are timed
# against it too and none is left unconstrained.
set scan_outside [at_mean_arrival clk_scan]
set inputs  [get_ports -filter "direction == input" {bb_* fo_* cr_* scan_in*}]
set outputs [all_outputs]
set_input_delay  {*}$scan_outside -max [expr {0.50 * $scan_period}] $inputs
set_input_delay  {*}$scan_outside -min 0.0 $inputs
set_output_delay {*}$scan_outside -max [expr {0.50 * $scan_period}] $outputs
set_output_delay {*}$scan_outside -min 0.0 $outputs

# The raw resets are asynchronous and reach only reset synchronizers, which
# the bypass holds inactive in shift.
set_max_delay -ignore_clock_latency $scan_period -from [get_ports {rst_core_n rst_host_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_host_n}]
