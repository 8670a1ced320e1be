# ============================================================================
# cts.tcl : clock trees, timing repair at both corners, legalization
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
# at most 8 sinks and the trunk is rebuffered every CTS_DISTANCE um.
#
# At the top, balancing the spine's registers against the channels' clock
# pins strung over a hundred delay buffers on each leaf and put the tree
# at 14 ns, so the top's tree is built without that balancing
# (CTS_MACRO_BALANCE=0) and hold repair takes up the difference.
set balance {-balance_levels}
if {[info exists ::env(CTS_MACRO_BALANCE)] && !$::env(CTS_MACRO_BALANCE)} {
  set balance {-delay_buffer_derate 0 -no_insertion_delay}
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_DISTANCE) {*}$balance -repair_clock_nets
source $::env(FLOW_DIR)/clock_balance.tcl
if {$::env(HARDENED) eq ""} {
  foreach root {clk_core clk_host} {
    puts "$root cells moved off the SRAM column: [::clock_balance::clear_macros $root]"
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement

# The built tree is then padded toward the level's clk_core insertion target
# (CTS_TARGET, slow corner), with hardened blocks' clock pins counted at their
# inner mean insertion (CTS_MACRO_OFFSETS: master and ns, from the block's
# routed clock report). See clock_balance.tcl.
if {[info exists ::env(CTS_TARGET)] && $::env(CTS_TARGET) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  set offsets [expr {[info exists ::env(CTS_MACRO_OFFSETS)] ? $::env(CTS_MACRO_OFFSETS) : {}}]
  balance_clock_tree clk_core clk_core $::env(CTS_TARGET) $::env(CTS_TOLERANCE) $offsets 5 \
    $reports/cts_balance.txt
}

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
