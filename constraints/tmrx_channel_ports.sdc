# ============================================================================
# tmrx_channel_ports.sdc : channel port drivers, loads and derates
# ============================================================================

# drivers and loads of every port, clocks included
if {![info exists ::tmrx_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
} else {
  # A timing view counts a clock port's driver into every arc, so the view
  # session drives only the data ports.
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input" {bb_* fo_* cr_* scan_* rst_*}]
}
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
