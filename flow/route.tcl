# ============================================================================
# route.tcl : global routing, overflow check and antenna repair
# ============================================================================
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# diodes at the hardened channels' edges
# ----------------------------------------------------------------------------
# The channel's abstract has no antenna values, so a net that crosses its
# edge can break the rule in the GDS while check_antennas passes. Each
# channel input gets a diode beside its pin, and each gate that a channel
# output drives gets one beside it.
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tmrx_channel"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set places {}
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend places [list $x $y] }
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend places [[$load getInst] getLocation]
        }
      }
    }
    foreach place $places {
      set diode [odb::dbInst_create $block $diode_master edge_diode_$diodes]
      $diode setLocation {*}$place
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
if {$diodes} {
  puts "edge diodes: $diodes"
  global_connect
  detailed_placement
}

# Crowding Metal2 slows detailed routing most, so it keeps the most room.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15

# The router writes its congestion report only when it ends congested.
file delete -force $reports/congestion.rpt $reports/congestion_repair.rpt
global_route -allow_congestion -congestion_iterations 50 -verbose \
  -congestion_report_file $reports/congestion.rpt

# Detailed routing does not start on an overflowed global route, unless a
# run allows a few congested gcells (GRT_CONGESTION_LIMIT).
set overflow 0
if {[file exists $reports/congestion.rpt]} {
  set overflow [regexp -all -line {^violation type} [read [open $reports/congestion.rpt]]]
}
set report [open $reports/grt_overflow.txt w]
puts $report [format "%-28s %8d" congested_gcells $overflow]
close $report
if {$overflow > $::env(GRT_CONGESTION_LIMIT)} {
  error "global route: $overflow congested gcells, see $reports/congestion.rpt"
}

# ----------------------------------------------------------------------------
# timing repair on the global routes
# ----------------------------------------------------------------------------
# Hold reads worse here than on placement estimates, since the tree's wires
# now follow their routes. Repaired cells are routed again incrementally.
# A run can leave it out (GRT_REPAIR=0) where setup is missed by far and the
# repair would not end.
if {$::env(GRT_REPAIR)} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 4
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
}

# ----------------------------------------------------------------------------
# antennas
# ----------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $reports/grt_antennas.txt
check_placement -verbose
global_connect

write_db $level_dir/grt.odb

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_routed $reports/grt_timing.txt
report_corners $reports/grt_corners.txt
report_clocks_built $reports/grt_clocks.txt
