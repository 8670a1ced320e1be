# ============================================================================
# tmrx_channel_functional.sdc : channel clocks, ports and crossings
# ============================================================================

# ----------------------------------------------------------------------------
# clocks
# ----------------------------------------------------------------------------
set host_period      20.0
set host_uncertainty 0.6
set hold_uncertainty 0.05

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_host -period $host_period [get_ports clk_host]

set_clock_uncertainty -setup $core_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $host_uncertainty [get_clocks clk_host]
set_clock_uncertainty -hold  $hold_uncertainty [get_clocks {clk_core clk_host}]

# Functional operation holds both scan controls low, so the scan muxes of the
# registers and the reset bypass are fixed and shift paths are not timed here.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/tmrx_channel_ports.sdc

# ----------------------------------------------------------------------------
# port budgets: bb_ 40% and host ports 50% of the period outside the channel
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_outside   [at_mean_arrival clk_core]
set core_inputs    [get_ports {bb_data* bb_valid}]
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] $core_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_inputs

set host_outside   [at_mean_arrival clk_host]
set host_inputs    [get_ports {fo_ready cr_req cr_write cr_addr* cr_wdata*}]
set host_outputs   [get_ports {fo_data* fo_sof fo_last fo_valid cr_ack cr_rdata*}]
set_input_delay  {*}$host_outside -max [expr {0.50 * $host_period}] $host_inputs
set_input_delay  {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max [expr {0.50 * $host_period}] $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs

# The flow stitches chain 0 through the clk_core registers and chain 1
# through the clk_host registers. Outside shift the scan ports are timed on
# those clocks, at half the period, like ordinary ports.
set_input_delay  {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports {scan_in[0]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0]}]
set_input_delay  {*}$host_outside -max [expr {0.50 * $host_period}] [get_ports {scan_in[1]}]
set_input_delay  {*}$host_outside -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$host_outside -max [expr {0.50 * $host_period}] [get_ports {scan_out[1]}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {scan_out[1]}]

source constraints/tmrx_channel_crossings.sdc
