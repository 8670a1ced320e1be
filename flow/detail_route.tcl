# ============================================================================
# detail_route.tcl : detailed routing on the global routes
# ============================================================================
source $::env(FLOW_DIR)/open.tcl

# The router's later passes gain nothing on markers that it cannot remove,
# so the passes are capped and the markers left are reported.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -save_guide_updates -verbose 1

# report: markers left by the router, wire length and vias
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [read [open $reports/route_drc.rpt]]]
}
set report [open $reports/route.txt w]
puts $report [format "%-28s %8d" router_violations $markers]
close $report
puts [read [open $reports/route.txt]]

write_db $level_dir/routed.odb
