# ============================================================================
# eco.tcl : one mode's repair on the routed database, routed again
# ============================================================================
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set mode $::env(ECO_MODE)

# Repair works on extracted wires. Placement estimates miss the detours
# round the SRAM column, which left slew and capacitance over the SRAMs'
# limits at 18 and 20 pins after routing.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $level_dir/eco_$mode.spef
read_spef $level_dir/eco_$mode.spef
report_routed $reports/eco_${mode}_before.txt

# ----------------------------------------------------------------------------
# repair
# ----------------------------------------------------------------------------
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
if {"design" in $::env(ECO_STEPS)} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {"hold" in $::env(ECO_STEPS)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
}

# Only new and resized cells move in legalization.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_connect

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} { incr added }
}
puts "eco $mode: $added cells added"
set report [open $reports/eco_${mode}.txt w]
puts $report [format "%-28s %8d" cells_added $added]
close $report

# A mode's repair that others follow is written unrouted, and the last one
# routes the block again.
if {!$::env(ECO_ROUTE)} {
  write_db $::env(OUT_ODB)
  exit
}

# ----------------------------------------------------------------------------
# routing and fill
# ----------------------------------------------------------------------------
# The router cannot read back its own off-grid jogs beside the SRAMs
# (DRT-1010, which stops it), so the whole block is routed again, with the
# layer adjustments of the first global route.
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -congestion_iterations 50
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
detailed_placement
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/eco_${mode}_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
check_placement -verbose

set markers 0
if {[file exists $reports/eco_${mode}_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [read [open $reports/eco_${mode}_drc.rpt]]]
}
set report [open $reports/eco_${mode}.txt a]
puts $report [format "%-28s %8d" router_violations $markers]
puts $report [format "%-28s %8d" antenna_nets $antennas]
close $report

write_db $::env(OUT_ODB)
