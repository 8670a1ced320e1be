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

The RTL was frozen at commit 170e9a9. Four later changes each had a reason
from a review, a report or a failing test: ec8975b adds `dc_source` and the
west port's switch guard (second review, case SR-5); 02c7b8d opens the
channel's clock gate during the handover reset (gate-level simulation from
a random start); 8d67383 keeps the register block from taking a request in
the host reset (the clock switch test's host resets: a held CLOCK write
reached the accepted select, case SR-1); and 129f50c decodes the lock
detector's window length a cycle ahead (sign-off setup, -0.62 ns in the
window compare).

## Targets and results

Both levels are signed off: `signoff run` gives SIGNOFF PASS on
`tmrx_channel` and on `tmrx`, in wideband, narrowband and scan_shift, on
the layouts of run r31 (`runs/r31_release_from_clean.rst`), which `make
signoff` built from an empty `build/` at commit f308af7, and which also
pass the project's antenna check by process step. Their RTL is that of
129f50c. Commit 7914adc, since, only names a report file of the ECO stage;
the channel's ECO run again with it gave a checkpoint byte-identical to
r31's. No pending row is left, so `signoff/pending` is gone. The table gives the
specification's targets against the figures of r31; the project's own
scripts gave the same figures on r31's own build and on a copy of it.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Sign-off, all three modes, both levels | SIGNOFF PASS | SIGNOFF PASS on both (28 checks on the channel, 30 on the top, the lock and level checks included) | r31 |
| Throughput | 1 sample per core cycle | 1 (sign-off figure `bench_samples_per_cycle`) | r31 |
| Carrier loop latency | at most 13 cycles | 12 (`bench_loop_latency_cycles`) | r31 |
| Channel timing, sign-off | met in every mode and corner | setup +0.410 ns, hold +0.040 ns | r31 |
| Top timing, sign-off | met in every mode and corner | setup +0.285 ns, hold +0.083 ns | r31 |
| Electrical, clocks, DRC, LVS, antennas, routing | clean at both levels | pass at both levels; the kit's extra DRC rules, left out of sign-off, gave no error on the channels of runs r26 and r27 (not run on r31) | r31 |
| Antennas by process step (project check) | kit's ratios, channels included | no marker on the top's GDS | r31, antenna-strict |
| Channel utilization | 52% | 52.73% (cells 387,603 um2 and SRAMs 385,067 um2 over the core) | r31, layout-targets |
| Channel outline, die | fixed at RTL freeze | channel 1,452.00 x 1,009.26 um (1,465,446 um2); die 2,984.16 x 2,298.52 um (6,859,151 um2), 1.30:1 | r13 on |
| Routing channels between partitions | at most 40 um | 39.84 um, both column gaps | r31, layout-targets |
| Static IR drop | at most 1% at the top, 3% summed | top 0.097% (VDD) and 0.130% (VSS), channel 0.055% and 0.052%, summed 0.152% and 0.182% | r31, layout-targets |
| Power | | channel 18.087 mW, top with four channels 103.507 mW (sign-off estimate) | r31 |
| clk_core insertion, block | at most 5.1 ns | 4.805 ns wideband, 4.783 ns narrowband | r31, flat timing |
| clk_core skew, block | at most 0.7 ns | 0.525 ns in both modes | r31, flat timing |
| West-port mean arrival | 4.5 ns within 0.2 ns | 4.579 ns wideband, 4.557 ns narrowband | r31, flat timing |
| clk_core inside the channel | 2.0 to 2.4 ns, skew 0.3 ns | 2.100 to 2.397 ns, mean 2.246 ns, skew 0.297 ns at slow (flow, scaled wires) | r31 |
| Clock switch pulse width | no clk_core pulse under 3.7 ns | 3.7035 ns on the final top netlist (3 seeds, 600 writes each) | r31 |
| Clock switch time | within 6 clk_nb cycles | at most 4.942 clk_nb cycles (zero delay) | r31 |
| Scan chains | ten chains flushed at clk_scan | 10 of 10 on the final netlists | r31 |
| Four-state after reset | no unknown control output | 320 checks passed on the final netlist | r31 |

## Closed and open

