# ============================================================================
# reset_order.tcl : the order in which a core reset reaches its gates
# ============================================================================
# A report, not a check. From the fall of rst_core_n at the port, with the
# clear arcs of the registers enabled, it gives two orders on which the
# status snapshot and the buffer ownership rely:
#
# - snapshot (both levels): the latest arrival at the D pin of the first
#   flop through which the host side sees the core reset, against the
#   earliest arrival at the held register's D pins through the clear of a
#   status register. A capture that the last clk_core edge makes from a
#   status that is part cleared changes its toggle after that edge, and the
#   host side has then already taken the reset at every clk_host edge that
#   can see the toggle, when the first figure is the smaller.
# - ownership (channel): the latest arrival at the D pins of written and
#   last_word, or at the enable of the clock gate that a register's clock
#   passes, with the channel reset flop's clear arc disabled (the gate
#   alone), against the earliest at the D pins through that flop (the
#   frame writer's registers). Where a register's clock passes a gate of
#   its own, the clock's delay from that gate to the register, which the
#   load-off time would add, is not counted; the table gives the number of
#   clock buffers between them. The load is off before a cleared writer register reaches
#   it when the first figure is the smaller.
# - memory (channel): the same two arrivals at the enables of each SRAM's
#   port A (A_MEN, A_WEN). The SRAMs are in no reset, so a word is written
#   at a part-cleared address unless the enable is off before any cleared
#   writer register reaches it.
#
# One corner, that of the libraries read, with SPEF when given. It reads a
# checkpoint and writes nothing back.
source $::env(FLOW_DIR)/open.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set sta_preset_clear_arcs_enabled 1

# Every path starts at the port, so one clock at it gives every arrival from
# the same instant; the clock network is ideal and not used.
create_clock -name reference -period 100
set_input_delay 0 -clock reference [get_ports rst_core_n]
set start [get_ports rst_core_n]

# The flow renames cells, so each register is found by the net that its Q
# drives, which keeps the RTL name.
proc driver_of {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return [get_cells -of_objects $pin]
    }
  }
  error "reset_order: no driver of [get_full_name $net]"
}

proc register_pins {patterns pin} {
  set pins {}
  foreach pattern $patterns {
    set nets [get_nets -quiet $pattern]
    if {[llength $nets] == 0} { error "reset_order: no net matches $pattern" }
    foreach net $nets {
      set found [get_pins -quiet [get_full_name [driver_of $net]]/$pin]
      if {[llength $found] != 1} { error "reset_order: no pin $pin on the driver of [get_full_name $net]" }
      lappend pins $found
    }
  }
  return $pins
}

proc arrival {kind args} {
  set paths [find_timing_paths -unconstrained -from $::start -path_delay $kind -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} { return {} }
  return [sta::time_sta_ui [[lindex $paths 0] data_arrival_time]]
}

set rows {}
set summary {}

proc relation {name first_label first second_label second} {
  if {$first eq "" || $second eq ""} {
    error "reset_order: $name has no path ($first_label '$first', $second_label '$second')"
  }
  set margin [expr {$second - $first}]
  lappend ::summary [format "%-10s %s %.3f ns, %s %.3f ns, margin %.3f ns" \
                       $name $first_label $first $second_label $second $margin]
  return $margin
}

if {$level eq "tmrx_channel"} {
  set seen_net u_running_sync.stage_1
  set held_net {u_snapshot.held*}
  set status_nets {
    frame_lock polarity sync_count* costas_freq* bitsync_freq* frames_written* frames_dropped*
  }
} else {
  set seen_net u_reset_core_seen.stage_1
  set held_net {u_status_snapshot.held*}
  set status_nets {lock level* phase_error_mean* freq_word_status*}
}

# snapshot
set seen_d [register_pins $seen_net D]
set held_d [register_pins $held_net D]
set status_clear [register_pins $status_nets RESET_B]
set seen [arrival max -to $seen_d]
set status [arrival min -through $status_clear -to $held_d]
relation snapshot "host side sees the reset" $seen "first cleared status at held" $status

