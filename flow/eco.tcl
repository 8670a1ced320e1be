# ============================================================================
# eco.tcl : one mode's repair on the routed database, routed again
# ============================================================================
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set mode $::env(ECO_MODE)

# switches of a level: buffers beside the pins of nets over their limits,
# repair on the new global routes, antenna rounds on the detailed routes and
# the antenna margin of the global routes
set eco_drive          [expr {[info exists ::env(ECO_DRIVE)] ? $::env(ECO_DRIVE) : 0}]
set eco_grt_repair     [expr {[info exists ::env(ECO_GRT_REPAIR)] ? $::env(ECO_GRT_REPAIR) : 0}]
set eco_antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 0}]
set eco_antenna_margin [expr {[info exists ::env(ECO_ANTENNA_MARGIN)] ? $::env(ECO_ANTENNA_MARGIN) : 20}]
# and of a level whose clock tree is padded again on extracted wires: the
# clocks with their targets, the capacitance margin of the repair on the
# new global routes, and hold repair there as well
set eco_clock_targets  [expr {[info exists ::env(ECO_CLOCK_TARGETS)] ? $::env(ECO_CLOCK_TARGETS) : ""}]
set eco_grt_cap_margin [expr {[info exists ::env(ECO_GRT_CAP_MARGIN)] ? $::env(ECO_GRT_CAP_MARGIN) : 20}]
set eco_grt_hold       [expr {[info exists ::env(ECO_GRT_HOLD)] ? $::env(ECO_GRT_HOLD) : 0}]
# and setup repair on the extracted wires, with its margin in ns
set eco_setup          [expr {[info exists ::env(ECO_SETUP)] ? $::env(ECO_SETUP) : 0}]
set eco_setup_margin   [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
# and the span in um over which an SRAM output gets a buffer at its pin (0: none)
set eco_sram_out_span  [expr {[info exists ::env(ECO_SRAM_OUT_HPWL)] ? $::env(ECO_SRAM_OUT_HPWL) : 0}]
# and the distance in um from its leaf driver over which a clock sink gets a
# buffer of its own (0: none)
set eco_clock_reach    [expr {[info exists ::env(ECO_CLOCK_REACH)] ? $::env(ECO_CLOCK_REACH) : 0}]
# and the slew in ns at slow over which a clock pin's driver becomes a
# buf_16 (0: none)
set eco_clock_slew     [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 0}]
# and the span in um over which a drive-1 cell's net gets a buffer (0: none)
set eco_weak_span      [expr {[info exists ::env(ECO_WEAK_SPAN)] ? $::env(ECO_WEAK_SPAN) : 0}]
# and the slew in ns over which an SRAM input counts as a violator (0: its limit)
set eco_sram_in_slew   [expr {[info exists ::env(ECO_SRAM_IN_SLEW)] ? $::env(ECO_SRAM_IN_SLEW) : 0}]
# and whether each input port gets an antenna diode beside its pin
set eco_port_diodes [expr {[info exists ::env(ECO_PORT_DIODES)] ? $::env(ECO_PORT_DIODES) : 0}]
# and the distance in um from its driver over which an SRAM input gets an
# antenna diode beside its pin (0: none)
set eco_sram_diode_reach [expr {[info exists ::env(ECO_SRAM_DIODE_REACH)] ? $::env(ECO_SRAM_DIODE_REACH) : 0}]

# Repair works on extracted wires. Placement estimates miss the detours
# round the SRAM column, which left slew and capacitance over the SRAMs'
# limits at 18 and 20 pins after routing.
extract_wires $level_dir/eco_$mode
report_routed $reports/eco_${mode}_before.txt

