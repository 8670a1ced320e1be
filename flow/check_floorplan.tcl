# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# Run with LEVEL, ODB and MODES set. Each mode's constraints are read in a
# session of their own, which this script starts for itself with MODE set.
source $::env(FLOW_DIR)/open.tcl
read_db $::env(ODB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set failed 0

proc result {ok item text} {
  global failed
  if {!$ok} { incr failed }
  puts [format "%-5s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc inside {box outer} {
  expr {[$box xMin] >= [$outer xMin] && [$box yMin] >= [$outer yMin] &&
        [$box xMax] <= [$outer xMax] && [$box yMax] <= [$outer yMax]}
}
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# ============================================================================
# constraints of one mode
# ============================================================================
if {[info exists ::env(MODE)]} {
  source $rc_settings

  # Every object query must match something, since a constraint that names
  # nothing constrains nothing.
  set unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [checked_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::unmatched "COMMAND [lindex $args end]"
      }
      return $found
    }]
  }
  read_sdc $::env(SDC)
  result [expr {![llength $unmatched]}] "sdc/$::env(MODE)/matches" [join $unmatched ", "]

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [string trim [sta::redirect_string_end]]
  set listed 0
  regexp {There are (\d+) unconstrained endpoints} $text -> listed

  # check_setup lists the first stages of the reset synchronizers that take
  # a raw reset on D, although the raw resets' set_max_delay bounds them.
  # An endpoint with such a path is not counted.
  set unconstrained {}
  foreach line [lrange [split $text \n] 1 end] {
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin] || ![llength [find_timing_paths -to $pin -path_delay max]]} {
      lappend unconstrained [string trim $line]
    }
  }
  set bounded [expr {$listed - [llength $unconstrained]}]
  result [expr {![llength $unconstrained]}] "sdc/$::env(MODE)/endpoints" \
    "[llength $unconstrained] unconstrained endpoints, $bounded more bounded by set_max_delay only\
    [join [lrange $unconstrained 0 4] ", "]"
  exit [expr {$failed ? 1 : 0}]
}

# ============================================================================
# outline and utilization
# ============================================================================
set core [$block getCoreArea]
set die  [$block getDieArea]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set width  [um [$die dx]]
set height [um [$die dy]]

if {$level eq "tmrx_channel"} {
  # The outline is fixed at 52% of the routed cell area, which the placed
  # channel reaches once the tree and its repairs are in.
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  result [expr {$utilization >= 0.46 && $utilization <= 0.56}] utilization \
    [format "%.3f of %.0f x %.0f um (0.46 to 0.56 after placement repair)" $utilization $width $height]
} else {
  set aspect [expr {$width / $height}]
  result [expr {abs($aspect - 1.30) <= 0.05}] aspect [format "%.3f of %.0f x %.0f um" $aspect $width $height]
}

