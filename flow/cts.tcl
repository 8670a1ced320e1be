# ============================================================================
# cts.tcl : channel clock trees, timing repair and legalization
# ============================================================================
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/timing.tcl
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# port buffers
# ----------------------------------------------------------------------------
# Every switching port meets a buffer at its pin. Without them, 19 ports
# (cr_addr, cr_req, cr_write, fo_ready, resets and some register outputs)
# met logic directly in run r19. buffer_ports leaves the clocks and the
# ports held by case analysis, which do not switch.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# ----------------------------------------------------------------------------
# clock trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most 8 sinks and the trunk is rebuffered every CTS_DISTANCE um. The top
# builds its trees with flow/cts_top.tcl.
# The builder does not count the gated trees' own insertion. Counting it, it
# strung buffers hundreds of micrometres apart ahead of the small gated banks
# beside the SRAM column, which read 0.24 ns later once routed than on
# estimates (clk_core 2.12 to 3.06 ns in run r17). The early gated branches
# are padded below their gates instead, by clock_balance.tcl.
# ----------------------------------------------------------------------------
# clock gates split by placement
# ----------------------------------------------------------------------------
# Synthesis gives one gate to each enable, however far apart its registers
# are placed. In run r28 the latest clk_core sinks were those of such banks:
# gate _28178_ drove 130 registers from x = 334 to 1,108 um, at 2.446 to
# 2.705 ns on the final wires, and the status snapshot's gate 163 registers
# from x = 24 to 898 um; their trees ran hundreds of micrometres out and
# back, and the routed detours set the channel's spread (0.481 ns against
# the plan's 0.3). A gate whose registers span more than CTS_GATE_SPAN um
# in x or y is cloned: its registers are bisected by place, along the
# longer side at the median, until each part fits the span, and each part
# gets a copy of the gate at its median register, on the same clock,
# enable and test-enable nets. The function is that of the one gate. Gates
# that drive other gates or macro pins (the channel gate) are left whole.
proc bisect_by_place {members span} {
  set xs [lmap m $members {lindex $m 1}]
  set ys [lmap m $members {lindex $m 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] < 2 || ($width <= $span && $height <= $span)} {
    return [list $members]
  }
  lassign [halve_by_place $members] lower upper
  return [concat [bisect_by_place $lower $span] [bisect_by_place $upper $span]]
}