# ----------------------------------------------------------------------------
# clock tree on extracted wires
# ----------------------------------------------------------------------------
# Placement estimates missed the routed clock arrivals by region: the
# channel's datapath east of the SRAM column read up to 0.15 ns early once
# routed and the gated banks north of the column up to 0.17 ns late
# (clk_core 2.186 to 2.669 ns in run r19). Extracted wires before this
# repair matched the final ones within 0.08 ns at every sink, since the
# route that follows is much the same. So the tree is sped up and padded
# once here, on the wires as routed, ahead of the repairs. Pads' new nets
# have no wires yet, so their sinks read a little early until the route
# below. Late branches get stronger buffers on their heavy nets and are not
# moved up: a move loads the net above it with a wire that the extraction
# does not hold, and in run r34 six moves onto one net made its other
# branch the latest (2.527 to 2.581 ns).
# Cells as routed, before the clock round and the repairs: only cells added
# or resized after this point move in legalization.
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
if {[llength $eco_clock_targets]} {
  source $::env(FLOW_DIR)/clock_balance.tcl
  set ::clock_balance::pad_cells {sg13g2_dlygate4sd3_1 0.70 sg13g2_buf_8 0.12 sg13g2_buf_4 0.10}
  set report [open $reports/eco_${mode}_clocks.txt w]
  foreach {clock target} $eco_clock_targets {
    puts $report "$clock before: [::clock_balance::summary $clock {}]"
    set strong [::clock_balance::strengthen $clock $clock $target $::env(ECO_CLOCK_TOLERANCE) {} \
      $::env(ECO_CLOCK_STRONG_CAP) 8]
    puts $report "$clock strengthened: $strong buffers to buf_16; [::clock_balance::summary $clock {}]"
    set faster [::clock_balance::speed_latest $clock $clock $target $::env(ECO_CLOCK_TOLERANCE) {} 20]
    puts $report "$clock latest path: $faster buffers one size up; [::clock_balance::summary $clock {}]"
    lassign [::clock_balance::round $clock $clock $target $::env(ECO_CLOCK_TOLERANCE) {} 0.05 0] padded moved
    puts $report "$clock target $target ns: $padded cells added, $moved chain buffers removed"
    puts $report "$clock after: [::clock_balance::summary $clock {}]"
  }
  close $report
  puts [read [open $reports/eco_${mode}_clocks.txt]]
}

# The tree builder can hang a lone register on a leaf buffer far from the
# rest: clkbuf_3_6_0__13717_ drove u_memory.write_data[16] 655 um away, and
# its clock pin read 195.95 ps of slew at typical against 150 in sign-off
# of run r24. Sinks of a leaf net that lie over ECO_CLOCK_REACH um from its
# driver get a buf_8 of their own at their centre. The tree's dummy loads
# (clkload*) count as sinks: in run r35 one on the leaf of
# u_memory.read_select, whose pad stood 400 um east of them beside the
# SRAM column, kept the net from this repair, and sign-off read 182.85 ps.
if {$eco_clock_reach > 0} {
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found dx dy
    set far {}
    set leaf_net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] \
          && ![string match clkload* [[$iterm getInst] getName]]} {
        set leaf_net 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      if {(abs($x - $dx) + abs($y - $dy)) / 1000.0 > $eco_clock_reach} {
        lappend far [list $x $y $iterm]
      }
    }
    if {!$leaf_net || ![llength $far]} continue
    set x [expr {round([tcl::mathop::+ {*}[lmap item $far {lindex $item 0}]] / double([llength $far]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $far {lindex $item 1}]] / double([llength $far]))}]
    set buffer [odb::dbInst_create $block $master eco_clock_reach_$index]
    set leaf [odb::dbNet_create $block eco_clock_reach_net_$index]
    $leaf setSigType CLOCK
    foreach item $far {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "eco $mode: %s, %d sinks over $eco_clock_reach um behind %s" [$net getName] [llength $far] \
      [$buffer getName]]
    incr index
  }
  puts "eco $mode: $index clock buffers beside sinks over $eco_clock_reach um from their leaf driver"
}

# A leaf pad of the host tree drove seven clock pins over 0.35 pF of
# routed wire, and sign-off read 153.07 ps of slew at typical against 150
# at u_reader.queued[0] in run r38 (0.266 ns at slow). The driver of each
# clock pin over ECO_CLOCK_SLEW ns at slow on the extracted wires becomes a
# buf_16. Its wires stay as routed.
if {$eco_clock_slew > 0} {
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set upsized {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $eco_clock_slew} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} continue
    $inst swapMaster $master
    lappend upsized [$inst getName]
  }
  puts "eco $mode: [llength $upsized] clock drivers to buf_16 for clock pins over $eco_clock_slew ns of slew: $upsized"
}

