# ============================================================================
# open.tcl : kit views, thread count and the previous checkpoint
# ============================================================================
set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set reports   $level_dir/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# kit and block views
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
# The slow corner until placement, the slow and fast corners from the clock
# tree on, or for a timing view the one corner that it is for
if {[info exists ::env(VIEW_LIBS)]} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
} elseif {[info exists ::env(CORNERS)]} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIB_SLOW)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(LIB_FAST) $::env(MACRO_LIB_FAST)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIB_SLOW)] {
    read_liberty $lib
  }
}

# RC per layer from the kit's flow settings, once a design is loaded
set rc_settings $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The start is a netlist for the floorplan and a checkpoint afterwards.
if {[info exists ::env(START_ODB)]} {
  read_db $::env(START_ODB)
  set block [ord::get_db_block]
  source $rc_settings
}
