# ============================================================================
# cts_top.tcl : top clock trunk, trees, balancing and timing repair
# ============================================================================
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clock wires are estimated on Metal4, where the router takes the long
# spine branches. The platform's clock wire (2.5 ohm/um) read the first
# top's tree 0.4 ns later on average than its global routes did, and its
# padding came out up to 1 ns wrong.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# Padding cells drive whole spine branches, so buf_1 is left out.
set ::clock_balance::pad_cells {sg13g2_dlygate4sd3_1 0.70 sg13g2_buf_8 0.12 sg13g2_buf_4 0.10}

# ----------------------------------------------------------------------------
# port buffers
# ----------------------------------------------------------------------------
# Every switching port meets a buffer at its pin, which the first top lacked
# at 18 ports (dc_freq_valid and dc_source left their registers directly).
# Clock pins meet their scan muxes, and buffer_ports leaves clocks and the
# ports held by case analysis alone.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# ----------------------------------------------------------------------------
# clk_scan to the scan muxes at the west end
# ----------------------------------------------------------------------------
# In the functional constraints clk_scan is no clock, so placement buffers
# its net like data, and the buffer that drives the 1 mm from the pin to
# the scan muxes of clk_wb, clk_nb and clk_core can come out weak (a buf_2
# gave 0.76 ns at slow). Every clk_core register is then that much later in
# scan_shift than its tree was built for: the mean arrival that the port
# budgets refer to moves past the clk_host outputs' hold, and the west port
# registers, later still, take more hold delay cells than wideband setup
# leaves room for. Each buffer between the pin and those three muxes is
# therefore a buf_16.
set scan_muxes {u_scan_mux_wb.u_mux u_scan_mux_nb.u_mux u_clock_switch.u_scan_mux_core.u_mux}
set resized {}
foreach name $scan_muxes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "cts_top: no instance $name" }
  set net [[$inst findITerm A1] getNet]
  while {$net ne "NULL" && [$net getName] ne "clk_scan"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "cts_top: [$net getName] has no driver on the way to clk_scan" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      error "cts_top: $master [$cell getName] between clk_scan and $name"
    }
    if {$master ne "sg13g2_buf_16" && [$cell getName] ni $resized} {
      replace_cell [$cell getName] sg13g2_buf_16
      lappend resized [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  if {$net eq "NULL"} { error "cts_top: $name does not reach clk_scan" }
}
puts "clk_scan buffers to the west scan muxes made buf_16: [llength $resized]"

# ----------------------------------------------------------------------------
# clk_scan ahead of clk_host's scan mux
# ----------------------------------------------------------------------------
# In scan_shift clk_scan reaches clk_core's registers through the clock
# switch at the spine's west end and its trunk, and clk_host's registers
# through their scan mux beside the east pins: in run r21 the host port
# registers read 3.7 ns at slow against a port-register mean of 5.007 ns, a
# spread of 1.307 ns against sign-off's 1.2 ns. Delay cells on the mux's
# clk_scan input alone put that tree later in scan_shift, and leave clk_host
# as it is in the functional modes. Each sg13g2_dlygate4sd3_1 gives about
# 0.6 ns at slow.
set scan_mux [$block findInst u_scan_mux_host.u_mux]
if {$scan_mux eq "NULL"} { error "cts_top: no instance u_scan_mux_host.u_mux" }
# clk_1 of tmrx_clock_mux, which placement may have buffered
set scan_pin u_scan_mux_host.u_mux/A1
if {[[$scan_mux findITerm A1] getNet] eq "NULL"} { error "cts_top: $scan_pin is not connected" }
lassign [$scan_mux getLocation] mux_x mux_y
set dbu [$block getDbUnitsPerMicron]
set scan_net [get_full_name [get_nets -of_objects [get_pins $scan_pin]]]
for {set index 0} {$index < $::env(CTS_HOST_SCAN_DELAYS)} {incr index} {
  insert_buffer -net $scan_net -load_pins [get_pins $scan_pin] -buffer_cell sg13g2_dlygate4sd3_1 \
    -location [list [expr {double($mux_x) / $dbu - 10.0 * ($index + 1)}] [expr {double($mux_y) / $dbu}]] \
    -buffer_name host_scan_delay_$index -net_name host_scan_delay_$index
  set scan_net [get_full_name [get_nets -of_objects [get_pins $scan_pin]]]
}
puts "clk_scan delay cells ahead of clk_host's scan mux: $::env(CTS_HOST_SCAN_DELAYS)"

# ----------------------------------------------------------------------------
# trunks
# ----------------------------------------------------------------------------
# The clock switch stands at the spine's west end beside its sources and
# clk_host's scan mux at the east end beside its pin. Each clock's tree is
# rooted at the spine's middle, between the two pairs of channel clock pins,
# and evenly spaced buf_16 no more than CTS_TRUNK_PITCH um apart along the
# source's row carry it there. Left to the tree builder, the 1.4 mm from the
# switch to the sinks' centre was one repair buffer on the scan mux's weak
# output.
#
# At the middle the channels' clock pins leave the spine's tree: a buf_16
# there drives one buf_16 above each pair of channels, which drives the
# pair's pins. The tree builder, given the four pins, rooted their tree at
# the spine's east end.
set dbu    [$block getDbUnitsPerMicron]
set middle [expr {[[$block getDieArea] xMax] / 2}]
set pitch  [expr {$::env(CTS_TRUNK_PITCH) * $dbu}]
set channels [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "tmrx_channel" ? [$inst getName] : [continue]}
}]]
proc place_buffer {net pins name x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[llength $pins]} {
    insert_buffer -net $net -load_pins $pins -buffer_cell sg13g2_buf_16 -location $location \
      -buffer_name $name -net_name $name
  } else {
    insert_buffer -net $net -buffer_cell sg13g2_buf_16 -location $location -buffer_name $name -net_name $name
  }
  return [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $name*] -filter "direction == output"]]]
}
set channel_nets {}
foreach {net pin} {clk_core clk_core clk_host_pin clk_host} {
  set source [[[$block findNet $net] getFirstOutput] getInst]
  lassign [$source getLocation] x0 y
  set x0 [expr {$x0 < $middle ? $x0 + [[$source getMaster] getWidth] : $x0 - round(10 * $dbu)}]
  set count [expr {int(ceil(abs($middle - $x0) / $pitch))}]
  for {set index 0} {$index <= $count} {incr index} {
    place_buffer $net {} ${net}_trunk_$index [expr {round($x0 + ($middle - $x0) * $index / double($count))}] $y
  }
  set pins [lmap channel $channels {get_pins $channel/$pin}]
  set feed [place_buffer $net $pins ${pin}_channels $middle $y]
  foreach pair {{0 2} {1 3}} {
    set pair_pins [lmap index $pair {get_pins [lindex $channels $index]/$pin}]
    lassign [[[$block findInst [lindex $channels [lindex $pair 0]]] findITerm $pin] getAvgXY] found x
    lappend channel_nets [place_buffer $feed $pair_pins ${pin}_channels_[lindex $pair 0] $x $y]
  }
  puts "$net trunk: [expr {$count + 1}] buffers; channel pins fed by three"
}
detailed_placement