# ----------------------------------------------------------------------------
# buffers beside the pins of nets over their limits
# ----------------------------------------------------------------------------
# repair_design buffers a net along its Steiner tree, which crosses the SRAM
# column, so it leaves a net that the router takes round the column as it
# was: a 1.4 mm detour gave u_reader.skid_data[6] 3.98 ns of slew in run
# r17. Such a net gets a buf_8 beside its driver, and an SRAM input over its
# slew limit a buf_4 beside the SRAM's pins, so that the long wire hangs on
# a strong driver whichever way it is routed.
proc buffer_violators {tag} {
  global reports
  set file $reports/eco_${tag}_violators.txt
  report_check_types -max_slew -max_capacitance -violators > $file
  set drivers {}
  set sram_loads {}
  foreach line [split [read [open $file]] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
    set name [get_full_name [$pin net]]
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      dict lappend sram_loads $name $pin
    } else {
      dict set drivers $name [$net getFirstOutput]
    }
  }

  # SRAM inputs near their slew limit count as well, since the detailed
  # route lengthens some nets round the SRAM column: A_ADDR[3] of SRAMs 2
  # and 3 passed the global-route repair and read 0.63 ns against 0.5952
  # once routed in run r24.
  global block eco_sram_in_slew
  if {$eco_sram_in_slew > 0} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq ""} continue
        set vertex [lindex [$pin vertices] 0]
        set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
        if {$slew <= $eco_sram_in_slew} continue
        set name [get_full_name [$pin net]]
        if {[dict exists $sram_loads $name] && $pin in [dict get $sram_loads $name]} continue
        dict lappend sram_loads $name $pin
      }
    }
  }

  set added 0
  dict for {name driver} $drivers {
    if {[string match eco_* [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] found x y
    if {!$found} { lassign [[$driver getInst] getLocation] x y }
    insert_buffer -net $name -buffer_cell sg13g2_buf_8 -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_${tag}_drive_$added -net_name eco_${tag}_drive_net_$added
    incr added
  }
  dict for {name pins} $sram_loads {
    if {[dict exists $drivers $name]} continue
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]
    insert_buffer -net $name -load_pins $pins -buffer_cell sg13g2_buf_4 -location [list $x $y] \
      -buffer_name eco_${tag}_load_$added -net_name eco_${tag}_load_net_$added
    incr added
  }
  puts "eco $tag: $added buffers beside the pins of [expr {[dict size $drivers] + [dict size $sram_loads]}] nets"
  return $added
}

# An SRAM's read data pin drives at most 64 fF, and the router takes some of
# its nets round the SRAM column: in run r22 u_memory.g_sram[3].u_sram/
# B_DOUT[21] spanned 259 um between its pins, was routed 400 um long and
# read 68.05 fF at slow in sign-off, against 64. So each SRAM output whose
# net spans more than ECO_SRAM_OUT_HPWL um gets a buf_4 beside the pin, and
# the long wire hangs on that. The read paths have over 0.6 ns to spare.
proc buffer_sram_outputs {tag span_um} {
  global block
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set box [$net getTermBBox]
      set span [expr {([$box dx] + [$box dy]) / 1000.0}]
      if {$span <= $span_um} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [$inst getLocation] x y }
      lappend nets [list [$net getName] $x $y $span]
    }
  }
  set report [open $::reports/eco_${tag}_sram_outputs.txt w]
  set added 0
  foreach item $nets {
    lassign $item name x y span
    insert_buffer -net $name -buffer_cell sg13g2_buf_4 -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_${tag}_sram_$added -net_name eco_${tag}_sram_net_$added
    puts $report [format "%-48s %8.1f um" $name $span]
    incr added
  }
  close $report
  puts "eco $tag: $added buffers beside SRAM outputs whose nets span over $span_um um"
  return $added
}

# Sign-off counts an antenna diode as a load, so a net with eight loads that
# gets diodes breaks the kit's fanout limit of 8: a trial rebuild of the
# channel on scaled wires left two of the ECO's buf_8 drivers at fanouts of
# 10 and 9 so, and run r24 one at 16 after eight diodes of an antenna round.
# Once diodes are placed, each net over the limit hands its tightest group
# of loads, diodes with the gates beside them, to a buf_4 at their centre.
proc guard_fanout {tag limit} {
  global block reports
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set report [open $reports/eco_${tag}_fanout.txt w]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads {}
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr count
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      lappend loads [list $x $y $iterm]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    # k loads behind one buffer take k - 1 from the count; a net that needs
    # more than one buffer gets them one group at a time (run r26's channel
    # ECO left 20 diodes of an antenna round on one net of 8 gates)
    while {$count > $limit} {
      set k [expr {min($count - $limit + 1, $limit)}]
      if {$k > [llength $loads]} {
        puts $report [format "%-48s %4d loads, left as it is" [$net getName] $count]
        break
      }
      set best {}
      set best_span -1
      foreach seed $loads {
        lassign $seed sx sy
        set near [lsort -integer -index 3 [lmap item $loads {
          list {*}$item [expr {abs([lindex $item 0] - $sx) + abs([lindex $item 1] - $sy)}]
        }]]
        set group [lrange $near 0 [expr {$k - 1}]]
        set xs [lmap item $group {lindex $item 0}]
        set ys [lmap item $group {lindex $item 1}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$best_span < 0 || $span < $best_span} {
          set best $group
          set best_span $span
        }
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap item $best {lindex $item 0}]] / double($k))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $best {lindex $item 1}]] / double($k))}]
      set buffer [odb::dbInst_create $block $master eco_${tag}_fanout_$added]
      set split [odb::dbNet_create $block eco_${tag}_fanout_net_$added]
      $split setSigType SIGNAL
      set moved {}
      foreach item $best {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $split
        lappend moved $iterm
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $split
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts $report [format "%-48s %4d loads, %d behind %s" [$net getName] $count $k [$buffer getName]]
      set loads [lmap item $loads {expr {[lindex $item 2] in $moved ? [continue] : $item}}]
      lappend loads [list $x $y [$buffer findITerm A]]
      set count [expr {$count - $k + 1}]
      incr added
    }
  }
  close $report
  puts "eco $tag: $added buffers for nets over fanout $limit"
  return $added
}

