# ============================================================================
# abstract.tcl : channel LEF and slow-corner Liberty for the top
# ============================================================================
source $::env(FLOW_DIR)/open.tcl

# The view session leaves the clock ports undriven, because the timing model
# would otherwise count their driver into every arc.
set ::tmrx_view 1
read_sdc $::env(SDC)
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
write_timing_model -library_name ${level}_slow -cell_name $level $level_dir/${level}_slow.lib
