# ============================================================================
# routing_channels.tcl : widths of the routing channels between partitions
# ============================================================================
# Run with ODB, OUT and ROUTING_CHANNEL_MAX (um) set.
set out     $::env(OUT)
set odb     $::env(ODB)
set maximum $::env(ROUTING_CHANNEL_MAX)
set bound   "at most $maximum um"
file mkdir $out

set rows_file [open $out/routing_channels.rows w]
proc row {target figure result basis} {
  puts $::rows_file [join [list $target $figure $::bound $result $basis] \t]
}

if {![file exists $odb]} {
  row "routing channels" - FAIL "no database $odb"
  close $rows_file
  puts "FAIL  routing channels: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ============================================================================
# gaps between facing macros
# ============================================================================
# Two macros face each other across a gap when they share a stretch of x or
# y and no third macro stands in the gap. The gap spans that shared stretch
# only, so the margins beyond the macros' ends are not part of it. Abutting
# macros leave no gap.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set boxes [dict create]
foreach inst $macros {
  dict set boxes [$inst getName] [corners [$inst getBBox]]
}

set gaps {}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    lassign [dict get $boxes [$first getName]] ax1 ay1 ax2 ay2
    lassign [dict get $boxes [$second getName]] bx1 by1 bx2 by2
    set low_y  [expr {max($ay1, $by1)}]
    set high_y [expr {min($ay2, $by2)}]
    set low_x  [expr {max($ax1, $bx1)}]
    set high_x [expr {min($ax2, $bx2)}]
    if {$low_y < $high_y && ($bx1 >= $ax2 || $ax1 >= $bx2)} {
      set gap [expr {$bx1 >= $ax2 ? [list $ax2 $low_y $bx1 $high_y] : [list $bx2 $low_y $ax1 $high_y]}]
      set direction "north to south"
    } elseif {$low_x < $high_x && ($by1 >= $ay2 || $ay1 >= $by2)} {
      set gap [expr {$by1 >= $ay2 ? [list $low_x $ay2 $high_x $by1] : [list $low_x $by2 $high_x $ay1]}]
      set direction "west to east"
    } else {
      continue
    }
    if {[lindex $gap 0] == [lindex $gap 2] || [lindex $gap 1] == [lindex $gap 3]} continue
    set blocked 0
    foreach other $macros {
      if {$other ne $first && $other ne $second && [overlap $gap [dict get $boxes [$other getName]]]} { set blocked 1 }
    }
    if {!$blocked} {
      lappend gaps [list [$first getName] [$second getName] $direction $gap]
    }
  }
}

# ============================================================================
# rows in each gap
# ============================================================================
# A gap that holds placement rows carries logic, as the spine does, and is
# no plain routing channel.
set lines [list "database $odb ([$block getName])" "" [format "%-28s %-16s %10s %6s  %s" "between" "runs" "width" "rows" "result"]]
set failed 0
set over   0
set judged 0
foreach entry $gaps {
  lassign $entry first second direction gap
  lassign $gap x1 y1 x2 y2
  set width [um [expr {$direction eq "north to south" ? $x2 - $x1 : $y2 - $y1}]]
  set rows 0
  foreach placement_row [$block getRows] {
    if {[overlap $gap [corners [$placement_row getBBox]]]} { incr rows }
  }
  set target "routing channel $first | $second"
  if {$rows} {
    set result "logic, not judged"
  } else {
    incr judged
    set ok [expr {$width <= $maximum}]
    set result [expr {$ok ? "PASS" : "FAIL"}]
    if {!$ok} { incr over }
    row $target [format "%.2f um" $width] $result \
      [format "%s from (%.2f, %.2f) to (%.2f, %.2f) um, no rows" $direction [um $x1] [um $y1] [um $x2] [um $y2]]
  }
  lappend lines [format "%-28s %-16s %7.2f um %6d  %s" "$first | $second" $direction $width $rows $result]
}

# The channels lie between the top's partitions.
set design [$block getName]
if {$design ne "tmrx" || [llength $macros] < 2} {
  incr failed
  row "routing channels" - FAIL "$design with [llength $macros] macros in $odb, where the top with its partitions is expected"
} elseif {!$judged} {
  row "routing channels" - PASS "[llength $gaps] gaps between [llength $macros] macros, each holding rows"
}
close $rows_file
incr failed $over

lappend lines "" [format "%d gaps between %d macros, %d plain routing channels judged %s, %d over" \
  [llength $gaps] [llength $macros] $judged $bound $over]
set report [open $out/routing_channels.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {$failed ? 1 : 0}]
