# ============================================================================
# clock_balance.tcl : pad a built clock tree toward one insertion target
# ============================================================================
# The tree builder balances gated branches against free ones only coarsely,
# and it does not reach an insertion target. After the tree is built, these
# procedures measure the clock arrival at every sink at the slow corner
# (registers, clock pins of SRAMs and of hardened blocks, the latter plus
# the block's own mean insertion), walk the tree from its root, and put
# delay where a whole branch arrives early: as high in the tree as the
# branch's earliest-needing sink allows, so that few cells are added. A
# branch whose sinks are all late loses buffers of its single-fanout chain,
# or else is moved one buffer up the tree. A move loads the net above it,
# so after the first round only branches late by 0.3 ns more are moved.
# Rounds repeat with fresh timing.

namespace eval ::clock_balance {
  variable pad_cells  {sg13g2_dlygate4sd3_1 0.70 sg13g2_buf_4 0.15 sg13g2_buf_1 0.10}
  variable added      0
  variable removed    0

  # slow-corner arrival of the clock's active edge at each sink pin, by
  # full pin name; hardened blocks' pins carry their inner insertion
  proc arrivals {clock offsets} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      set edge [::clock_arrival::active_edge $vertex]
      if {$edge eq ""} { set edge rise }
      set times [::clock_arrival::at_vertex $vertex $edge]
      if {![dict exists $times $clock]} continue
      set corners [dict get $times $clock]
      set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
      set name [get_full_name $pin]
      set time [expr {[sta::time_sta_ui [dict get $corners $corner]]}]
      set master [[$pin instance] cell]
      if {[dict exists $offsets [get_name $master]]} {
        set time [expr {$time + [dict get $offsets [get_name $master]]}]
      }
      dict set found $name $time
    }
    return $found
  }

  proc is_buffer {inst} {
    set cell [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell] \
      || [string match sg13g2_slgcp_* $cell] || [string match sg13g2_lgcp_* $cell]}]
  }
  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
  }

  # the tree below a net: {net {children {...} sinks {...}}}, depth first
  proc walk {net times tree_var} {
    upvar $tree_var tree
    set children {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $times $name]} {
        lappend sinks $name
      } elseif {[is_buffer $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend children [$out getName]
          walk $out $times tree
        }
      }
    }
    set output [$net getFirstOutput]
    set driver [expr {$output eq "NULL" ? "" : [[$output getInst] getName]}]
    dict set tree [$net getName] [dict create children $children sinks $sinks driver $driver]
  }

  # the earliest and latest arrival of the sinks below each net
  proc spans {tree times} {
    set span {}
    foreach net [dict keys $tree] { span_of $net $tree $times span }
    return $span
  }
  proc span_of {net tree times span_var} {
    upvar $span_var span
    if {[dict exists $span $net]} { return [dict get $span $net] }
    set low Inf
    set high -Inf
    foreach sink [dict get $tree $net sinks] {
      set t [dict get $times $sink]
      set low  [expr {min($low, $t)}]
      set high [expr {max($high, $t)}]
    }
    foreach child [dict get $tree $net children] {
      lassign [span_of $child $tree $times span] l h
      set low  [expr {min($low, $l)}]
      set high [expr {max($high, $h)}]
    }
    dict set span $net [list $low $high]
    return [list $low $high]
  }

  # One cell on a net toward a delay, the largest whose nominal delay fits
  # in it with a fifth to spare: a delay cell or a buffer. Rounds add more.
  proc pad {net_name delay} {
    variable pad_cells
    variable added
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    # A delay cell drives one buffer only, for slew, so a net with other
    # loads gets a buffer first, and the delay cell goes ahead of it in a
    # later round.
    set buffer_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[llength [$net getITerms]] != 2 || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set buffer_only 0
      }
    }
    foreach {cell step} $pad_cells {
      if {!$buffer_only && [string match *dlygate* $cell]} continue
      if {$delay >= 1.2 * $step} {
        insert_buffer -net $net_name -buffer_cell $cell -location $location \
          -buffer_name clkpad_$added -net_name clkpadnet_$added
        incr added
        return 1
      }
    }
    return 0
  }

  # the single-fanout buffers from a net up toward the root, nearest the
  # root first
  proc chain_above {net_name tree} {
    set parent {}
    dict for {net entry} $tree {
      if {$net_name in [dict get $entry children]} { set parent $net }
    }
    if {$parent eq ""} { return {} }
    set entry [dict get $tree $parent]
    if {[llength [dict get $entry children]] + [llength [dict get $entry sinks]] != 1} { return {} }
    set driver [dict get $tree $net_name driver]
    return [concat [chain_above $parent $tree] [list $driver]]
  }

  # the buffers of a single-fanout chain that starts below a net, nearest
  # the net first
  proc chain_below {net_name tree} {
    set chain {}
    while {1} {
      set entry [dict get $tree $net_name]
      if {[llength [dict get $entry children]] != 1 || [llength [dict get $entry sinks]]} break
      set child [lindex [dict get $entry children] 0]
      set driver [dict get $tree $child driver]
      set cell [[[[ord::get_db_block] findInst $driver] getMaster] getName]
      if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_dlygate* $cell]} break
      lappend chain $driver
      set net_name $child
    }
    return $chain
  }

  # A late branch whose parent net has other loads is moved one buffer up:
  # its driver's input goes to the net ahead of the parent's buffer, if that
  # net has room under the fanout limit of 8.
  proc bypass {net_name} {
    set block [ord::get_db_block]
    set driver [[[$block findNet $net_name] getFirstOutput] getInst]
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} { return 0 }
    set parent_output [[$input getNet] getFirstOutput]
    if {$parent_output eq "NULL"} { return 0 }
    set parent [$parent_output getInst]
    if {![string match sg13g2_buf_* [[$parent getMaster] getName]] \
        && ![string match sg13g2_dlygate* [[$parent getMaster] getName]]} { return 0 }
    set upper [[$parent findITerm A] getNet]
    if {$upper eq "NULL" || [llength [$upper getITerms]] > 8} { return 0 }
    # The net above may be a pad's, of drive 1: in run r30 the ECO moved
    # three gates' clock pins onto a buf_1 pad, whose branch then read
    # 0.1 ns later than before the move (the channel's latest sinks, 2.49 ns
    # at slow). A weak buffer there becomes a buf_8; a delay cell, whose
    # output is weak, takes no move.
    set upper_output [$upper getFirstOutput]
    if {$upper_output eq "NULL"} { return 0 }
    set upper_driver [$upper_output getInst]
    set upper_cell [[$upper_driver getMaster] getName]
    if {[string match sg13g2_dlygate* $upper_cell]} { return 0 }
    # Nor onto a clock gate, whose output is of drive 1: in run r35 three
    # leaf buffers moved onto one gate's output read 0.33 ns of slew there
    # once routed, and the bank was the channel's latest (2.475 ns).
    if {[string match *lgcp* $upper_cell]} { return 0 }
    if {$upper_cell in {sg13g2_buf_1 sg13g2_buf_2}} {
      $upper_driver swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    }
    set pin [sta::find_pin "[$driver getName]/[[$input getMTerm] getName]"]
    disconnect_pin [sta::find_net [[$input getNet] getName]] $pin
    connect_pin [sta::find_net [$upper getName]] $pin
    return 1
  }

  # One round: pad early branches toward the target, and take chain buffers
  # off branches that are all late by more than the tolerance. A branch is
  # padded by as much as its latest sink allows, and its children are then
  # judged with that delay added. Without moves a late branch is left as it
  # is.
  proc round {root clock target tolerance offsets late_margin {moves 1}} {
    variable removed
    set times [arrivals $clock $offsets]
    set block [ord::get_db_block]
    set tree {}
    walk [$block findNet $root] $times tree
    set span [spans $tree $times]
    set padded 0
    set bypassed 0
    set late {}
    set unpadded {}
    set stack [list [list $root 0.0]]
    while {[llength $stack]} {
      lassign [lindex $stack 0] net shift
      set stack [lrange $stack 1 end]
      lassign [dict get $span $net] low high
      if {$low == Inf} continue
      set low  [expr {$low + $shift}]
      set high [expr {$high + $shift}]
      if {$low > $target + $tolerance + $late_margin && $shift == 0.0} {
        set chain [chain_above $net $tree]
        if {[llength $chain]} {
          lappend unpadded [lindex $chain 0]
          continue
        }
        set chain [chain_below $net $tree]
        if {[llength $chain] > 1} {
          set count [expr {min([llength $chain] - 1, int(ceil(($low - $target) / 0.1)))}]
          lappend unpadded {*}[lrange $chain 0 [expr {$count - 1}]]
          continue
        }
        lappend late $net
        continue
      }
      set delay [expr {min($target - $low, $target + $tolerance - $high)}]
      if {$delay > 0.12 && [pad $net $delay]} {
        incr padded
        set shift [expr {$shift + $delay}]
        set low   [expr {$low + $delay}]
        set high  [expr {$high + $delay}]
      }
      if {$low < $target - $tolerance || $high > $target + $tolerance} {
        set children {}
        foreach child [dict get $tree $net children] { lappend children [list $child $shift] }
        set stack [concat $children $stack]
      }
    }
    # Moves come last, since the resizer's parasitics do not follow them.
    if {[llength $unpadded]} {
      remove_buffers {*}[lsort -unique $unpadded]
      incr removed [llength [lsort -unique $unpadded]]
    }
    if {$moves} {
      foreach net $late {
        incr bypassed [bypass $net]
      }
    }
    return [list $padded [expr {[llength $unpadded] + $bypassed}]]
  }

  # Clock cells standing over the SRAM column go to the centre of their
  # loads, or to the column's east side at the same height where that centre
  # lies on the column. Metal2 and Metal4 are closed over the SRAMs, so a clock net
  # from a pin channel to the logic north of the column detours round it
  # (1 ns late in the first routed channel on the fixed outline).
  proc clear_macros {root} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
    }
    if {![llength $boxes]} { return 0 }
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set tree {}
    walk [$block findNet $root] {} tree
    set moved 0
    foreach net [dict keys $tree] {
      set driver [dict get $tree $net driver]
      if {$driver eq ""} continue
      set inst [$block findInst $driver]
      lassign [$inst getLocation] x y
      if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
        # to the centre of its loads where that lies off the column, else
        # beside the column's east edge (run r20: a clk_host leaf buffer
        # of six registers in the north-west corner went to the east edge,
        # up to about 770 um from them, and broke the clock-pin slew)
        set count 0
        set sum_x 0
        set sum_y 0
        foreach iterm [[$block findNet $net] getITerms] {
          if {[$iterm isOutputSignal]} continue
          lassign [[$iterm getInst] getLocation] load_x load_y
          incr count
          incr sum_x $load_x
          incr sum_y $load_y
        }
        set to_x [expr {$x_max + 3000}]
        set to_y $y
        if {$count} {
          set mid_x [expr {$sum_x / $count}]
          set mid_y [expr {$sum_y / $count}]
          if {!($mid_x >= $x_min && $mid_x < $x_max && $mid_y >= $y_min && $mid_y < $y_max)} {
            set to_x $mid_x
            set to_y $mid_y
          }
        }
        $inst setLocation $to_x $to_y
        incr moved
      }
    }
    return $moved
  }

  # Sinks that share a net with later branches, such as clock pins beside
  # the clock gates of a tree built without the gated trees' insertion, get
  # a buffer of their own with delay cells ahead of it, enough to bring the
  # latest of them to the target. The rounds then trim the chain.
  proc isolate_early_sinks {root clock target tolerance offsets} {
    variable added
    set times [arrivals $clock $offsets]
    set block [ord::get_db_block]
    set tree {}
    walk [$block findNet $root] $times tree
    set span [spans $tree $times]
    set isolated 0
    dict for {net entry} $tree {
      if {![llength [dict get $entry children]] || ![llength [dict get $entry sinks]]} continue
      lassign [dict get $span $net] low high
      if {$high < $target - $tolerance} continue
      set early {}
      set latest -Inf
      foreach sink [dict get $entry sinks] {
        set time [dict get $times $sink]
        if {$time < $target - $tolerance - 0.1} {
          lappend early $sink
          set latest [expr {max($latest, $time)}]
        }
      }
      if {![llength $early]} continue

      # Each SRAM clock pin gets a chain of its own beside it, since the
      # SRAMs of one net stand in different pin channels, and the registers
      # of the net share one.
      set groups {}
      foreach sink $early {
        set pin [sta::find_pin $sink]
        if {$pin eq "NULL" || $pin eq ""} { set pin [get_pins -quiet $sink] }
        if {$pin eq "NULL" || $pin eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        set key [expr {[[[$iterm getInst] getMaster] isBlock] ? [[$iterm getInst] getName] : "registers"}]
        dict lappend groups $key [list $pin [dict get $times $sink]]
      }
      dict for {key members} $groups {
        set pins {}
        set xs {}
        set ys {}
        set latest -Inf
        foreach member $members {
          lassign $member pin time
          lappend pins $pin
          set latest [expr {max($latest, $time)}]
          lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
          lappend xs [expr {$x / 1000.0}]
          lappend ys [expr {$y / 1000.0}]
        }
        set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        insert_buffer -net $net -load_pins $pins -buffer_cell sg13g2_buf_4 -location $location \
          -buffer_name clkpad_$added -net_name clkpadnet_$added
        incr added
        set inner [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
        set delays [expr {int(($target - $latest - 0.15) / 0.65)}]
        for {set i 0} {$i < $delays} {incr i} {
          set input [sta::find_pin "[[$inner getInst] getName]/A"]
          insert_buffer -net $net -load_pins [list $input] -buffer_cell sg13g2_dlygate4sd3_1 -location $location \
            -buffer_name clkpad_$added -net_name clkpadnet_$added
          incr added
          set inner [[[sta::sta_to_db_pin $input] getNet] getFirstOutput]
        }
        incr isolated [llength $pins]
      }
    }
    return $isolated
  }

  # Routed clock nets can come out far heavier than their estimates: the
  # 899 um of a channel trunk net over the SRAM column read 0.23 pF against
  # 0.13 pF estimated in run r34, and the branch behind it was the latest.
  # On extracted wires, a buf_4 or buf_8 whose net holds over min_cap pF
  # and whose sinks are all later than the band allows becomes a buf_16,
  # the heaviest net first, one per round with fresh timing. Its wires stay
  # as routed, so the timing after the change holds.
  proc strengthen {root clock target tolerance offsets min_cap rounds} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    set changed {}
    for {set i 0} {$i < $rounds} {incr i} {
      set times [arrivals $clock $offsets]
      set tree {}
      walk [$block findNet $root] $times tree
      set span [spans $tree $times]
      set best {}
      set best_cap 0
      dict for {net entry} $tree {
        set driver [dict get $entry driver]
        if {$driver eq "" || $driver in $changed} continue
        set inst [$block findInst $driver]
        if {[[$inst getMaster] getName] ni {sg13g2_buf_4 sg13g2_buf_8}} continue
        lassign [dict get $span $net] low high
        if {$low == Inf || $low < $target || $high <= $target + $tolerance} continue
        sta::redirect_string_begin
        report_net -digits 4 $net
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> cap - high_cap]} {
          error "clock_balance: no capacitance for net $net"
        }
        if {$high_cap ne ""} { set cap $high_cap }
        if {$cap > $min_cap && $cap > $best_cap} {
          set best $driver
          set best_cap $cap
        }
      }
      if {$best eq ""} break
      [$block findInst $best] swapMaster $master
      lappend changed $best
      puts [format "clock_balance: %s to buf_16 on %.3f pF" $best $best_cap]
    }
    return [llength $changed]
  }

  # A round's pads can overshoot, since a pad's delay is only known once it
  # drives its branch: the top's last round in run r34 took the mean from
  # 4.283 to 4.511 ns against a target of 4.35. Pads of the chain above the
  # root, which every sink shares, are then taken off one at a time, the
  # one nearest the source first, while the mean lies over the target by
  # more than half a buffer's delay. This moves every sink alike.
  proc trim_common {root clock target offsets} {
    set block [ord::get_db_block]
    set removed_pads 0
    while {1} {
      set values [dict values [arrivals $clock $offsets]]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if {$mean - $target <= 0.05} break
      set pad {}
      set net [$block findNet $root]
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} break
        if {[string match clkpad_* [$inst getName]] && [string match sg13g2_buf_* $master]} {
          set pad [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
      }
      if {$pad eq ""} break
      remove_buffers $pad
      estimate_parasitics -placement
      incr removed_pads
    }
    return $removed_pads
  }

  # The latest sink's own path is then sped up while it lies over the band:
  # of the buffers above it whose sinks are all later than the target, the
  # one with the most load for its drive is made one size larger, with fresh
  # timing each round. In run r35 the latest bank hung below a buf_1 pad
  # that drove three loads, and the slow edge reached the gate behind it.
  # A larger buffer loads its driver more, and behind a clock gate that cost
  # more than it gained, so a change that leaves the latest sink no earlier
  # is taken back.
  proc speed_latest {root clock target tolerance offsets rounds} {
    set block [ord::get_db_block]
    set sizes {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set drives {sg13g2_buf_1 1 sg13g2_buf_2 2 sg13g2_buf_4 4 sg13g2_buf_8 8}
    set resized 0
    set tried {}
    for {set i 0} {$i < $rounds} {incr i} {
      set times [arrivals $clock $offsets]
      set latest {}
      set late -Inf
      dict for {pin time} $times {
        if {$time > $late} {
          set late $time
          set latest $pin
        }
      }
      if {$late <= $target + $tolerance} break
      set tree {}
      walk [$block findNet $root] $times tree
      set span [spans $tree $times]
      set net [[sta::sta_to_db_pin [sta::find_pin $latest]] getNet]
      set best {}
      set best_load 0
      while {$net ne "NULL" && [dict exists $tree [$net getName]]} {
        set inst [$block findInst [dict get $tree [$net getName] driver]]
        if {$inst eq "NULL"} break
        set master [[$inst getMaster] getName]
        lassign [dict get $span [$net getName]] low high
        if {[dict exists $drives $master] && $low >= $target && [$inst getName] ni $tried} {
          sta::redirect_string_begin
          report_net -digits 4 [$net getName]
          set text [sta::redirect_string_end]
          if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> cap - high_cap]} {
            error "clock_balance: no capacitance for net [$net getName]"
          }
          if {$high_cap ne ""} { set cap $high_cap }
          set load [expr {$cap / [dict get $drives $master]}]
          if {$load > $best_load} {
            set best $inst
            set best_load $load
          }
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
      }
      if {$best eq ""} break
      set from [[$best getMaster] getName]
      $best swapMaster [[ord::get_db] findMaster [dict get $sizes $from]]
      lappend tried [$best getName]
      set after [tcl::mathfunc::max {*}[dict values [arrivals $clock $offsets]]]
      if {$after >= $late - 0.001} {
        $best swapMaster [[ord::get_db] findMaster $from]
        puts [format "clock_balance: latest %.3f ns, %s stays %s (latest %.3f ns one size up)" $late [$best getName] $from $after]
        continue
      }
      incr resized
      puts [format "clock_balance: latest %.3f to %.3f ns, %s %s to %s" $late $after [$best getName] $from \
        [dict get $sizes $from]]
    }
    return $resized
  }

  # arrivals at the sinks: count, earliest, mean, latest
  proc summary {clock offsets} {
    set values [dict values [arrivals $clock $offsets]]
    if {![llength $values]} { return "no sinks" }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%d sinks, %.3f to %.3f ns, mean %.3f ns" [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  }
}

# Balance clock's tree from the net root toward target (ns at the slow
# corner) within tolerance, in at most rounds rounds.
proc balance_clock_tree {root clock target tolerance offsets rounds report} {
  set out [open $report w]
  puts $out "clock $clock, root net $root, target $target ns, tolerance $tolerance ns"
  puts $out "before: [::clock_balance::summary $clock $offsets]"
  for {set i 1} {$i <= $rounds} {incr i} {
    lassign [::clock_balance::round $root $clock $target $tolerance $offsets [expr {$i == 1 ? 0.05 : 0.3}]] \
      padded unpadded
    detailed_placement
    estimate_parasitics -placement
    puts $out "round $i: $padded cells added, $unpadded branches moved up; [::clock_balance::summary $clock $offsets]"
    if {!$padded && !$unpadded} break
  }
  close $out
  puts [read [open $report]]
}