# A net that reaches an SRAM input from far off is routed over the SRAM
# column on Metal5, so its driver joins the SRAM's side of the net only when
# Metal5 is etched. Until then that side holds the SRAM's own input metal
# (up to 13.1 um2 of Metal2 and 3.9 um2 of Metal3 a pin, by its LEF), the
# wires in the pin channel and the gates there. The router's antenna check
# takes the SRAM's gate area as joined on every layer and leaves its inner
# metal out, so it passed B_ADDR[3] of SRAMs 2 and 3 with place4334 (buf_2)
# beside them at a cumulative ratio of 33.8 below Metal5, while the antenna
# check by process step (flow/antenna_strict.py) read over 200 on Metal2 and
# Metal3 in the GDS of run r26 (its driver, a buf_8, stood 560 and 660 um
# away). Each SRAM whose input net's driver lies over the given distance
# from the pins gets an sg13g2_antennanp beside those pins, in the pin
# channel, one for each net and SRAM; the clock pins have buffers beside
# them already.
proc diode_sram_inputs {tag reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set places {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      lassign [$driver getAvgXY] found dx dy
      if {!$found} { lassign [[$driver getInst] getLocation] dx dy }
      if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) <= $reach_um} continue
      # into the pin channel, off the edge that holds the pins
      set side [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? -1 : 1}]
      dict lappend places [list [$net getName] [$inst getName]] [list $x [expr {$y + $side * 6 * $dbu}]]
    }
  }
  set index 0
  dict for {key points} $places {
    set net [$block findNet [lindex $key 0]]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set diode [odb::dbInst_create $block $master eco_sram_diode_${tag}_$index]
    $diode setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr index
  }
  puts "eco $tag: $index diodes beside SRAM inputs driven from over $reach_um um"
  return $index
}

# A partition's input is joined in the level above, whose router and
# antenna repair see no gate behind the pin, since the abstract carries no
# antenna areas. In run r34 the top's rst_core_n wire to one channel climbed
# to TopMetal2 and broke the ratio by process step at the first gate. Each
# input port therefore gets a diode just inside its pin, which joins the net
# below the pin's layer and protects every gate behind it.
proc diode_input_ports {tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set core [$block getCoreArea]
  set index 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set diode [odb::dbInst_create $block $master eco_port_diode_$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr index
  }
  puts "eco $tag: $index diodes beside input ports"
  return $index
}

# Only new and resized cells move in legalization.
proc legalize_changed {cells} {
  set block [ord::get_db_block]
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
}

# ----------------------------------------------------------------------------
# repair
# ----------------------------------------------------------------------------
remove_fillers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
if {"design" in $::env(ECO_STEPS)} {
  if {$eco_sram_out_span > 0} {
    buffer_sram_outputs $mode $eco_sram_out_span
  }
  if {$eco_drive} {
    buffer_violators $mode
  }
  repair_design -slew_margin 10 -cap_margin 10
  if {$eco_setup} {
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes 5
  }
}
if {"hold" in $::env(ECO_STEPS)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
}
legalize_changed $cells
global_connect