# two halves of a list of {object x y}, split along its longer side
proc halve_by_place {members} {
  set xs [lmap m $members {lindex $m 1}]
  set ys [lmap m $members {lindex $m 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc median_place {members} {
  set xs [lsort -real [lmap m $members {lindex $m 1}]]
  set ys [lsort -real [lmap m $members {lindex $m 2}]]
  set middle [expr {[llength $members] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

proc split_clock_gates {span_um report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$span_um * $dbu}]
  set report [open $report_file w]
  puts $report "# clock gates split by place (flow/cts.tcl), span limit $span_um um"
  puts $report "# gate sinks x_min x_max y_min y_max (um) parts"
  set gates [lmap inst [$block getInsts] {
    expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  set split 0
  set added 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set members {}
    set whole 0
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match sg13g2_*lgcp_* [$master getName]] \
          || [[$iterm getMTerm] getName] ne "CLK"} {
        set whole 1
        break
      }
      lassign [$inst getLocation] x y
      lappend members [list $iterm $x $y]
    }
    if {$whole || [llength $members] < 2} continue
    set parts [bisect_by_place $members $span]
    set xs [lmap m $members {expr {[lindex $m 1] / double($dbu)}}]
    set ys [lmap m $members {expr {[lindex $m 2] / double($dbu)}}]
    puts $report [format "%-24s %4d %6.0f %6.0f %6.0f %6.0f %3d" [$gate getName] [llength $members] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$ys] [llength $parts]]
    if {[llength $parts] == 1} continue
    incr split
    # the gate keeps the part nearest to it
    lassign [$gate getLocation] gate_x gate_y
    set nearest 0
    set nearest_distance Inf
    foreach part $parts index [lsearch -all $parts *] {
      lassign [median_place $part] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    set count 0
    foreach part $parts index [lsearch -all $parts *] {
      lassign [median_place $part] x y
      if {$index == $nearest} {
        $gate setLocation [expr {round($x)}] [expr {round($y)}]
        continue
      }
      incr count
      set name "[$gate getName]_part$count"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach term {CLK GATE SCE} {
        set net [[$gate findITerm $term] getNet]
        if {$net eq "NULL"} { error "clock gates: [$gate getName]/$term is not connected" }
        [$copy findITerm $term] connect $net
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      [$copy findITerm GCLK] connect $net
      foreach member $part {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation [expr {round($x)}] [expr {round($y)}]
      $copy setPlacementStatus PLACED
      incr added
    }
  }
  puts $report "# $split gates split, $added copies added"
  close $report
  return [list $split $added]
}
if {$::env(CTS_GATE_SPAN) > 0} {
  lassign [split_clock_gates $::env(CTS_GATE_SPAN) $reports/cts_gate_split.txt] split added
  puts "clock gates: $split split by place, $added copies"
  global_connect
  detailed_placement
  # the enable and test-enable nets' new loads
  estimate_parasitics -placement
  repair_design
  detailed_placement
  global_connect
}

estimate_parasitics -placement
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_DISTANCE) -no_insertion_delay -repair_clock_nets

# The builder's H-tree can give its root buffer 16 loads on a net of about
# 70 sinks: in run r30 four nets below the split gates of _28141_ and
# _28142_ did, against the kit's fanout limit of 8. A clock net over 8
# loads has its loads bisected by place into groups of at most 8, and each
# group gets a buf_8 at its median, driven from the net; the rounds below
# balance the added stage.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set count 0
  set work [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[$net getFirstOutput] eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= $limit} continue
    # groups of at most the limit, by halving along the longer side
    set groups [list $loads]
    while {[tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] > $limit} {
      set next {}
      foreach group $groups {
        if {[llength $group] <= $limit} {
          lappend next $group
        } else {
          lappend next {*}[halve_by_place $group]
        }
      }
      set groups $next
    }
    foreach group $groups {
      lassign [median_place $group] x y
      set buffer [odb::dbInst_create $block $master clock_fanout_$count]
      set leaf [odb::dbNet_create $block clock_fanout_net_$count]
      $leaf setSigType CLOCK
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      incr count
    }
    # the net now drives one buffer a group, which may still be over
    lappend work $net
  }
  return $count
}
puts "clock nets over fanout 8: [split_clock_fanout 8] buffers added"
global_connect
detailed_placement
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_balance.tcl
foreach root {clk_core clk_host} {
  puts "$root cells moved off the SRAM column: [::clock_balance::clear_macros $root]"
}
set_placement_padding -global -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The builder clusters the SRAMs' clock pins with registers north of the
# column, so their nets detour round the column's east end: in run r19 one
# buf_8 north of SRAM 3 drove A_CLK of SRAMs 0 to 2 in both pin channels
# (0.850 ns of slew against 0.595), and one clk_host net fed the B_CLK
# buffers of all four SRAMs and the reader's registers (247.8 ps of clock-pin
# slew at typical). Each SRAM clock pin now gets a buf_4 beside it, and the
# pins of one clock in one pin channel a buf_8 at the channel's mouth, east
# of the column. The mouth is fed from the nearest net of the same gated
# tree that arrives early enough to leave room for padding, and the rounds
# below pad it to the target.
proc is_clock_buffer {inst} {
  set cell [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]}]
}

# net at the top of the buffers above a net: the clock gate's output or the
# clock port
proc buffer_tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} { return $net }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
    set net [$input getNet]
  }
}

# nets below a root through buffers alone, the root included
proc buffer_tree_nets {root} {
  set found [list $root]
  set stack [list $root]
  while {[llength $stack]} {
    set net [lindex $stack 0]
    set stack [lrange $stack 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_clock_buffer [$iterm getInst]]} continue
      set output [[$iterm getInst] findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend found [$output getNet]
      lappend stack [$output getNet]
    }
  }
  return $found
}

# slow-corner clock arrival at a pin, in ns, or at a clock port 0
proc clock_arrival_at {iterm} {
  if {$iterm eq "NULL"} { return 0.0 }
  set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "SRAM clocks: no timing pin $name" }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict size $times]} { error "SRAM clocks: no clock arrives at $name" }
  set corners [lindex [dict values $times] 0]
  set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
  return [sta::time_sta_ui [dict get $corners $corner]]
}

