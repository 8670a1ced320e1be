# ============================================================================
# tmrx_crossings.sdc : bounds on the block's clock crossings
# ============================================================================
# No crossing relies on a clock relation. Each path is bounded to one period
# of its destination clock, so that held data has settled before the
# synchronized toggle or level that qualifies it is seen.
proc bound_crossing {from to period} {
  set_max_delay -ignore_clock_latency $period -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# host to core: applied fields under the apply toggle, and the host reset
# as seen on clk_core
bound_crossing clk_host clk_core $core_period

# core to host: status under the snapshot toggle, and the core reset as seen
# on clk_host
bound_crossing clk_core clk_host $host_period

# host to each source: the taken select through the switch's synchronizers
bound_crossing clk_host clk_wb $wb_period
bound_crossing clk_host clk_nb $nb_period

# each source to host: the switch states through synchronizers
bound_crossing clk_wb clk_host $host_period
bound_crossing clk_nb clk_host $host_period

# between the sources: each side's enable through the other's synchronizer
bound_crossing clk_wb clk_nb $nb_period
bound_crossing clk_nb clk_wb $wb_period

# The raw resets are asynchronous and reach only reset synchronizers, here
# and in the channels. The bound keeps the assertion within one clk_wb
# period of the pin.
set_max_delay -ignore_clock_latency $wb_period -from [get_ports {rst_core_n rst_host_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_host_n}]
