# ============================================================================
# cts.tcl : channel clock trees, timing repair and legalization
# ============================================================================
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/timing.tcl
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# clock trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most 8 sinks and the trunk is rebuffered every CTS_DISTANCE um. The top
# builds its trees with flow/cts_top.tcl.
estimate_parasitics -placement
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_DISTANCE) -balance_levels -repair_clock_nets
source $::env(FLOW_DIR)/clock_balance.tcl
foreach root {clk_core clk_host} {
  puts "$root cells moved off the SRAM column: [::clock_balance::clear_macros $root]"
}
set_placement_padding -global -left 1 -right 1
detailed_placement

# The built tree is then padded toward the channel's clk_core insertion
# target (CTS_TARGET, slow corner). See clock_balance.tcl.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
balance_clock_tree clk_core clk_core $::env(CTS_TARGET) $::env(CTS_TOLERANCE) {} 5 $reports/cts_balance.txt

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once it exists.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clocks_built $reports/cts_clocks_before.txt

# ----------------------------------------------------------------------------
# timing repair at the slow and fast corners
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 4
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