# ============================================================================
# macros: legal, in place and oriented
# ============================================================================
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![inside $box $core]} { lappend illegal "[$inst getName] outside the core" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "[$inst getName] not fixed" }
  if {[$box xMin] % 5 || [$box yMin] % 5} { lappend illegal "[$inst getName] off the 5 nm grid" }
  foreach other $macros {
    if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0 && [overlap $box [$other getBBox]]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
result [expr {![llength $illegal]}] macros/legal [expr {[llength $illegal] ? [join $illegal ", "] : "[llength $macros] macros"}]

set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
set orientations [lmap inst $sorted {$inst getOrient}]
if {$level eq "tmrx_channel"} {
  # one column on the west edge from the south edge, MX below R0 in each
  # pair, 100 um pin channels and 7.56 um between the pairs
  set west [lsort -unique [lmap inst $sorted {expr {[[$inst getBBox] xMin] == [$core xMin]}}]]
  set gaps {}
  foreach lower [lrange $sorted 0 end-1] upper [lrange $sorted 1 end] {
    lappend gaps [format %.1f [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]]
  }
  set ok [expr {[llength $sorted] == 4 && $orientations eq {MX R0 MX R0} && $west eq {1}
                && [lindex $gaps 0] == 100.0 && [lindex $gaps 2] == 100.0 && [lindex $gaps 1] == 7.6
                && [[lindex $sorted 0] getBBox] ne "" && [[[lindex $sorted 0] getBBox] yMin] == [$core yMin]}]
  result $ok macros/orientation "from south: $orientations, gaps $gaps um, on the west edge: $west"
} else {
  set ok [expr {[llength $sorted] == 4 && $orientations eq {R0 R0 MX MX}}]
  set spine [expr {[um [[[lindex $sorted 2] getBBox] yMin]] - [um [[[lindex $sorted 1] getBBox] yMax]]}]
  set gap   [expr {[um [[[lindex $sorted 1] getBBox] xMin]] - [um [[[lindex $sorted 0] getBBox] xMax]]}]
  set margin [um [[[lindex $sorted 0] getBBox] xMin]]
  result [expr {$ok && abs($spine - 240.0) < 1 && abs($gap - 40.0) < 1 && abs($margin - 20.0) < 1}] macros/orientation \
    [format "from south: %s, spine %.1f um, gap %.1f um, margin %.1f um" $orientations $spine $gap $margin]
}

# ============================================================================
# keep-outs: no cell within 2 um of a macro, none in the top's gap or margins
# ============================================================================
set intruders {}
set keep 2.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    set halo [odb::Rect]
    $halo init [expr {[$mbox xMin] - round($keep * $dbu)}] [expr {[$mbox yMin] - round($keep * $dbu)}] \
      [expr {[$mbox xMax] + round($keep * $dbu)}] [expr {[$mbox yMax] + round($keep * $dbu)}]
    if {[overlap $box $halo]} { lappend intruders [$inst getName] }
  }
  if {$level eq "tmrx"} {
    set x1 [um [$box xMin]]
    set y1 [um [$box yMin]]
    set x2 [um [$box xMax]]
    set y2 [um [$box yMax]]
    if {$x1 < 20 || $y1 < 20 || $x2 > $width - 20 || $y2 > $height - 20} { lappend intruders [$inst getName] }
  }
}
result [expr {![llength $intruders]}] keep_out "[llength $intruders] cells inside [join [lrange $intruders 0 4] {, }]"

# ============================================================================
# pins: sides, layers and clocks
# ============================================================================
set misplaced {}
set layers {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set box  [$term getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set layer ""
  foreach pin [$term getBPins] { foreach shape [$pin getBoxes] { set layer [[$shape getTechLayer] getName] } }
  dict set layers $layer 1
  if {$level eq "tmrx_channel"} {
    set ok [expr {$y >= $height - 1 && $layer eq "Metal4"}]
    if {[string match clk_* $name]} { set ok [expr {$ok && abs($x - $width / 2) <= 50}] }
  } else {
    set spine_low  [um [[[lindex $sorted 1] getBBox] yMax]]
    set spine_high [um [[[lindex $sorted 2] getBBox] yMin]]
    set gap_low    [um [[[lindex $sorted 0] getBBox] xMax]]
    set gap_high   [um [[[lindex $sorted 1] getBBox] xMin]]
    if {[regexp {^(dc_|clk_wb|clk_nb|rst_core_n)} $name]} {
      set ok [expr {$x <= 1 && $y > $spine_low && $y < $spine_high && $layer in {Metal3 Metal5}}]
    } elseif {[regexp {^(frm_|reg_|clk_host|rst_host_n)} $name]} {
      set ok [expr {$x >= $width - 1 && $y > $spine_low && $y < $spine_high && $layer in {Metal3 Metal5}}]
    } else {
      set ok [expr {$y <= 1 && $x > $gap_low && $x < $gap_high && $layer in {Metal2 Metal4}}]
    }
  }
  if {!$ok} { lappend misplaced "$name ($layer at [format %.1f $x] [format %.1f $y])" }
}
result [expr {![llength $misplaced]}] pins "[llength $misplaced] misplaced [join [lrange $misplaced 0 4] {, }]"

# ============================================================================
# routing layers and supply pins
# ============================================================================
set top_signal [$block getMaxRoutingLayer]
set top_name   [expr {$top_signal > 0 ? [[[ord::get_db_tech] findRoutingLayer $top_signal] getName] : "unset"}]
set supply_layer [expr {$level eq "tmrx" ? "TopMetal2" : "TopMetal1"}]
set supply_layers {}
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  if {$term eq "NULL"} continue
  foreach pin [$term getBPins] { foreach shape [$pin getBoxes] { dict set supply_layers [[$shape getTechLayer] getName] 1 } }
}
result [expr {$top_name eq "Metal5" && [dict keys $supply_layers] eq $supply_layer}] routing_layers \
  "signals up to $top_name, supply pins on [join [dict keys $supply_layers] {, }]"

