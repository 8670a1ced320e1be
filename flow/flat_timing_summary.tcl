# ============================================================================
# flat_timing_summary.tcl : one table of the flat timing runs
# ============================================================================
# tclsh flow/flat_timing_summary.tcl OUT MODES CORNERS NO_TOP_SPEF
lassign $argv out modes corners without_top_spef

set number {-?[0-9]+\.[0-9]+}
set row_pattern "^(\\S+) (\\S+) (clk_\\w+) (\[0-9\]+) ($number) ($number) ($number) ($number) (?:($number) ($number) ($number) (pass|FAIL|info)|- - - info)$"

set main {}
set other {}
set misses {}
set notes {}
set problems {}
foreach mode $modes {
  foreach corner $corners {
    set file $out/${mode}_$corner.row
    if {![file exists $file]} {
      lappend problems "$mode $corner: no result, see $out/${mode}_$corner.log"
      continue
    }
    set stream [open $file]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    set first 1
    foreach line $lines {
      if {[string match "# *" $line]} {
        lappend misses [string range $line 2 end]
        continue
      }
      if {[string match "; *" $line]} {
        lappend notes [string range $line 2 end]
        continue
      }
      if {![regexp $row_pattern $line -> row_mode row_corner clock count low mean high skew west setup hold verdict]
          || $row_mode ne $mode || $row_corner ne $corner} {
        lappend problems "$mode $corner: unparsed row '$line'"
        continue
      }
      if {$first} {
        if {$verdict eq ""} {
          lappend problems "$mode $corner: no verdict for $clock"
        }
        lappend main [list $mode $corner $clock $count $low $mean $high $skew $west $setup $hold $verdict]
        set first 0
      } else {
        lappend other [list $mode $corner $clock $count $low $mean $high $skew]
      }
    }
    if {$first} {
      lappend problems "$mode $corner: no row for the main clock"
    }
  }
}

# ----------------------------------------------------------------------------
# table
# ----------------------------------------------------------------------------
set text "flat timing of tmrx and its channels, arrivals and slack in ns\n"
if {$without_top_spef eq "1"} {
  append text "\nThe top's nets have no parasitics (NO_TOP_SPEF=1): these are estimates, not a result.\n"
}
append text "\nSlack in scan_shift is over the pins that shift loads.\n"
append text "\n[format "%-11s %-8s %-9s %6s %7s %7s %7s %7s %7s %8s %8s  %s" \
  mode corner clock sinks min mean max skew west setup_wns hold_wns verdict]\n"
foreach row $main {
  append text "[format "%-11s %-8s %-9s %6d %7.3f %7.3f %7.3f %7.3f %7.3f %8.3f %8.3f  %s" {*}$row]\n"
}
if {[llength $other]} {
  append text "\nThe other clocks are reported for information.\n"
  append text "\n[format "%-11s %-8s %-9s %6s %7s %7s %7s %7s" mode corner clock sinks min mean max skew]\n"
  foreach row $other {
    append text "[format "%-11s %-8s %-9s %6d %7.3f %7.3f %7.3f %7.3f" {*}$row]\n"
  }
}
foreach note $notes {
  append text "\nfor information: $note"
}
foreach miss $misses {
  append text "\nmissed: $miss"
}
foreach problem $problems {
  append text "\nerror: $problem"
}
set failed [expr {[llength $misses] || [llength $problems] || [lsearch -exact -index end $main FAIL] >= 0}]
append text "\n\nflat timing [expr {$failed ? "FAILED" : "passed"}]\n"

set stream [open $out/summary.txt w]
puts -nonewline $stream $text
close $stream
puts -nonewline $text
exit $failed