# ownership
if {$level eq "tmrx_channel"} {
  set running [driver_of [get_nets running]]
  set clear [get_pins [get_full_name $running]/RESET_B]
  set endpoints [register_pins {g_ownership*u_ownership.written g_ownership*u_ownership.last_word*} D]
  if {[llength $endpoints] != 20} {
    error "reset_order: [llength $endpoints] D pins of written and last_word, expected 20"
  }
  set gate_latest {}
  set writer_earliest {}
  foreach endpoint $endpoints {
    # A register whose clock passes a clock gate of its own loads when the
    # gate passes the edge, so its load is off once the gate's enable is.
    # The clock tree's buffers stand between the gate and the register.
    # The clock tree's buffers stand between the gate and the register; the
    # channel's own gate at the clock root is not the register's.
    set gate_pin $endpoint
    set buffers 0
    set clock_net [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $endpoint]]/CLK]]
    while 1 {
      set clock_driver [driver_of $clock_net]
      set master [get_property $clock_driver ref_name]
      if {[string match *lgcp* $master]} {
        if {[get_full_name $clock_driver] ne "u_clock_gate.u_gate"} {
          set gate_pin [get_pins [get_full_name $clock_driver]/GATE]
        }
        break
      }
      set input [get_pins -quiet [get_full_name $clock_driver]/A]
      if {![string match *buf* $master] && ![string match *inv* $master] || [llength $input] != 1} break
      set clock_net [get_nets -of_objects $input]
      incr buffers
    }
    if {$gate_pin eq $endpoint} { set buffers - }
    set_disable_timing -from RESET_B -to Q $running
    set gate [arrival max -to $gate_pin]
    unset_disable_timing -from RESET_B -to Q $running
    set writer [arrival min -through $clear -to $endpoint]
    if {$gate eq "" || $writer eq ""} {
      error "reset_order: no path to [get_full_name $endpoint] (gate '$gate', writer '$writer')"
    }
    lappend rows [list [get_full_name $endpoint] [get_full_name $gate_pin] $buffers [format %.3f $gate] [format %.3f $writer] \
                    [format %.3f [expr {$writer - $gate}]]]
    lappend gate_latest $gate
    lappend writer_earliest $writer
  }
  relation ownership "gate latest" [tcl::mathfunc::max {*}$gate_latest] \
    "writer earliest" [tcl::mathfunc::min {*}$writer_earliest]

  # memory
  set enables [get_pins -quiet {u_memory.g_sram*.u_sram/A_MEN u_memory.g_sram*.u_sram/A_WEN}]
  if {[llength $enables] != 8} {
    error "reset_order: [llength $enables] port A enables of the SRAMs, expected 8"
  }
  set gate_latest {}
  set writer_earliest {}
  foreach enable $enables {
    set_disable_timing -from RESET_B -to Q $running
    set gate [arrival max -to $enable]
    unset_disable_timing -from RESET_B -to Q $running
    set writer [arrival min -through $clear -to $enable]
    if {$gate eq "" || $writer eq ""} {
      error "reset_order: no path to [get_full_name $enable] (gate '$gate', writer '$writer')"
    }
    lappend rows [list [get_full_name $enable] - - [format %.3f $gate] [format %.3f $writer] \
                    [format %.3f [expr {$writer - $gate}]]]
    lappend gate_latest $gate
    lappend writer_earliest $writer
  }
  relation memory "gate latest" [tcl::mathfunc::max {*}$gate_latest] \
    "writer earliest" [tcl::mathfunc::min {*}$writer_earliest]
}

set out [open $::env(OUT) w]
puts $out "# from the fall of rst_core_n at the port"
foreach line $summary { puts $out $line }
if {[llength $rows] > 0} {
  puts $out "# ownership D pins and SRAM port A enables: pin gate_pin clock_buffers_below_gate gate_latest_ns writer_earliest_ns margin_ns"
  foreach row [lsort -real -index 5 $rows] { puts $out [join $row "\t"] }
}
close $out
foreach line $summary { puts $line }