# ----------------------------------------------------------------------------
# taps along the spine
# ----------------------------------------------------------------------------
# Given the whole spine (2.9 mm by 0.24 mm) at once, the tree builder placed
# its upper branch points in the channels and left 171 of 535 clock nets
# driven from 200 um to 1 mm away, many from the spine's ends, so that 410
# clock pins read over 150 ps of slew at typical. Each register net with
# more than CTS_TAP_SINKS sinks is therefore cut into equal lengths of
# spine, each behind a tap buffer at its centre, and the taps are joined by
# a binary tree of buf_16 at the midpoints, whose branches are equally long.
# The tree builder then works under each tap, on a nearly square patch.
set rows_y {}
foreach row [$block getRows] {
  lappend rows_y [[$row getBBox] yMin] [[$row getBBox] yMax]
}
set spine_y [expr {([tcl::mathfunc::min {*}$rows_y] + [tcl::mathfunc::max {*}$rows_y]) / 2}]

proc register_nets {} {
  set counts [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict lappend counts [get_full_name $net] $pin }
  }
  return $counts
}

proc tap_tree {net pins taps y name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap pin $pins {lindex [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] 0}]
  set low  [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set width [expr {double($high - $low + 1) / $taps}]
  set groups [dict create]
  foreach pin $pins x $xs {
    dict lappend groups [expr {min($taps - 1, int(($x - $low) / $width))}] $pin
  }
  # leaves, then each level's pairs at the midpoint of their two spans
  set nodes [dict create]
  dict for {index group} $groups {
    set x [expr {($low + ($index + 0.5) * $width) / $dbu}]
    set cell ${name}_tap0_${index}_
    insert_buffer -net $net -load_pins $group -buffer_cell sg13g2_buf_16 \
      -location [list $x [expr {double($y) / $dbu}]] -buffer_name $cell -net_name $cell
    dict set nodes $index [get_pins $cell*/A]
  }
  set span 1
  set level 1
  while {[dict size $nodes] > 1} {
    set parents [dict create]
    dict for {index pin} $nodes {
      dict lappend parents [expr {$index / 2}] $pin
    }
    set span [expr {$span * 2}]
    set nodes [dict create]
    dict for {index children} $parents {
      set x [expr {($low + ($index + 0.5) * $span * $width) / $dbu}]
      set cell ${name}_tap${level}_${index}_
      insert_buffer -net $net -load_pins $children -buffer_cell sg13g2_buf_16 \
        -location [list $x [expr {double($y) / $dbu}]] -buffer_name $cell -net_name $cell
      dict set nodes $index [get_pins $cell*/A]
    }
    incr level
  }
  return [dict size $groups]
}

