# ============================================================================
# pdn_channel.tcl : channel power grid with TopMetal1 supply pins
# ============================================================================
source $::env(FLOW_DIR)/open.tcl

# supplies of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# core grid: Metal1 rails under TopMetal1 straps, pins on TopMetal1
# ----------------------------------------------------------------------------
# The straps are 75.6 um apart, 20 rows, so every row is fed every 75.6 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid: Metal5 straps across the macros' Metal4 supply pins
# ----------------------------------------------------------------------------
# The kit's SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 only, so
# horizontal Metal5 straps cross them and TopMetal1 picks the straps up.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -halo {2 2 2 2} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 10.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# pdngen also makes pins of the rails and straps that end on the die edge.
# The supply pins are rebuilt from the TopMetal1 shapes alone.
foreach net {VDD VSS} {
  set term  [$block findBTerm $net]
  set boxes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  set pin   [odb::dbBPin_create $term]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  foreach box $boxes {
    odb::dbBox_create $pin $layer {*}$box
  }
  $pin setPlacementStatus FIRM
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
set report [open $reports/pdn.txt w]
puts $report [format "%-28s %8d" unconnected_supply_pins $unconnected]
close $report
puts [read [open $reports/pdn.txt]]

write_db $level_dir/pdn.odb