# Buffers that the clock round removed are still named by the wires of
# their merged nets, and extraction of that database stopped on them
# (a segmentation fault in write_spef). The tree's wires go, and the route
# below or of the next mode lays them again.
if {[llength $eco_clock_targets]} {
  foreach {clock target} $eco_clock_targets {
    set tree {}
    ::clock_balance::walk [$block findNet $clock] {} tree
    foreach name [dict keys $tree] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
}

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
# global routing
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
file delete -force $reports/eco_congestion.rpt
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $reports/eco_congestion.rpt

# Slew and capacitance are repaired again on the new global routes, which
# the detailed routes follow: a repair on the old routes alone left 14 pins
# over slew and 15 over capacitance after the new route in run r17.
if {$eco_grt_repair} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  estimate_parasitics -global_routing
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_grt_drv_before.txt
  global_route -start_incremental
  buffer_violators grt
  repair_design -slew_margin 20 -cap_margin $eco_grt_cap_margin
  if {$eco_grt_hold} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
    # A hold buffer takes over its driver's whole net: in a trial rebuild of
    # the channel a dlygate4sd3_1 so drove 478 um and read 331.4 fF against
    # 300 at sign-off. The hold buffers' nets are repaired as the rest.
    repair_design -slew_margin 20 -cap_margin $eco_grt_cap_margin
  }

  # Cells of drive 1 keep long nets that the estimates pass: in run r24 two
  # hold cells (dlygate4sd3_1) each drove about 490 um and read up to 0.34 pF
  # against 0.3 once routed. Each such net over ECO_WEAK_SPAN um gets a
  # buf_4 beside its driver.
  if {$eco_weak_span > 0} {
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set index 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      if {![regexp {^sg13g2_(dlygate4sd[123]|buf|inv)_1$} [[[$driver getInst] getMaster] getName]]} continue
      set box [$net getTermBBox]
      if {([$box dx] + [$box dy]) / 1000.0 <= $eco_weak_span} continue
      lassign [$driver getAvgXY] found x y
      if {!$found} { lassign [[$driver getInst] getLocation] x y }
      set buffer [odb::dbInst_create $block $master eco_grt_weak_$index]
      set long [odb::dbNet_create $block eco_grt_weak_net_$index]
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
      incr index
    }
    puts "eco $mode: $index buffers behind drive-1 cells of nets over $eco_weak_span um"
  }
  if {$eco_sram_diode_reach > 0} {
    diode_sram_inputs $mode $eco_sram_diode_reach
  }
  if {$eco_port_diodes} {
    diode_input_ports $mode
  }
  legalize_changed $cells
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  estimate_parasitics -global_routing
  report_check_types -max_slew -max_capacitance -violators > $reports/eco_grt_drv.txt
}
set congested [file exists $reports/eco_congestion.rpt]

# ----------------------------------------------------------------------------
# detailed routing and antennas
# ----------------------------------------------------------------------------
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $eco_antenna_margin
global_route -start_incremental
guard_fanout $mode 8
detailed_placement
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set congested [file exists $reports/eco_congestion.rpt]
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
proc eco_route {tag} {
  global reports mode
  set ::eco_marker_report $reports/eco_${mode}_drc$tag.rpt
  detailed_route -output_drc $::eco_marker_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
eco_route ""
set antennas [check_antennas -report_file $reports/eco_antennas.txt]

# Antenna repair on the global routes works from estimates, so nets that
# break the rule on their detailed routes get diodes and are routed again,
# as in the main route. The rounds used to need a global route without
# overflow, since the router refuses guides marked congested (DRT-0352);
# in the channel's scan_shift ECO of run r29 the incremental route
# overflowed, the rounds were skipped and one net stayed over the kit's
# ratio (208.16 against 200). The rounds' incremental routes now end with
# -allow_congestion, which leaves the guides unmarked, as the main route's
# global route does, and the router resolves the overflow.
if {$congested && $antennas > 0} {
  puts "eco $mode: global route congested, antenna rounds on routes that allow it"
}
# After -end_incremental -allow_congestion the router writes its congestion
# report to a file of garbage name in the working folder, whether a file is
# named or not, so the rounds run in the reports folder.
set reports [file normalize $reports]
set ::eco_marker_report [file normalize $::eco_marker_report]
set flow_folder [pwd]
cd $reports
for {set round 1} {$round <= $eco_antenna_rounds && $antennas > 0} {incr round} {
  remove_fillers
  # one iteration, since the detailed routes do not change until routed
  # again (GRT-0121): three put 20 diodes on one net of 8 gates in the
  # channel's ECO of run r26
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $eco_antenna_margin
  global_route -start_incremental
  guard_fanout ${mode}_antenna$round 8
  detailed_placement
  global_route -end_incremental -allow_congestion
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  eco_route _antenna$round
  set antennas [check_antennas -report_file $reports/eco_antennas.txt]
}
cd $flow_folder
check_placement -verbose

set markers 0
if {[file exists $::eco_marker_report]} {
  set markers [regexp -all -line {^violation type} [read [open $::eco_marker_report]]]
}
set report [open $reports/eco_${mode}.txt a]
puts $report [format "%-28s %8d" router_violations $markers]
puts $report [format "%-28s %8d" antenna_nets $antennas]
puts $report [format "%-28s %8d" congested_global_route $congested]
close $report

write_db $::env(OUT_ODB)
