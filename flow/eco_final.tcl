# ============================================================================
# eco_final.tcl : last repair on routed wires, then the level routed again
# ============================================================================
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]

# The ECO's whole new route still moves a few wires past the margins that
# its repair left: sign-off of run r22 read seven spine drivers of the top
# up to 325.6 fF against 300, and hold in scan_shift 0.16 to 0.19 ns worse
# at slow than the ECO had left (-0.142 ns at reg_rdata[0], -0.112 ns into
# config_core[14]). Those are repaired here once more on the routed wires,
# scaled as sign-off scales them, with wider margins. The session loads the
# slow corner alone (VIEW_CORNER), where both misses lie: with the fast one
# as well, a 0.2 ns hold margin took 1,200 buffers on shift paths that pass
# at fast.
extract_wires $level_dir/eco_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_final_before.txt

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

# The repair on extracted wires sizes its buffers on estimates (EST-0027)
# and leaves nets that case analysis holds constant alone, so weak drivers
# of long nets stayed: sign-off of run r23 read a buf_1 driving 1,014 um
# (place6433, 314.8 fF against 300) and the inv_1 of the inverted scan_mode
# driving 2,057 um to nine loads (2.659 ns against 2.507). Such wires take
# about 0.3 fF/um at slow there, so a buffer or inverter of drive 1 whose
# net spans over 650 um, or of drive 2 over 1,300 um, becomes drive 4.
set db [ord::get_db]
set report [open $reports/eco_final_upsized.txt w]
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv)_([12])$} $name -> kind drive]} continue
  set box [$net getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / 1000.0}]
  if {$span <= 650.0 * $drive} continue
  $inst swapMaster [$db findMaster sg13g2_${kind}_4]
  puts $report [format "%-32s %-14s %8.1f um  -> sg13g2_%s_4" [$inst getName] $name $span $kind]
  incr upsized
}
close $report
puts "eco_final: $upsized drivers of long nets upsized"

# A scan lockup latch comes in one drive only (sg13g2_dllrq_1), and the
# repair left one driving a wire buffer 1,099 um away: sign-off of the top
# after run r26 read 313.2 fF on scan_lockup_23200/Q against 300, once the
# whole route had been laid again. A lockup latch whose net spans over
# 650 um, the span at which a drive-1 buffer is upsized above, gets a buf_4
# beside it. The latch holds its data for half a clk_scan cycle, so the
# buffer's delay costs shift paths nothing that sign-off does not check.
set master [$db findMaster sg13g2_buf_4]
set report [open $reports/eco_final_lockups.txt w]
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dllrq_1"} continue
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  set box [$net getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / 1000.0}]
  if {$span <= 650.0} continue
  lassign [[$inst findITerm Q] getAvgXY] found x y
  if {!$found} { lassign [$inst getLocation] x y }
  set buffer [odb::dbInst_create $block $master eco_final_lockup_$buffered]
  set long [odb::dbNet_create $block eco_final_lockup_net_$buffered]
  $long setSigType SIGNAL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $long
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $long
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts $report [format "%-32s %8.1f um  -> %s" [$inst getName] $span [$buffer getName]]
  incr buffered
}
close $report
puts "eco_final: $buffered lockup latches of long nets buffered"

repair_design -slew_margin 10 -cap_margin 10

# Paths from the west inputs are left out of this hold repair. Their
# registers' D pins are never loaded in shift and the ECO's repair has
# already padded them for sign-off there, while one more delay cell costs
# more wideband setup than those paths have.
if {[info exists ::env(ECO_FINAL_HOLD_MARGIN)]} {
  set_false_path -hold -from [get_ports {dc_i* dc_q* dc_valid}]
  repair_timing -hold -hold_margin $::env(ECO_FINAL_HOLD_MARGIN) -max_buffer_percent 5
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
set added [expr {[llength [$block getInsts]] + $fillers - [dict size $cells]}]
puts "eco_final: $added cells added"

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

set marker_report $reports/eco_final_drc.rpt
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
set antennas [check_antennas -report_file $reports/eco_final_antennas_margin.txt]
for {set round 1} {$round <= 2 && $antennas > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 0
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  set marker_report $reports/eco_final_drc_antenna$round.rpt
  detailed_route -output_drc $marker_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  set antennas [check_antennas -report_file $reports/eco_final_antennas_margin.txt]
}
set margin_antennas $antennas
scale_antenna_ratios 1.0
set antennas [check_antennas -report_file $reports/eco_final_antennas.txt]
check_placement -verbose

set markers 0
if {[file exists $marker_report]} {
  set markers [regexp -all -line {^violation type} [read [open $marker_report]]]
}
set report [open $reports/eco_final.txt w]
puts $report [format "%-28s %8d" cells_added $added]
puts $report [format "%-28s %8d" router_violations $markers]
puts $report [format "%-28s %8d" antenna_nets $antennas]
puts $report [format "%-28s %8d" antenna_nets_at_90_percent $margin_antennas]
close $report
puts [read [open $reports/eco_final.txt]]

write_db $::env(OUT_ODB)