# ============================================================================
# supplies: every supply pin on a net, every macro pin under a via
# ============================================================================
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni {VDD VSS}} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set vias {}
    foreach swire [[$iterm getNet] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} { lappend vias $shape }
      }
    }
    set pins 0
    set reached 0
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      incr pins
      foreach via $vias {
        if {[overlap $box $via]} { incr reached; break }
      }
    }
    if {$reached == 0} { lappend loose "[$macro getName]/[[$iterm getMTerm] getName] (no via on $pins shapes)" }
  }
}
result [expr {![llength $loose]}] supplies "[llength $loose] unconnected [join [lrange $loose 0 4] {, }]"

# ============================================================================
# scan: every flop a scan flop, clock gates on scan_en, chains once stitched
# ============================================================================
# the net that drives a net through repair buffers
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set plain 0
set gates_off 0
set stitched 0
set scan_flops 0
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $name]} { incr plain }
  if {$name eq "sg13g2_slgcp_1" && [source_net [[$inst findITerm SCE] getNet]] ne $scan_enable} { incr gates_off }
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
    set net [[$inst findITerm SCD] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL" &&
        [[[[$net getFirstOutput] getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
      incr stitched
    }
  }
}
result [expr {$plain == 0 && $gates_off == 0}] scan/cells "$scan_flops scan flops, $plain plain, $gates_off clock gates off scan_en"

set chains_expected 2
set chains 0
foreach term [$block getBTerms] {
  if {![string match scan_out* [$term getName]] || [$term getNet] eq "NULL"} continue
  # Placement may buffer the port, so buffers are passed on the way back.
  set driver [[$term getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set driver [expr {[$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
  }
  if {$driver ne "NULL" && [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} { incr chains }
}
if {$stitched == 0} {
  result 1 scan/chains "not stitched yet: $scan_flops scan flops with tied scan inputs"
} else {
  result [expr {$chains == $chains_expected && $stitched + $chains_expected == $scan_flops}] scan/chains \
    "$chains chains ending on scan_out, $stitched of $scan_flops flops stitched"
}

# ============================================================================
# constraints, one session for each mode
# ============================================================================
foreach mode $::env(MODES) {
  set sdc constraints/${level}_$mode.sdc
  set status [catch {exec env MODE=$mode SDC=$sdc openroad -no_init -no_splash -exit [info script] 2>@1} text]
  foreach line [split $text \n] {
    if {[regexp {^(PASS|FAIL) } $line]} { puts $line }
  }
  if {$status} {
    incr failed
    if {![regexp -line {^FAIL } $text]} { result 0 "sdc/$mode" "session failed: [lindex [split [string trim $text] \n] end]" }
  }
}

puts [expr {$failed ? "CHECK FAIL: $failed items" : "CHECK PASS"}]
exit [expr {$failed ? 1 : 0}]
