# ============================================================================
# place.tcl : timing-driven global placement, repair and detailed placement
# ============================================================================
source $::env(FLOW_DIR)/open.tcl
read_sdc $::env(SDC)

# The flow leaves scan_en free, so that repair buffers its fanout and shift
# paths are timed too. Sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# Clock gates and the spare flop drive are kept out of repair.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Cells spread to the target density, which leaves room for repair buffers
# and the clock tree on top of the 52% utilization.
set density $::env(PLACE_DENSITY)
set_routing_layers -signal Metal2-Metal5
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# chains by placement, then supplies of the cells that stitching added
source $::env(FLOW_DIR)/scan_stitch.tcl
global_connect

# Synthesis leaves one tie cell for each constant, which would reach every
# SRAM's tied pins across the channel. Each load gets a tie of its own.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# buffers for slew, capacitance and fanout, then setup repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
if {$::env(REPAIR_TIMING)} {
  repair_timing -setup -setup_margin 0.05 -max_passes 4
}
detailed_placement
check_placement -verbose

# repair buffers join the supplies
global_connect

write_db $level_dir/placed.odb

# timing at placement in the main mode
source $::env(FLOW_DIR)/timing.tcl
report_placed $reports/place_timing.txt
