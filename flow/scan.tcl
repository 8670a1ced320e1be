# ============================================================================
# scan.tcl : scan flop replacement and clock-gate test enables
# ============================================================================
source $::env(FLOW_DIR)/open.tcl

# The kit's scan_replace fails once a power grid exists, so it runs here.
set_dft_config -max_chains 2 -clock_mixing clock_mix
scan_replace

# Clock gates that synthesis inferred have their test enable tied low. In
# shift it must follow scan_en, or the registers behind the gate would hold.
set scan_enable [$block findNet scan_en]
set rewired 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {$net eq "NULL" || $net eq $scan_enable} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} continue
  $pin disconnect
  $pin connect $scan_enable
  incr rewired
}

# a tie cell that drives nothing more goes
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
  set net [[$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# report
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} { incr scan_flops }
  if {[string match sg13g2_df* $name]} { incr flops }
}
set report [open $reports/scan.txt w]
puts $report [format "%-28s %8d" scan_flops $scan_flops]
puts $report [format "%-28s %8d" plain_flops $flops]
puts $report [format "%-28s %8d" clock_gates_on_scan_en $rewired]
close $report
puts [read [open $reports/scan.txt]]

write_db $level_dir/scan.odb
