# ============================================================================
# channel_utilization.tcl : routed channel's cell and SRAM area over its core
# ============================================================================
# Run with ODB, OUT, UTILIZATION_MIN and UTILIZATION_MAX (percent) set.
set out     $::env(OUT)
set odb     $::env(ODB)
set minimum $::env(UTILIZATION_MIN)
set maximum $::env(UTILIZATION_MAX)
set bound   "$minimum to $maximum %"
file mkdir $out

proc row {figure result basis} {
  set rows [open $::out/utilization.rows w]
  puts $rows [join [list "channel utilization" $figure $::bound $result $basis] \t]
  close $rows
}

if {![file exists $odb]} {
  row - FAIL "no database $odb"
  puts "FAIL  channel utilization: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# areas
# ============================================================================
# Fill and decap cells are both CORE SPACER in the kit's LEF, so the class
# leaves out exactly the cells that the specification's count excludes.
set cell_area  0.0
set cell_count 0
set sram_area  0.0
set srams      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend srams [$inst getName]
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]

# ============================================================================
# result
# ============================================================================
set design [$block getName]
set ok [expr {$design eq "tmrx_channel" && [llength $srams] == 4 && $utilization >= $minimum && $utilization <= $maximum}]
set result [expr {$ok ? "PASS" : "FAIL"}]
set basis [format "cells %.0f um2 + SRAMs %.0f um2 over core %.0f um2" $cell_area $sram_area $core_area]
if {$design ne "tmrx_channel"} {
  append basis ", but the database holds $design"
} elseif {[llength $srams] != 4} {
  append basis ", [llength $srams] SRAMs where four are expected"
}
row [format "%.2f %%" $utilization] $result $basis

set width  [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set lines [list "database $odb ($design)" "" \
  [format "%-20s %14d" "standard cells" $cell_count] \
  [format "%-20s %14.1f um2" "cell area" $cell_area] \
  [format "%-20s %14d" "SRAMs" [llength $srams]] \
  [format "%-20s %14.1f um2" "SRAM area" $sram_area] \
  [format "%-20s %14.1f um2  (%.2f x %.2f um)" "core area" $core_area $width $height] \
  [format "%-20s %14.2f %%" "utilization" $utilization] \
  [format "%-20s %14s" "bound" $bound] \
  [format "%-20s %14s" "result" $result]]
set report [open $out/utilization.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {$ok ? 0 : 1}]
