# ============================================================================
# detail_route.tcl : fillers, detailed routing and antenna repair
# ============================================================================
source $::env(FLOW_DIR)/open.tcl

# Fillers go in ahead of the router, so that it sees their Metal1 rails.
# Plain fillers only, because the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

# The router's later passes gain nothing on markers that it cannot remove,
# so the passes are capped and the markers left are reported.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
proc route_pass {tag} {
  global reports
  set ::marker_report $reports/route_drc$tag.rpt
  detailed_route -output_drc $::marker_report -drc_report_iter_step 1 \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -save_guide_updates -verbose 1
}
route_pass ""

# Antenna repair on the global routes works from estimates. Nets that
# break the rule on their detailed routes get diodes and are routed again,
# for at most two rounds.
set antennas [check_antennas -report_file $reports/route_antennas.txt]
for {set round 1} {$round <= 2 && $antennas > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  route_pass _antenna$round
  set antennas [check_antennas -report_file $reports/route_antennas.txt]
}

# report: markers left by the router and nets over the antenna rule
set markers 0
if {[file exists $::marker_report]} {
  set markers [regexp -all -line {^violation type} [read [open $::marker_report]]]
}
set report [open $reports/route.txt w]
puts $report [format "%-28s %8d" router_violations $markers]
puts $report [format "%-28s %8d" antenna_nets $antennas]
close $report
puts [read [open $reports/route.txt]]

write_db $level_dir/routed.odb
