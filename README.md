# Morioka-TMRX

Morioka-TMRX is the PM/FM demodulator of an S-band telemetry receiver, built
in IHP SG13G2 at 135 MHz as a block of two levels. The top level, `tmrx`,
registers complex baseband from the down-converter, closes the
residual-carrier loop (CORDIC phase detector, third-order loop filter,
frequency word back to the down-converter's NCO), discriminates FM,
estimates signal level and broadcasts a selected 16-bit baseband to four
copies of the hardened channel `tmrx_channel`. Each channel demodulates one
PSK subcarrier (NCO, mixer, CIC decimator, Costas loop, bit synchronizer,
frame synchronizer) and buffers frames of up to 16,384 bits in four two-port
SRAMs for the host. The block takes one sample per clk_core cycle in both
bandwidth modes (clk_wb 135 MHz, clk_nb 42.8 MHz, switched live by a
glitch-free mux).

<img src="runs/tmrx_routed.png" width="360" alt="routed top level with four channels">

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`).

The RTL is frozen at commit 170e9a9. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

The table gives the specification's targets against the figures measured
so far. Each figure names the run that made it, recorded in `runs/`, and
the commit it comes from.

| Target | Specified | Measured | Run, commit |
|---|---|---|---|
| Throughput | 1 sample per core cycle | 1.0000 | bench `workload`, 170e9a9 |
| Carrier loop latency | at most 13 cycles | 12 | bench `workload`, 170e9a9 |
| Channel utilization | 52% | 52.02% routed (377,201 um2 of cells and 385,067 um2 of SRAMs over 1,465,446 um2) | r13, 7fc0636 |
| Channel outline, die | fixed at RTL freeze | channel 1,452.00 x 1,009.26 um; die 2,984.16 x 2,298.52 um (6.86 mm2), 1.30:1 | r13, r15 |
| Routing channels between partitions | at most 40 um | 39.84 um column gap (floorplan setting; the routed check waits for the routed top) | r15, a937181 |
| Channel setup and hold, routed, extracted, wideband | met | setup +0.822 ns slow; hold +0.024 ns slow, -0.009 ns fast (flow's timing); sign-off: wideband and narrowband met, scan_shift hold -0.746 ns | r13, r14, 7fc0636 |
| Channel routing, LVS, antennas | clean | 1 router marker; sign-off routing, LVS and antenna checks pass | r13, r14, 7fc0636 |
| Channel DRC | clean | 1,036 M2.b at the SRAM 1 and 2 abutment, 5 NW.b1 | r14, 7fc0636 |
| Channel electrical | within limits | 18 SRAM pins over slew, 20 over capacitance | r14, 7fc0636 |
| Channel static IR drop | at most 3% per rail (summed over both levels) | sign-off ir check passes; the two-level sum waits for the top | r14, 7fc0636 |
| clk_core inside the channel | 2.0 to 2.4 ns, skew 0.3 ns | 2.13 to 2.96 ns, mean 2.39 ns, skew 0.83 ns slow (0.37 ns fast) | r13, 7fc0636 |
| clk_core insertion and skew, block | at most 5.1 ns, 0.7 ns | top registers and channel pins 4.38 to 4.70 ns on placement estimates; flat timing not run | r15, 9eb3836 |
| West-port mean arrival | 4.5 ns within 0.2 ns | not measured on final databases | |
| Top setup and hold, wideband | met | -0.041 ns at placement, -0.901 ns after the tree, -1.324 ns (hold -0.431 ns) at global route | r15, 9eb3836 |
| Top detailed route, GDS | routed | stopped by DRT-0073 at two channel pins | r15, 9eb3836 |
| Clock switch pulse width | no clk_core pulse under 3.7 ns | 3.7035 ns on RTL and on the previous build's top netlist | clock switch test, 6323737 |
| Clock switch time | within 6 clk_nb cycles | 4.94 clk_nb cycles | clock switch test, 6323737 |
| Scan chains | ten chains flushed at clk_scan | 10 of 10 on the previous build's netlists | scan shift, 3795a34 |
| Sign-off, all three modes, both levels | SIGNOFF PASS | not reached (see below) | |

## Closed and open

Closed: the specification and review table, bit-exact reference models of
both levels, the full RTL (frozen), the self-checking testbench (twelve
runs passing, with 100% of lines and 99.8% of branches covered), the
mutant bars of both levels, per-mode constraints of both levels, the
project's own scripts (scan shift, flat timing, four-state, clock switch
with its SDF run, channel utilization, routing-channel widths and the IR
sum of both levels), and the channel routed to GDS with its views.

The channel's first full sign-off in all three modes (run r14, on the
layout of r13) passed lock, design, size, structure, equivalence,
placement, grid, crossings, parasitics, corners, coverage, macros, bench,
rtl, constrained, clocks, exceptions, sdc, power, IR drop, gatesim,
mutants, routing, LVS and antennas. It missed the items below, which stand
in `signoff/pending` with their figures.

- Electrical: 18 SRAM pins over slew and 20 over capacitance, on nets that
  detour round the SRAM column (Metal2 and Metal4 are closed over it).
- Hold in scan_shift: 181 endpoints (worst -0.746 ns) where clk_host and
  clk_core paths become one clock, and 68 `cr_rdata` outputs.
- DRC: 1,036 M2.b where SRAM 1 and SRAM 2 abut, and 5 NW.b1.
- The channel's clk_core skew (0.83 ns at the slow corner) misses the
  plan's 0.3 ns, so the block's 0.7 ns cannot be met yet.

The flow at the head of `main` already carries the fixes for the first
three: a 7.56 um gap between the SRAM pairs (`flow/floorplan_channel.tcl`)
and an ECO stage on the routed channel (`flow/eco.tcl`: slew, capacitance
and hold in wideband, hold in scan_shift, then routed again). Neither has
run to its end, so the channel's figures above come from commit 7fc0636.

The top is open. Its clock trunk, channel-pin feed and padding reach
4.38 to 4.70 ns at placement, but its setup misses by 0.90 ns after the
tree and 1.32 ns at global route, and the router stops on two channel
pins (DRT-0073) whose cause is not yet found. The top has no GDS, so its
sign-off, the flat timing, the scan shift, switch and four-state runs on
final netlists and the two-level IR sum have not run. The block is about
26% over its planned cell count, mainly in the CORDIC, the loop gain
multiplies and the CIC integrators.

Not signed off: no level has given SIGNOFF PASS.

## Tools

The project needs the tools below, as installed on the build machine.

| Tool | Use |
|---|---|
| `signoff` | The project's sign-off command, configured in `signoff/` |
| Yosys (with `read_slang`) | Synthesis |
| OpenROAD | Floorplan, grid, placement, clock tree, routing |
| KLayout | GDS and layout pictures |
| Verilator | Testbench, scan shift simulation |
| Icarus Verilog | Clock switch test (with its SDF run) and four-state check |
| Python 3 with NumPy | Reference models and case generator |
| IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` | Cells, SRAMs, rules |

## Use

The test command, which CI runs, is

    make ci

It places both levels, checks them against the floorplan and scan targets,
runs the early sign-off of both levels, the testbench, coverage and
mutants under `signoff`, the clock switch test and the four-state check on
RTL. Other targets:

| Target | Result |
|---|---|
| `make channel`, `make top` | The channel to GDS with its views, the top on them |
| `make signoff` | Both levels, then `signoff` on each and the project's own tests |
| `make check` | Floorplan, scan and constraint check of the placed levels |
| `make early` | `signoff run --early` on both placed levels |
| `make switch-test`, `make four-state` | The project's own RTL tests |
| `make switch-test-netlist`, `make four-state-netlist`, `make switch-test-sdf` | The same on the final netlists, and the timed switch run |
| `make scan-shift` | All ten chains flushed on the final netlists |
| `make flat-timing` | Flat timing of both levels, clock bounds of the specification |
| `make layout-targets` | Channel utilization, routing-channel widths, IR sum of both levels |
| `make images` | Layout pictures |

`build/` may be a link to a folder elsewhere. A stage is redone when the
content of its inputs changes.
