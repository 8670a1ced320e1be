# ============================================================================
# flat_timing.tcl : flat clock arrivals and slack, one mode and corner
# ============================================================================
set mode   $::env(MODE)
set corner $::env(CORNER)
set out    $::env(OUT)
set name   ${mode}_$corner
sta::set_thread_count $::env(THREADS)

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------
# Every file is required. Only a development run may leave the top's nets
# without parasitics, and it says so in every report.
set top_spef $::env(TOP_SPEF)
set without_top_spef [expr {$::env(NO_TOP_SPEF) eq "1"}]
if {$without_top_spef} {
  set top_spef ""
}
if {![llength $::env(LIBS)]} {
  error "no libraries for corner $corner"
}
set sdc $::env(SDC_DIR)/tmrx_$mode.sdc
set inputs [concat $::env(LIBS) $::env(TOP_NETLIST) $::env(CHANNEL_NETLIST) $::env(CHANNEL_SPEF) $top_spef $sdc]
foreach file $inputs {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHANNEL_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tmrx

set channels {}
foreach inst [get_cells -filter "ref_name == tmrx_channel" *] {
  lappend channels [get_full_name $inst]
}
if {![llength $channels]} {
  error "no tmrx_channel instance in $::env(TOP_NETLIST)"
}

# parasitics, one copy of the channel's for each instance
if {!$without_top_spef} {
  read_spef $top_spef
}
foreach channel $channels {
  read_spef -path $channel $::env(CHANNEL_SPEF)
}

# A driver that has loads but no parasitics means a SPEF of another netlist.
# Unloaded ones (dummy clock loads, unread SRAM outputs) have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set annotation {}
set loaded {}
foreach line [split $unannotated \n] {
  set driver [string trim $line]
  if {[string match "Found *" $driver]} {
    lappend annotation $driver
  } elseif {$driver ne "" && !$without_top_spef} {
    set object [get_pins -quiet $driver]
    if {![llength $object]} {
      set object [get_ports -quiet $driver]
    }
    if {![llength $object] || [llength [get_fanout -from $object -flat -pin_levels 1]] > 1} {
      lappend loaded $driver
    }
  }
}
if {[llength $loaded]} {
  error "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
}

# The mode's constraints as sign-off reads them, with the clock tree built
# so that every clock is propagated and the port budgets count from it.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# clock arrivals
# ----------------------------------------------------------------------------
# Each sink's arrival is midway between its early and late latency, as the
# port budgets count it. Clock gates are not sinks.
set sinks [::clock_arrival::latencies]
if {![dict size $sinks]} {
  error "no clock reaches a register"
}

proc spread {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

# arrival of each sink in ns, by clock
set arrival {}
dict for {clock pins} $sinks {
  dict for {pin corners} $pins {
    dict set arrival $clock [get_full_name $pin] [ns [lindex [dict values $corners] 0]]
  }
}

# sinks by group: the top, each channel, and the SRAM clock pins
set srams {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend srams [get_full_name $inst]/A_CLK
}
proc group_of {pin} {
  global srams channels
  if {$pin in $srams} {
    return sram
  }
  set head [lindex [split $pin /] 0]
  if {$head in $channels} {
    return $head
  }
  return top
}

# ----------------------------------------------------------------------------
# west-port registers
# ----------------------------------------------------------------------------
# the registers that take dc_i, dc_q and dc_valid and those that drive
# dc_freq and dc_freq_valid, by their clock pins
set west_registers {}
foreach pin [get_fanout -from [get_ports {dc_i* dc_q* dc_valid}] -flat -endpoints_only] {
  lappend west_registers [get_full_name [$pin instance]]
}
foreach pin [get_fanin -to [get_ports {dc_freq*}] -flat -startpoints_only] {
  lappend west_registers [get_full_name [$pin instance]]
}
set west_registers [lsort -unique $west_registers]

# The main clock is clk_core, or clk_scan in shift.
set main_clock [expr {[dict exists $arrival clk_core] ? "clk_core" : "clk_scan"}]
if {![dict exists $arrival $main_clock]} {
  error "neither clk_core nor clk_scan reaches a register"
}
set west {}
dict for {pin time} [dict get $arrival $main_clock] {
  if {[file dirname $pin] in $west_registers} {
    lappend west $time
  }
}
if {![llength $west]} {
  error "no $main_clock sink among the west-port registers"
}

# ----------------------------------------------------------------------------
# slack
# ----------------------------------------------------------------------------
set setup_wns [ns [sta::worst_slack_cmd max]]
set hold_wns  [ns [sta::worst_slack_cmd min]]

# In shift, scan_en holds every scan flop's SCE at 1, and such a flop then
# loads SCD and never D (next state SCE ? SCD : D). The library's checks on
# D have no condition, so shift slack is judged over the pins that shift
# loads, with the D pins of flops whose SCE is a constant 1 left out. A flop
# whose SCE is not constant keeps its D pin. Slack over every pin is listed.
set uncaptured {}
if {$mode eq "scan_shift"} {
  foreach enable [get_pins -hierarchical */SCE] {
    if {[sta::pin_sim_logic_value $enable] ne "1"} continue
    foreach pin [get_pins -of_objects [get_cells -of_objects $enable]] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend uncaptured $pin
      }
    }
  }
  if {![llength $uncaptured]} {
    error "scan_en holds no SCE pin at 1 in $mode"
  }
  set_false_path -to $uncaptured
}
set judged_setup_wns [ns [sta::worst_slack_cmd max]]
set judged_hold_wns  [ns [sta::worst_slack_cmd min]]

