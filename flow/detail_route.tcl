# ============================================================================
# detail_route.tcl : detailed routing on the global routes
# ============================================================================
source $::env(FLOW_DIR)/open.tcl

detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
  -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1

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
