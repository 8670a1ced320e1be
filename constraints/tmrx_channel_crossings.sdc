# ============================================================================
# tmrx_channel_crossings.sdc : bounds on the clk_core and clk_host crossings
# ============================================================================

# No crossing relies on a clock relation, and each path is bounded to one
# period of its destination clock, so that held data has settled before the
# synchronized toggle or level that qualifies it is seen.

# clk_host to clk_core: applied fields under the apply toggle, the channel
# enable and the reader's busy levels through synchronizers
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_host] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]

# clk_core to clk_host: status under the snapshot toggle, the last word
# address under the full level, the full levels and the channel reset
# through synchronizers
set_max_delay -ignore_clock_latency $host_period -from [get_clocks clk_core] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]

# The raw resets are asynchronous and reach only reset synchronizers, which
# release them on each clock. The bound keeps the assertion within one core
# period of the pin.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_host_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_host_n}]
