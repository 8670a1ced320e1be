# ============================================================================
# abstract.tcl : a level's LEF and one corner's Liberty
# ============================================================================
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/timing.tcl

# The view session leaves the clock ports undriven, because the timing model
# would otherwise count their driver into every arc.
set routed [expr {[file rootname [file tail $::env(START_ODB)]] eq "final"}]
set ::clock_tree_built $routed
set ::tmrx_view 1

# The timing model takes arcs only from clocks at ports, and the top's west
# ports and even scan chains are timed on clk_core, which its constraints
# generate inside. The top's view therefore times them from clk_wb, the
# source that clk_core carries in wideband, the mode of every view. Its
# constraints are read as before the tree, since a port delay counted from
# a clock pin cannot be replaced, and its clocks are propagated after.
if {$level eq "tmrx"} {
  set ::clock_tree_built 0
  read_sdc $::env(SDC)
  set core_inputs  [get_ports {dc_i* dc_q* dc_valid scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
  set core_outputs [get_ports {dc_freq* dc_source scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
  unset_input_delay $core_inputs
  unset_output_delay $core_outputs
  delete_generated_clock [get_clocks clk_core]
  set_input_delay  0 -clock clk_wb $core_inputs
  set_output_delay 0 -clock clk_wb $core_outputs
  if {$routed} {
    set_propagated_clock [all_clocks]
  }
} else {
  read_sdc $::env(SDC)
}

# Each level bounds its raw resets itself. Its view carries no check on them,
# because a parent, which has no clock on those pins, would count such a
# check as an unconstrained endpoint.
set_false_path -from [get_ports {rst_core_n rst_host_n}]

# extracted wires once routed, estimates before
if {$routed} {
  extract_wires $level_dir/abstract
} else {
  estimate_parasitics -placement
}

# one corner in each session, so that no view takes another's delays
set corner $::env(VIEW_CORNER)
# The LEF obstructs the level's own shapes, bloated by one spacing. With
# every used layer obstructed whole, the router found no access to any pin
# of the channel (DRT-0073), and the top keeps its signals off the channels
# by obstructions of its own (flow/floorplan_top.tcl). The LEF also declares
# its origin and X and Y symmetry, because the top places the north channels
# MX. Without them KLayout drew those channels one channel height too low.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 1 $level_dir/$level.lef
  set file [open $level_dir/$level.lef]
  set text [read $file]
  close $file
  regsub {(\n  FOREIGN \S+ 0 0 ;)} $text "\n  ORIGIN 0 0 ;\\1" text
  regsub {(\n  SIZE [^;]+;)} $text "\\1\n  SYMMETRY X Y ;" text
  set file [open $level_dir/$level.lef w]
  puts -nonewline $file $text
  close $file
}
write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib
