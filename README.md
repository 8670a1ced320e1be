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

The RTL was frozen at commit 170e9a9. Eight later changes each had a reason
from a review, a report or a failing test: ec8975b adds `dc_source` and the
west port's switch guard (second review, case SR-5); 02c7b8d opens the
channel's clock gate during the handover reset (gate-level simulation from
a random start); 8d67383 keeps the register block from taking a request in
the host reset (the clock switch test's host resets: a held CLOCK write
reached the accepted select, case SR-1); 129f50c decodes the lock
detector's window length a cycle ahead (sign-off setup, -0.62 ns in the
window compare); 32c7360 makes the top's host side see the core reset, and
the apply's core half the host reset, at edges of their own clock (a reset
falling near such an edge could tear a status read or an acknowledged
write, found by the reset-crossing check); b47e425 keeps the lock
detector from publishing a window total that an apply must discard (bench
run `lock_apply`); 9c1c508 makes the status snapshots' capture a
register and gates it and the buffer ownership's load with the core
reset, which can then only turn them off (a core reset before the last
clk_core edge could tear a status read or hand over a frame with a length
that is part cleared, found by the reset-crossing check extended to
registers of one clock and by the reset race test); and 918d08a enables
the frame memory's port A only under the same gate (that edge could write
a word of the frame being written into the buffer that the reader holds,
at an address whose buffer bit was already cleared).

## Targets and results

Both levels are signed off at commit 42b8a71: one `make signoff` in a
fresh clone with an empty `build/` (run r39,
`runs/r39_release_runs.rst`) gave SIGNOFF PASS on `tmrx_channel` and on
`tmrx` in wideband, narrowband and scan_shift, and every project script
that it runs passed. `signoff/pending` is therefore absent. One plan
figure is still missed: the channel's clk_core reads 2.118 to 2.430 ns
with a skew of 0.312 ns in the flow, against 2.0 to 2.4 ns and 0.3 ns
(below). The table gives the specification's targets against the
figures of r39.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Sign-off, all three modes, both levels | SIGNOFF PASS | SIGNOFF PASS on both (28 checks on the channel, 30 on the top, the lock and level checks included) | r39 |
| Throughput | 1 sample per core cycle | 1 (sign-off figure `bench_samples_per_cycle`) | r39 |
| Carrier loop latency | at most 13 cycles | 12 (`bench_loop_latency_cycles`) | r39 |
| Channel timing, sign-off | met in every mode and corner | setup +0.486 ns, hold +0.039 ns | r39 |
| Top timing, sign-off | met in every mode and corner | setup +0.146 ns, hold +0.100 ns | r39 |
| Flat timing of both levels | met in every mode and corner | setup +0.151 ns (wideband, slow), hold +0.046 ns (wideband and narrowband, fast); in scan_shift over the pins that shift loads, hold +0.046 ns | r39, flat timing |
| Electrical, clocks, DRC, LVS, antennas, routing | clean at both levels | pass at both levels; the kit's extra DRC rules, left out of sign-off, gave no error on the channels of runs r26 and r27 (not run since) | r39 |
| Antennas by process step (project check) | kit's ratios, channels included | 0 markers on the top's GDS | r39, antenna-strict |
| Placed cells | about 78,000 | 114,177 without fill (25,717 in the top and 22,115 in each of four channels), 46% over | r39 |
| Channel utilization | 52% | 52.94% (cells 390,762 um2 and SRAMs 385,067 um2 over the core) | r39, layout-targets |
| Channel outline, die | fixed at RTL freeze | channel 1,452.00 x 1,009.26 um (1,465,446 um2); die 2,984.16 x 2,298.52 um (6,859,151 um2), 1.30:1 | r13 on |
| Routing channels between partitions | at most 40 um | 39.84 um, both column gaps | r39, layout-targets |
| Static IR drop | at most 1% at the top, 3% summed | top 0.106% (VDD) and 0.118% (VSS), channel 0.058% and 0.047%, summed 0.163% and 0.164% | r39, layout-targets |
| Power | | channel 18.507 mW, top with four channels 105.379 mW (sign-off estimate) | r39 |
| clk_core insertion, block | at most 5.1 ns | 4.801 ns wideband, 4.771 ns narrowband | r39, flat timing |
| clk_core skew, block | at most 0.7 ns | 0.507 ns in both modes | r39, flat timing |
| West-port mean arrival | 4.5 ns within 0.2 ns | 4.631 ns wideband, 4.601 ns narrowband | r39, flat timing |
| clk_core inside the channel | 2.0 to 2.4 ns, skew 0.3 ns | 2.118 to 2.430 ns, mean 2.257 ns, skew 0.312 ns at slow (flow, scaled wires), missed | r39 |
| Clock switch pulse width | no clk_core pulse under 3.7 ns | 3.7035 ns on the final top netlist (3 seeds, 600 writes each) | r39 |
| Clock switch time | within 6 clk_nb cycles | at most 4.942 clk_nb cycles (zero delay) | r39 |
| Scan chains | ten chains flushed at clk_scan | 10 of 10 on the final netlists | r39 |
| Four-state after reset | no unknown control output | 320 checks passed on the final netlist | r39 |
| Reset crossings (project check) | no load torn by a reset that leaves it alone | none; gated 6 at the top and 23 in the channel; waived by name 6 at the top and 63 in the channel (below) | r39, reset-crossings |
| Reset race (project test) | every status read one capture, every frame whole or discarded, no word written into a held buffer | 0 of 1,960 snapshot, 0 of 750 ownership and 0 of 962 memory cases failed | r39, reset-race |

## Closed and open

Closed: sign-off of both levels in all three modes (SIGNOFF PASS), the
layout targets (utilization, routing channels, IR drop), the
specification and review table, bit-exact reference models of both
levels, the frozen RTL with its eight later changes, the self-checking
testbench (twelve runs, with line and branch coverage over 90% at each
level), the mutant bars of both levels, the constraints of both levels in
three modes, the hand-off views of both levels (GDS, LEF, Liberty at slow,
typical and fast, netlist, SPEF), and the project's own scripts (scan
shift, four-state, clock switch with its SDF run, channel utilization,
routing-channel widths, the IR sum of both levels, reset crossings on the
RTL of both levels, the reset race test, and antennas by process step,
for which the channel's ECO puts an antenna diode just inside each of its
68 inputs, since its abstract carries no antenna areas for the top's
router). `make reset-order` reports the orders on which the core reset's
gates rely on r39's layouts, with margins of at least 1.357 ns at slow
and 0.478 ns at fast (the SRAMs' port A enables, fast).

Left out, and open:

- The channel's clk_core in the flow reads 2.118 to 2.430 ns with a skew
  of 0.312 ns at slow, against the plan's 2.0 to 2.4 ns and 0.3 ns. The
  ECO on extracted wires brought it to 2.082 to 2.368 ns, and the ECO's
  own route then moved its latest bank (gate `_28087__part4`, 86
  registers) about 0.05 ns later. Sign-off's clock checks, flat timing's
  insertion, skew and west-port mean, and the top's balance, which counts
  the channel at its mean of 2.257 ns, all pass.
- The placed cell count, 114,177 without fill in r39, is 46% over the
  specification's about 78,000, mainly in the CORDIC, the loop gain
  multiplies and the CIC integrators.
- The top's last setup repair (`flow/eco_setup.tcl`) works on the last
  route's wires, where the resizer's own buffering stops (RSZ-0074): it
  sizes gates and puts a buf_4 beside each gate of drive 1 on a net of
  over 150 um on the worst paths, and then routes the level whole again.
  The top's sign-off setup slack is +0.146 ns; the flow's own final
  timing on scaled wires reads -0.062 ns at one endpoint.
  The west inputs keep two hold delay cells each from the repair in
  scan_shift, where their registers' D pins are never loaded.
- In the channel, the handover reset (the host reset as the core side
  sees it) still clears the core halves of the apply and of the buffer
  ownership as it falls. The reset-crossing check finds 57 loads under
  them (`u_apply.config_core`, `u_dsp.restart` and nine registers of
  `u_writer`), which `make reset-crossings` waives by name: a host reset
  also returns CONTROL.ENABLE to 0, so the channel reset follows within
  three clk_core edges, clears each of those registers and discards the
  frames in both buffers. It also waives `u_clock_switch.select_taken`
  (one bit, taken only while the mux control is settled, and CLOCK.SELECT
  is a select before and after a host reset) and `u_memory.read_select`
  (used only for the word read one clk_host cycle before, and the host
  reset clears `in_flight`). The check reads RTL, traces through
  combinational logic only and does not judge latches or the clock gate's
  enable. A load counts as gated when the clearing nets held at 0 leave
  it independent of the cleared registers; that the gate sees the reset
  first is a matter of the layout, which `make reset-order` reports and
  no check judges.
- Sign-off's DRC runs the kit's main rules at both levels, and leaves
  the extra rules out above 10,000 cells. The extra rules were run apart,
  for information, on the channels of runs r26 and r27 (no error, in
  4,484 s and 5,888 s); they have not been run on the top.
- The antenna check by process step (`make antenna-strict`) is the
  project's own, since sign-off reads the kit's deck, which counts a
  driver that only a higher metal joins. It uses the kit's limits with
  no allowance, so a net that the router reads just under its limit can
  still fail it after a new route.
- The channel's clock gates are split by place ahead of its tree (run
  r30, `runs/r30_channel_gate_split.rst`), which met the channel's
  clk_core band and skew target in r30 to r33 but cost about 1 mW a
  channel (18.087 against 17.057 mW in r32; 18.507 mW in r39) and
  0.27 ns of the channel's setup slack at sign-off.
- Flat hold in scan_shift over every pin reads -0.316 ns at slow and
  -0.253 ns at fast, on functional D pins of scan flops, which shift
  never loads, and is listed for information; the verdict counts the
  pins that shift loads (+0.046 ns). A capture mode, which the specification does not define,
  would need those paths timed.
- The top's Liberty is of wideband and times the west ports and the even
  scan chains from clk_wb, since the timing model takes arcs only from
  clocks at ports and clk_core is generated inside the top.
- The clock switch test's SDF run at slow, which is for information,
  passes its 305 checks but counts clk_wb low phases of 3.4985 ns at
  clk_core, 0.21 ns under the source's, since the path from the gate
  falls slower than it rises. The 3.7 ns bound is that of the zero-delay
  run, and the pulse width at the registers is judged by sign-off.
- Mutant 104 of the top's control draw (`state_wb` without reset) survives
  and is argued equivalent; the `lockstep` run catches a status-snapshot
  fault in one channel, not one common to all four
  (`doc/verification.rst`, section 7).
- The router writes a congestion report of garbage name into its working
  folder after an incremental route that allows congestion, whether a
  file is named or not. The ECO's antenna rounds therefore run in the
  reports folder (after r32; the channel's ECO run with this change from
  r32's checkpoint gave a byte-identical result).

## Tools

The project needs the tools below, as installed on the build machine.

| Tool | Use |
|---|---|
| `signoff` | The project's sign-off command, configured in `signoff/` |
| Yosys (with `read_slang`) | Synthesis, reset-crossing check |
| OpenROAD | Floorplan, grid, placement, clock tree, routing |
| KLayout | GDS and layout pictures |
| Verilator | Testbench, scan shift simulation |
| Icarus Verilog | Clock switch test (with its SDF run), four-state check, reset race test |
| Python 3 with NumPy | Reference models and case generator |
| IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` | Cells, SRAMs, rules |

## Use

The test command, which CI runs, is

    make ci

`.ci/run` passed at fd27338 in 18 minutes, in a fresh clone with an
empty HOME; the commit after it changes only this README. It places both levels, checks them against the floorplan and
scan targets, runs the early sign-off of both levels, the testbench,
coverage and mutants under `signoff`, the clock switch test and the
four-state check on RTL, the reset-crossing check on RTL, the reset race
test, and the own test cases of the antenna and reset-crossing checks. `make
signoff` from an empty `build/` gave both levels SIGNOFF PASS at commit
68e4559 in 1 h 42 min beside other runs (run r33), at f308af7 in 3 h 16 min
(run r31), and alone, from a fresh clone of commit 756a5dd, in 1 h 13 min
(run r26). Other targets:

| Target | Result |
|---|---|
| `make channel`, `make top` | Each level to GDS with its LEF and its Liberty at three corners, the top on the channel's views |
| `make signoff` | Both levels, then `signoff` on each and the project's own tests |
| `make check` | Floorplan, scan and constraint check of the placed levels |
| `make clock-sinks` | Each clk_core sink of the routed channel with its arrival at slow and the cells above it, by clock gate (a report) |
| `make early` | `signoff run --early` on both placed levels |
| `make switch-test`, `make four-state` | The project's own RTL tests |
| `make switch-test-netlist`, `make four-state-netlist`, `make switch-test-sdf` | The same on the final netlists, and the timed switch run |
| `make scan-shift` | All ten chains flushed on the final netlists |
| `make flat-timing` | Flat timing of both levels, judged on setup and hold slack and on the specification's clock bounds |
| `make flat-timing-test` | Flat timing on constraints without slack, which it must fail |
| `make reset-crossings` | Registers whose load or data a reset that leaves them alone decides, on the RTL of both levels (`flow/reset_crossings.py`) |
| `make reset-crossings-test` | That check on four small designs of its own, two that it must fail and two that it must pass |
| `make reset-race` | The status snapshot, the buffer ownership and the frame memory against a core reset near the last clk_core edge, in Icarus with delays (`tests/reset_race`) |
| `make reset-order` | From the fall of `rst_core_n`, the reset orders that the snapshot, the ownership and the frame memory's port A rely on, on the routed levels (a report, `flow/reset_order.tcl`) |
| `make layout-targets` | Channel utilization, routing-channel widths, IR sum of both levels |
| `make antenna-strict` | Antennas by process step on the top's GDS, channels included (`flow/antenna_strict.py`) |
| `make antenna-strict-test` | That check on two small layouts of its own, one that it must fail and one that it must pass |
| `make images` | Layout pictures |

`build/` may be a link to a folder elsewhere. A stage is redone when the
content of its inputs changes.