Closed: sign-off of both levels in all three modes (SIGNOFF PASS), the
layout targets (utilization, routing channels, IR drop), the
specification and review table, bit-exact reference models of both
levels, the frozen RTL, the self-checking testbench (twelve runs, with
line and branch coverage over 90% at each level), the mutant bars of both
levels, the constraints of both levels in three modes, and the project's
own scripts (scan shift, flat timing, four-state, clock switch with its
SDF run, channel utilization, routing-channel widths, the IR sum of
both levels, and antennas by process step on the top's GDS).

Left out, and open:

- Sign-off's DRC runs the kit's main rules at both levels, and leaves
  the extra rules out above 10,000 cells. The extra rules were run apart,
  for information, on the channels of runs r26 and r27 (no error, in
  4,484 s and 5,888 s); they have not been run on the top.
- The antenna check by process step (`make antenna-strict`) is the
  project's own, since sign-off reads the kit's deck, which counts a
  driver that only a higher metal joins. It passes on the top GDS of
  runs r27, r28 and r31. It
  uses the kit's limits with no allowance, so a net that the router reads
  just under its limit can still fail it after a new route.
- The channel's clock gates are split by place ahead of its tree (run
  r30, `runs/r30_channel_gate_split.rst`), which met the channel's
  clk_core band and skew target but cost about 1 mW a channel (18.087
  against 17.057 mW) and 0.27 ns of the channel's setup slack at
  sign-off. The channel's skew, 0.297 ns, is 3 ps inside the plan's 0.3.
- The ECO's antenna rounds now run when its incremental global route
  overflows, on routes that allow the congestion; in r31 the channel's
  route overflowed, the round ran and no antenna net was left.
- Flat timing of both levels reads hold -0.071 ns in scan_shift at fast
  on functional D pins of scan flops, which shift never loads (r28:
  -0.133 ns). A capture mode, which the specification does not define,
  would need those paths timed. Flat hold in wideband and narrowband at
  fast is +0.033 ns (r28: +0.003 ns).
- The clock switch test's SDF run at slow, which is for information,
  passes its 305 checks but counts clk_wb low phases of 3.4925 ns at
  clk_core, 0.21 ns under the source's, since the path from the gate
  falls slower than it rises. The 3.7 ns bound is that of the zero-delay
  run, and the pulse width at the registers is judged by sign-off.
- Mutant 105 of the top's control draw (`state_wb` without reset) survives
  and is argued equivalent; the `lockstep` run catches a status-snapshot
  fault in one channel, not one common to all four
  (`doc/verification.rst`, section 7).
- The bench's twelve simulations take 40.6 s of CPU under sign-off, over
  the 40 s above which it notes that gatesim and mutants slow down.

The block is about 26% over its planned cell count, mainly in the CORDIC,
the loop gain multiplies and the CIC integrators.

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

It passed at commit 747d95f in 30 minutes, from a fresh clone with an
empty HOME (at 6447d0c in 37 minutes beside a release run, and in 19
minutes alone at 0b6a61e).
It places both levels, checks them against the floorplan and scan
targets, runs the early sign-off of both levels, the testbench, coverage
and mutants under `signoff`, the clock switch test and the four-state
check on RTL, and the antenna check's own test cases. `make signoff` at
commit f308af7, with an empty `build/`, gave both levels SIGNOFF PASS
(run r31, `runs/r31_release_from_clean.rst`) in 3 h 16 min beside
other runs. At 6447d0c it passed in 3 h 44 min
(run r28) beside other runs, and alone, from a fresh clone of commit
756a5dd, in 1 h 13 min (run r26). Other targets:

| Target | Result |
|---|---|
| `make channel`, `make top` | The channel to GDS with its views, the top on them |
| `make signoff` | Both levels, then `signoff` on each and the project's own tests |
| `make check` | Floorplan, scan and constraint check of the placed levels |
| `make clock-sinks` | Each clk_core sink of the routed channel with its arrival at slow and the cells above it, by clock gate (a report) |
| `make early` | `signoff run --early` on both placed levels |
| `make switch-test`, `make four-state` | The project's own RTL tests |
| `make switch-test-netlist`, `make four-state-netlist`, `make switch-test-sdf` | The same on the final netlists, and the timed switch run |
| `make scan-shift` | All ten chains flushed on the final netlists |
| `make flat-timing` | Flat timing of both levels, clock bounds of the specification |
| `make layout-targets` | Channel utilization, routing-channel widths, IR sum of both levels |
| `make antenna-strict` | Antennas by process step on the top's GDS, channels included (`flow/antenna_strict.py`) |
| `make antenna-strict-test` | That check on two small layouts of its own, one that it must fail and one that it must pass |
| `make images` | Layout pictures |

`build/` may be a link to a folder elsewhere. A stage is redone when the
content of its inputs changes.
