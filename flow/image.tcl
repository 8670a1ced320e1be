# ============================================================================
# image.tcl : picture of a placed or routed level without its grid
# ============================================================================
source $::env(FLOW_DIR)/open.tcl

set hidden {}
foreach layer {Metal1 Metal5 TopMetal1 TopMetal2} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
set die [$block getDieArea]
set resolution [expr {max([$die dx], [$die dy]) / [$block getDbUnitsPerMicron] / 1000.0}]
save_image -resolution $resolution {*}$hidden $level_dir/$::env(IMAGE).png
