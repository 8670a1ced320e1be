# ============================================================================
# cts_top.tcl : top clock trunk, trees, balancing and timing repair
# ============================================================================
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# clk_core trunk
# ----------------------------------------------------------------------------
# The clock switch stands at the spine's west end beside its sources, and
# the tree's root at the spine's middle, between the two pairs of channel
# clock pins. A buf_16 every CTS_TRUNK_PITCH um along the switch's row
# carries clk_core there. Left to the tree builder, the 1.4 mm from the
# switch to the sinks' centre was one repair buffer on the scan mux's weak
# output, and the tree reached 3.7 to 6.6 ns.
set dbu    [$block getDbUnitsPerMicron]
set switch [[[$block findNet clk_core] getFirstOutput] getInst]
lassign [$switch getLocation] x y
set middle [expr {[[$block getDieArea] xMax] / 2}]
set pitch  [expr {round($::env(CTS_TRUNK_PITCH) * $dbu)}]
set x      [expr {$x + [[$switch getMaster] getWidth] + round(5 * $dbu)}]
set trunk  0
while {1} {
  insert_buffer -net clk_core -buffer_cell sg13g2_buf_16 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clk_core_trunk_$trunk -net_name clk_core_trunk_$trunk
  incr trunk
  if {$x >= $middle} break
  set x [expr {min($x + $pitch, $middle)}]
}
puts "clk_core trunk: $trunk buffers"
detailed_placement

# ----------------------------------------------------------------------------
# clock trees
# ----------------------------------------------------------------------------
# The tree builder works on the nets that reach clock pins, so that the
# trunk is kept as placed. The kit's fanout limit of 8 holds on clock nets
# too. The channels' pins are balanced afterwards, by padding (see
# clock_balance.tcl): balanced against their Liberty insertion by the tree
# builder, they took over a hundred delay buffers a leaf.
set sink_nets {}
foreach pin [sta::all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} { lappend sink_nets [get_full_name $net] }
}
set sink_nets [lsort -unique $sink_nets]
clock_tree_synthesis -clk_nets $sink_nets -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_DISTANCE) -delay_buffer_derate 0 -no_insertion_delay
set_placement_padding -global -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------------
# balancing
# ----------------------------------------------------------------------------
# clk_core goes to the block's insertion target with the channels' pins
# counted at the channels' own mean insertion, and clk_host to its latest
# sink, for hold between the top and the channels.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
balance_clock_tree clk_core clk_core $::env(CTS_TARGET) $::env(CTS_TOLERANCE) \
  $::env(CTS_MACRO_OFFSETS) 5 $reports/cts_balance.txt
set host_latest [tcl::mathfunc::max {*}[dict values [::clock_balance::arrivals clk_host $::env(CTS_HOST_OFFSETS)]]]
balance_clock_tree clk_host_pin clk_host [expr {$host_latest - $::env(CTS_TOLERANCE)}] $::env(CTS_TOLERANCE) \
  $::env(CTS_HOST_OFFSETS) 5 $reports/cts_balance_host.txt

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once it exists.
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clocks_built $reports/cts_clocks_before.txt

# ----------------------------------------------------------------------------
# timing repair at the slow and fast corners
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect

write_db $level_dir/cts.odb

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
report_placed $reports/cts_timing.txt
report_corners $reports/cts_corners.txt
report_clocks_built $reports/cts_clocks.txt
