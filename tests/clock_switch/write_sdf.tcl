# ============================================================================
# write_sdf.tcl : slow-corner SDF of tmrx from its routed database
# ============================================================================
set_thread_count $::env(THREADS)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# Parasitics from extraction. A development run on a database without
# extraction estimates them from placement when asked, and says so.
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted, $::env(SPEF)"
} elseif {$::env(ESTIMATE_PARASITICS) eq "1"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, for development only"
} else {
  error "no SPEF given and ESTIMATE_PARASITICS is not 1"
}
puts "parasitics: $parasitics"

# Port drive and load as in timing. The SDF carries plain slow-corner delays,
# so the timing derates are taken off again.
source $::env(PORTS_SDC)
unset_timing_derate

set sdf $::env(SDF)
write_sdf -divider / -digits 4 -no_timestamp $sdf.full

# Cell delays only. Icarus finds no INTERCONNECT port through a flattened
# name, and the channel runs as its own zero-delay netlist, so the top's own
# CELL (its wires) and the channel cells are left out.
set input  [open $sdf.full r]
set output [open $sdf w]
set held   {}
set kept   0
set left   0
while {[gets $input line] >= 0} {
  if {$line eq " (CELL"} {
    set held [list $line]
    continue
  }
  if {[llength $held]} {
    lappend held $line
    if {$line ne " )"} {
      continue
    }
    if {[regexp {CELLTYPE "(tmrx|tmrx_channel)"} [lindex $held 1]]} {
      incr left
    } else {
      puts $output [join $held "\n"]
      incr kept
    }
    set held {}
    continue
  }
  puts $output $line
}
close $input
close $output
puts "cells annotated: $kept, left out: $left"

set note [open $sdf.source w]
puts $note "database     $::env(ODB)"
puts $note "parasitics   $parasitics"
puts $note "libraries    $::env(LIBS)"
puts $note "cells        $kept annotated, $left left out (top wires, channels)"
close $note
