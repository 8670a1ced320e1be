# ============================================================================
# eco_setup.tcl : wideband setup repair on the last routed wires
# ============================================================================
# The ECO repairs setup on the wires of the first route, and its hold repair
# in scan_shift and the last ECO's each lay the level's wires again. Weak
# gates that those routes leave on long nets can then miss setup at slow
# (0.94 ns on an xnor2_1 driving 88 fF into the carrier filter's terms).
# Setup in wideband is therefore repaired once more here, on the wires of
# the last route, extracted and scaled as sign-off scales them, at the slow
# corner alone, and the level is routed whole again.
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]

# The resizer reports each change to the global router and buffers long
# nets on its routes, which a session that starts from a routed database
# has not loaded; a global route loads them, and leaves the detailed wires
# that are extracted below.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -allow_congestion -congestion_iterations 50
extract_wires $level_dir/eco_setup
proc report_setup {file} {
  set report [open $file w]
  puts $report [format "%-28s %8.3f ns" wns [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $report [format "%-28s %8.3f ns" tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $report [format "%-28s %8.3f ns" hold [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $report
}
report_setup $reports/eco_setup_before.txt
puts [read [open $reports/eco_setup_before.txt]]

# ----------------------------------------------------------------------------
# repair
# ----------------------------------------------------------------------------
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set fillers [llength [lsearch -all [dict values $cells] {sg13g2_fill_*}]]
remove_fillers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# The repair sizes gates only: its buffering builds each net's tree from the
# global routes and stops on nets whose route it cannot follow (RSZ-0074).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes 5 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal

# Sizing alone took the flow's worst slack only from -0.356 to -0.330 ns:
# the worst paths keep gates of drive 1 on nets of about 300 um (an
# xnor2_1 at 0.94 ns into 88 fF, an o21ai_1 at 0.76 ns into 51 fF over
# 170 um). On the 20 worst paths to each endpoint within the margin, a
# buffer or inverter of drive 1 whose net spans over 150 um becomes drive
# 4, and any other gate of drive 1 gets a buf_4 beside it that takes all
# its loads.
set db [ord::get_db]
set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 20 \
            -slack_max $::env(ECO_SETUP_MARGIN)]
set weak {}
foreach end $ends {
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^sg13g2_.*_1$} $master] || [regexp {^sg13g2_(s?dfr|dll|slgcp|lgcp)} $master]} continue
    set dbnet [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$dbnet eq "NULL" || $dbnet eq ""} continue
    set box [$dbnet getTermBBox]
    if {([$box dx] + [$box dy]) / 1000.0 <= 150.0} continue
    dict set weak [get_full_name $pin] [list [get_full_name $cell] $master [$dbnet getName]]
  }
}
set report [open $reports/eco_setup_weak.txt w]
set index 0
dict for {pin entry} $weak {
  lassign $entry name master net
  set inst [$block findInst $name]
  if {[regexp {^sg13g2_(buf|inv)_1$} $master -> kind]} {
    $inst swapMaster [$db findMaster sg13g2_${kind}_4]
    puts $report [format "%-32s %-16s -> sg13g2_%s_4" $name $master $kind]
  } else {
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_setup_buffer_$index -net_name eco_setup_net_$index
    puts $report [format "%-32s %-16s -> eco_setup_buffer_%d" $name $master $index]
    incr index
  }
}
close $report
puts "eco_setup: [dict size $weak] weak drivers on paths within the margin"
report_setup $reports/eco_setup_repaired.txt
puts [read [open $reports/eco_setup_repaired.txt]]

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
set added [expr {[llength [$block getInsts]] + $fillers - [dict size $cells]}]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco_setup: $added cells added, $resized resized"

# ----------------------------------------------------------------------------
# routing
# ----------------------------------------------------------------------------
# The router cannot read back its own off-grid jogs at the partitions' and
# SRAMs' pins (DRT-1010), so the level is routed whole again, as in the ECO.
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

set marker_report $reports/eco_setup_drc.rpt
detailed_route -output_drc $marker_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
# The rounds hold the detailed routes to 90% of the kit's antenna ratios.
# The antenna check by process step (flow/antenna_strict.py) reads the
# kit's deck on the GDS and failed run r27's first top on the input of
# place6528 (buf_1) from Metal4 up, where the router's check read a
# cumulative ratio of 199.51 against 200. repair_antennas takes no margin
# on detailed routes, so the layers' ratios are lowered in the session for
# the rounds and set back before the database is written; on that top, 90%
# took that one net and no other.
proc scale_antenna_ratios {factor} {
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} continue
    set rule [$layer getDefaultAntennaRule]
    if {![info exists ::antenna_ratios([$layer getName])]} {
      set ::antenna_ratios([$layer getName]) [list [$rule getCAR] [$rule getPAR]]
    }
    lassign $::antenna_ratios([$layer getName]) car par
    $rule setCAR [expr {$car * $factor}]
    $rule setPAR [expr {$par * $factor}]
  }
}
scale_antenna_ratios 0.9
set antennas [check_antennas -report_file $reports/eco_setup_antennas_margin.txt]
for {set round 1} {$round <= 2 && $antennas > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 0
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  set marker_report $reports/eco_setup_drc_antenna$round.rpt
  detailed_route -output_drc $marker_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  set antennas [check_antennas -report_file $reports/eco_setup_antennas_margin.txt]
}
set margin_antennas $antennas
scale_antenna_ratios 1.0
set antennas [check_antennas -report_file $reports/eco_setup_antennas.txt]
check_placement -verbose

set markers 0
if {[file exists $marker_report]} {
  set markers [regexp -all -line {^violation type} [read [open $marker_report]]]
}
set report [open $reports/eco_setup.txt w]
puts $report [format "%-28s %8d" cells_added $added]
puts $report [format "%-28s %8d" cells_resized $resized]
puts $report [format "%-28s %8d" router_violations $markers]
puts $report [format "%-28s %8d" antenna_nets $antennas]
puts $report [format "%-28s %8d" antenna_nets_at_90_percent $margin_antennas]
close $report
puts [read [open $reports/eco_setup.txt]]

write_db $::env(OUT_ODB)