set tap_count 0
dict for {net pins} [register_nets] {
  set sinks [llength $pins]
  if {$sinks <= $::env(CTS_TAP_SINKS)} continue
  set taps [expr {min(16, 1 << int(ceil(log(double($sinks) / $::env(CTS_TAP_SINKS)) / log(2))))}]
  set name [string map {[ _ ] _ . _} $net]
  set made [tap_tree $net $pins $taps $spine_y $name]
  puts "$net: $sinks register sinks behind $made of $taps taps"
  incr tap_count $made
}
puts "spine taps: $tap_count"
detailed_placement

# ----------------------------------------------------------------------------
# clock trees
# ----------------------------------------------------------------------------
# The tree builder works on the nets that reach clock pins, so that the
# trunks are kept as placed. The kit's fanout limit of 8 holds on clock nets
# too. The channels' pins are balanced against the spine's registers by
# padding afterwards (see clock_balance.tcl).
set sink_nets {}
foreach pin [sta::all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} { lappend sink_nets [get_full_name $net] }
}
set sink_nets [lsort -unique $sink_nets]
set sink_nets [lmap net $sink_nets {expr {[lsearch -exact $channel_nets $net] >= 0 ? [continue] : $net}}]
# The tree builder moves a buffer that falls in a placement blockage to the
# edge of the blockages' common outline, so with the four margin blockages
# it placed its buffers up to 1.2 mm from their sinks, at the die's ends.
# The blockages are lifted while it runs and laid again before legalizing.
set margin_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend margin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
clock_tree_synthesis -clk_nets $sink_nets -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_DISTANCE)
foreach box $margin_boxes {
  odb::dbBlockage_create $block {*}$box
}

# The tree builder left roots with up to 16 leaves, against the kit's fanout
# limit of 8. Such nets are split by location, each part behind a buf_8 at
# its centre.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $loads]
  set parts [expr {int(ceil([llength $loads] / 8.0))}]
  set size  [expr {int(ceil([llength $loads] / double($parts)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set xs [lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]
    set location [list [expr {[::tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
      [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
    set pins [lmap iterm $group {get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_8 -location $location \
      -buffer_name clksplit_$split -net_name clksplit_$split
    incr split
  }
}
puts "clock nets split for fanout: $split buffers"
set_placement_padding -global -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------------
# balancing
# ----------------------------------------------------------------------------
# clk_core goes to the block's insertion target with the channels' pins
# counted at the channels' own mean insertion, and clk_host to its latest
# sink, for hold between the top and the channels.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
balance_clock_tree clk_core clk_core $::env(CTS_TARGET) $::env(CTS_TOLERANCE) \
  $::env(CTS_MACRO_OFFSETS) 10 $reports/cts_balance.txt
set trimmed [::clock_balance::trim_common clk_core clk_core $::env(CTS_TARGET) $::env(CTS_MACRO_OFFSETS)]
detailed_placement
estimate_parasitics -placement
set report [open $reports/cts_balance.txt a]
puts $report "common pads removed: $trimmed; [::clock_balance::summary clk_core $::env(CTS_MACRO_OFFSETS)]"
close $report
set host_latest [tcl::mathfunc::max {*}[dict values [::clock_balance::arrivals clk_host $::env(CTS_HOST_OFFSETS)]]]
balance_clock_tree clk_host_pin clk_host [expr {$host_latest - $::env(CTS_TOLERANCE)}] $::env(CTS_TOLERANCE) \
  $::env(CTS_HOST_OFFSETS) 10 $reports/cts_balance_host.txt

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once it exists.
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clocks_built $reports/cts_clocks_before.txt

# ----------------------------------------------------------------------------
# timing repair at the slow and fast corners
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 10

# Setup repair can string dozens of rebuffer cells on one side path and
# then fail on it: 30 of them put 3.9 ns on a lock detector path of the
# top. Every rebuffer cell that only follows another one is removed.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]] && [llength [$net getITerms]] == 2} {
    lappend chained [$inst getName]
  }
}
puts "rebuffer cells removed from chains: [llength $chained]"
if {[llength $chained]} {
  remove_buffers {*}$chained
}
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