proc feed_sram_clocks {targets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
  if {[llength $srams] % 2} { error "SRAM clocks: [llength $srams] SRAMs do not form pairs" }
  set east [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] xMax}]]
  set mouth_master [[ord::get_db] findMaster sg13g2_buf_8]
  set pin_master   [[ord::get_db] findMaster sg13g2_buf_4]

  # SRAMs 2k and 2k+1 face pin channel k
  set groups {}
  foreach inst $srams index [lsearch -all $srams *] {
    set lower [lindex $srams [expr {$index - $index % 2}]]
    set upper [lindex $srams [expr {$index - $index % 2 + 1}]]
    set middle [expr {([[$lower getBBox] yMax] + [[$upper getBBox] yMin]) / 2}]
    foreach term {A_CLK B_CLK} {
      set iterm [$inst findITerm $term]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "SRAM clocks: [$inst getName]/$term is not connected" }
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "SRAM clocks: [$inst getName]/$term has no shape" }
      set root [buffer_tree_root [$iterm getNet]]
      set side [expr {$y < $middle ? 1 : -1}]
      dict lappend groups [list [$root getName] $middle $term] [list $iterm $x [expr {$y + $side * 4 * $dbu}]]
    }
  }

  set count 0
  set feeds {}
  dict for {key members} $groups {
    lassign $key root_name middle term
    set root [$block findNet $root_name]
    set mouth [odb::dbInst_create $block $mouth_master sram_clock_mouth_$count]
    $mouth setLocation [expr {$east + round(6 * $dbu)}] [expr {round($middle)}]
    $mouth setPlacementStatus PLACED
    set mouth_net [odb::dbNet_create $block sram_clock_mouth_net_$count]
    [$mouth findITerm X] connect $mouth_net
    foreach member $members {
      lassign $member iterm x y
      set old_net [$iterm getNet]
      set buffer [odb::dbInst_create $block $pin_master sram_clock_pin_$count]
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block sram_clock_pin_net_$count]
      $iterm disconnect
      $iterm connect $net
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $mouth_net
      incr count
      # a buffer left with no load goes
      if {[llength [$old_net getITerms]] == 1 && [$old_net getFirstOutput] ne "NULL"} {
        set driver [[$old_net getFirstOutput] getInst]
        if {[is_clock_buffer $driver]} {
          foreach driver_iterm [$driver getITerms] { $driver_iterm disconnect }
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $old_net
        }
      }
    }
    dict set feeds $mouth [list $root [dict get $targets $term]]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # The feed is the nearest net, by its driver, that arrives 0.5 ns ahead of
  # the target at the slow corner, with a load to spare under the fanout
  # limit of 8, else the tree's root.
  dict for {mouth feed} $feeds {
    lassign $feed root target
    lassign [$mouth getLocation] mouth_x mouth_y
    set best $root
    set best_distance Inf
    foreach net [buffer_tree_nets $root] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] > 8} continue
      if {[string match sram_clock_* [$net getName]]} continue
      # a clock buffer's net: the channel gate, of drive 1, fed the mouth of
      # SRAMs 0 and 1 388 um away in run r28 (0.533 ns of slew at slow)
      if {![is_clock_buffer [$driver getInst]]} continue
      if {[clock_arrival_at $driver] > $target - 0.5} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $mouth_x) + abs($y - $mouth_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    [$mouth findITerm A] connect $best
    if {$best_distance == Inf} {
      puts "SRAM clocks: [$mouth getName] fed from the root [$best getName]"
    } else {
      puts "SRAM clocks: [$mouth getName] fed from [$best getName], [format %.0f [expr {$best_distance / double($dbu)}]] um away"
    }
  }
  estimate_parasitics -placement
  return $count
}
puts "SRAM clock pins on buffers of their own: [feed_sram_clocks [dict create A_CLK $::env(CTS_TARGET) B_CLK $::env(CTS_TARGET_HOST)]]"

# The built tree is then padded toward the channel's clk_core insertion
# target (CTS_TARGET, slow corner), and clk_host toward its own
# (CTS_TARGET_HOST). See clock_balance.tcl.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
# A pad goes in at its net's driver, so a buf_1 or buf_4 pad can be left
# driving a whole net, and one drove the B_CLK pins of SRAMs 0 to 2 in two
# pin channels (0.42 ns of slew on estimates, 0.8 ns routed). Pads whose
# net spans more than 150 um become buf_8.
proc upsize_long_pads {span_limit} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clkpad* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$span > $span_limit} {
      $inst swapMaster $strong
      incr count
    }
  }
  return $count
}

# Padding moves sinks apart again, so early sinks are taken off shared nets
# three times, each time ahead of a few rounds, and long pads are upsized
# after each.
foreach {root target report} [list clk_core $::env(CTS_TARGET) cts_balance \
                                   clk_host $::env(CTS_TARGET_HOST) cts_balance_host] {
  foreach {pass rounds} {1 4 2 4 3 2} {
    set isolated [::clock_balance::isolate_early_sinks $root $root $target $::env(CTS_TOLERANCE) {}]
    puts "$root: $isolated early sinks on buffers of their own"
    detailed_placement
    estimate_parasitics -placement
    balance_clock_tree $root $root $target $::env(CTS_TOLERANCE) {} $rounds $reports/${report}_$pass.txt
    puts "$root: [upsize_long_pads 150] pads upsized"
    detailed_placement
    estimate_parasitics -placement
  }
}

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once it exists.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clocks_built $reports/cts_clocks_before.txt

# ----------------------------------------------------------------------------
# timing repair at the slow and fast corners
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 4
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect

write_db $level_dir/cts.odb

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
report_placed $reports/cts_timing.txt
report_corners $reports/cts_corners.txt
report_clocks_built $reports/cts_clocks.txt
