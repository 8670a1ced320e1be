# ============================================================================
# clock_sinks.tcl : each clock sink's arrival and the cells above it
# ============================================================================
# A report, not a check: one line per register clock pin of CLOCK at the
# slow corner (extracted wires when SPEF is given, else placement
# estimates), latest last, with the pin's place and the clock cells from
# its leaf driver up to the port, and a summary by the clock gate nearest
# the sink. It reads a checkpoint and writes nothing back.
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set clock $::env(CLOCK)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set latencies [::clock_arrival::latencies {}]
if {![dict exists $latencies $clock]} { error "clock_sinks: no register of $clock" }

proc um {value} { return [format %.0f [expr {$value / double($::dbu)}]] }

set rows {}
dict for {pin corners} [dict get $latencies $clock] {
  set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
  set time [sta::time_sta_ui [dict get $corners $corner]]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { error "clock_sinks: no database pin for [get_full_name $pin]" }
  lassign [[$iterm getInst] getLocation] x y
  set cells {}
  set gate -
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] cx cy
    lappend cells "$master@[um $cx],[um $cy]"
    if {$gate eq "-" && [string match *lgcp* $master]} { set gate "[$inst getName]@[um $cx],[um $cy]" }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  lappend rows [list [format %.3f $time] [get_full_name $pin] [um $x] [um $y] $gate [llength $cells] [join $cells " "]]
}
set rows [lsort -real -index 0 $rows]

set out [open $::env(OUT) w]
puts $out "# $clock at slow: arrival_ns pin x_um y_um gate levels cells (leaf driver first)"
foreach row $rows { puts $out [join $row "\t"] }
close $out

# summary by gate, latest first
set groups {}
foreach row $rows {
  lassign $row time pin x y gate
  dict lappend groups $gate $time
}
set summary {}
dict for {gate times} $groups {
  lappend summary [list [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times] [llength $times] $gate]
}
puts [format "%-8s %-8s %6s  %s" latest earliest sinks gate]
foreach entry [lsort -real -decreasing -index 0 $summary] {
  lassign $entry high low count gate
  puts [format "%8.3f %8.3f %6d  %s" $high $low $count $gate]
}