# ----------------------------------------------------------------------------
# bounds
# ----------------------------------------------------------------------------
# Negative setup or hold slack fails every mode and corner. clk_core
# insertion and skew over every sink, SRAMs included, and the west-port mean
# against the insertion target are judged in the functional modes at the
# slow corner.
set misses {}
if {$judged_setup_wns < 0} {
  lappend misses [format "setup slack %.3f ns" $judged_setup_wns]
}
if {$judged_hold_wns < 0} {
  lappend misses [format "hold slack %.3f ns" $judged_hold_wns]
}
set bound [expr {$corner eq $::env(BOUND_CORNER) && $mode in $::env(BOUND_MODES)}]
if {$bound} {
  if {$main_clock ne "clk_core"} {
    error "clk_core reaches no register in $mode"
  }
  set core [dict get $arrival clk_core]
  foreach sram $srams {
    if {![dict exists $core $sram]} {
      error "clk_core does not reach $sram"
    }
  }
  foreach channel $channels {
    if {![llength [dict filter $core key $channel/*]]} {
      error "clk_core reaches no register in $channel"
    }
  }
  lassign [spread [dict values $core]] count low mean high skew
  set west_mean [lindex [spread $west] 2]
  if {$high > $::env(INSERTION_MAX_NS)} {
    lappend misses [format "clk_core insertion %.3f ns over %.3f ns" $high $::env(INSERTION_MAX_NS)]
  }
  if {$skew > $::env(SKEW_MAX_NS)} {
    lappend misses [format "clk_core skew %.3f ns over %.3f ns" $skew $::env(SKEW_MAX_NS)]
  }
  if {abs($west_mean - $::env(TARGET_NS)) > $::env(WINDOW_NS)} {
    lappend misses [format "west-port mean %.3f ns outside %.3f +- %.3f ns" $west_mean $::env(TARGET_NS) \
      $::env(WINDOW_NS)]
  }
}
set verdict [expr {[llength $misses] ? "FAIL" : "pass"}]

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
set report [open $out/$name.rpt w]
puts $report "flat timing of tmrx, mode $mode, corner $corner"
puts $report ""
puts $report [format "%-16s %s" top $::env(TOP_NETLIST)]
puts $report [format "%-16s %s" channel $::env(CHANNEL_NETLIST)]
puts $report [format "%-16s %s" top_spef [expr {$without_top_spef ? "none (NO_TOP_SPEF=1)" : $top_spef}]]
puts $report [format "%-16s %s on %s" channel_spef $::env(CHANNEL_SPEF) [join $channels " "]]
puts $report [format "%-16s %s" libraries [join $::env(LIBS) " "]]
puts $report [format "%-16s %s" constraints $sdc]
if {$without_top_spef} {
  puts $report ""
  puts $report "The top's nets have no parasitics: its wire delays are left out and the figures are estimates."
}
puts $report ""
puts $report [join $annotation \n]

puts $report ""
puts $report "Each arrival is midway between the early and late latency. Each level's one SPEF serves every corner."
puts $report ""
puts $report [format "%-10s %-12s %7s %9s %9s %9s %9s" clock group sinks min_ns mean_ns max_ns skew_ns]
dict for {clock pins} $arrival {
  set groups {}
  dict for {pin time} $pins {
    dict lappend groups [group_of $pin] $time
  }
  puts $report [format "%-10s %-12s %7d %9.3f %9.3f %9.3f %9.3f" $clock all {*}[spread [dict values $pins]]]
  if {[dict size $groups] > 1} {
    foreach group [lsort [dict keys $groups]] {
      puts $report [format "%-10s %-12s %7d %9.3f %9.3f %9.3f %9.3f" $clock $group \
        {*}[spread [dict get $groups $group]]]
    }
  }
}
puts $report [format "%-10s %-12s %7d %9.3f %9.3f %9.3f %9.3f" $main_clock west_port {*}[spread $west]]

# earliest and latest sinks of the main clock
set ranked [lsort -real -stride 2 -index 1 [dict get $arrival $main_clock]]
puts $report ""
puts $report "earliest and latest $main_clock sinks"
foreach {pin time} [concat [lrange $ranked 0 9] [lrange $ranked end-9 end]] {
  puts $report [format "  %9.3f  %s" $time $pin]
}

# Flat, the port budgets count from the mean over the channels' sinks too.
puts $report ""
puts $report "port budgets count from"
foreach chosen [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $chosen ,] clock pin
  set time [expr {[dict exists $arrival $clock $pin] ? [format %9.3f [dict get $arrival $clock $pin]] : "-"}]
  puts $report [format "  %-10s %9s  %s" $clock $time $pin]
}

puts $report ""
puts $report [format "%-16s %9.3f ns, every pin" setup_wns $setup_wns]
puts $report [format "%-16s %9.3f ns, every pin" hold_wns $hold_wns]
if {[llength $uncaptured]} {
  puts $report [format "%-16s %9.3f ns, without the D pins of %d flops whose SCE is held at 1" shift_setup_wns \
    $judged_setup_wns [llength $uncaptured]]
  puts $report [format "%-16s %9.3f ns, the same pins" shift_hold_wns $judged_hold_wns]
}

puts $report ""
if {$bound} {
  puts $report [format "%-16s %9.3f ns" insertion_max $::env(INSERTION_MAX_NS)]
  puts $report [format "%-16s %9.3f ns" skew_max $::env(SKEW_MAX_NS)]
  puts $report [format "%-16s %9.3f ns +- %.3f ns" west_target $::env(TARGET_NS) $::env(WINDOW_NS)]
  foreach miss $misses {
    if {![string match "* slack *" $miss]} {
      puts $report "missed: $miss"
    }
  }
} else {
  puts $report "no clock bound at this mode and corner"
}
foreach miss $misses {
  if {[string match "* slack *" $miss]} {
    puts $report "missed: $miss"
  }
}
puts $report "verdict: $verdict"

sta::redirect_string_begin
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
puts $report "\n[sta::redirect_string_end]"
close $report

# ----------------------------------------------------------------------------
# summary rows
# ----------------------------------------------------------------------------
# Written last, so that a run that stops early leaves no row. The main
# clock's row carries the west-port mean, slack and verdict, the others are
# for information.
set rows [open $out/$name.row.tmp w]
foreach clock [concat $main_clock [lsearch -all -inline -not [dict keys $arrival] $main_clock]] {
  lassign [spread [dict values [dict get $arrival $clock]]] count low mean high skew
  if {$clock eq $main_clock} {
    set tail [format "%.3f %.3f %.3f %s" [lindex [spread $west] 2] $judged_setup_wns $judged_hold_wns $verdict]
  } else {
    set tail "- - - info"
  }
  puts $rows [format "%s %s %s %d %.3f %.3f %.3f %.3f %s" $mode $corner $clock $count $low $mean $high $skew $tail]
}
foreach miss $misses {
  puts $rows "# $mode $corner: $miss"
}
if {[llength $uncaptured]} {
  puts $rows [format "; %s %s: hold slack %.3f ns over every pin, with the D pins that shift never loads" \
    $mode $corner $hold_wns]
}
close $rows
file rename -force $out/$name.row.tmp $out/$name.row
puts "$name: $verdict"
