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

The RTL was frozen at commit 170e9a9. Six later changes each had a reason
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
write, found by the reset-crossing check); and b47e425 keeps the lock
detector from publishing a window total that an apply must discard (bench
run `lock_apply`).

## Targets and results

Both levels are signed off: `signoff run` gives SIGNOFF PASS on
`tmrx_channel` and on `tmrx`, in wideband, narrowband and scan_shift, on
the layouts of run r32 (`runs/r32_reset_crossings_and_lock_apply.rst`),
which also pass the project's own checks. Its build was filled in steps
while the flow was mended. Run r33 (`runs/r33_release_from_clean.rst`),
`make signoff` from an empty `build/` in a fresh clone of commit 68e4559,
rebuilt both levels byte for byte (the GDS apart from their dates) and
gave the same verdicts and figures. Commits since 68e4559 change the
ECO's working folder, the floorplan check, comments and documents only.
No pending row is left, so `signoff/pending` is absent. The table gives
the specification's targets against the figures of r32.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Sign-off, all three modes, both levels | SIGNOFF PASS | SIGNOFF PASS on both (28 checks on the channel, 30 on the top, the lock and level checks included) | r32 |
| Throughput | 1 sample per core cycle | 1 (sign-off figure `bench_samples_per_cycle`) | r32 |
| Carrier loop latency | at most 13 cycles | 12 (`bench_loop_latency_cycles`) | r32 |
| Channel timing, sign-off | met in every mode and corner | setup +0.410 ns, hold +0.040 ns | r32 |
| Top timing, sign-off | met in every mode and corner | setup +0.033 ns, hold +0.085 ns | r32 |
| Flat timing of both levels | met in every mode and corner | setup +0.053 ns (wideband, slow), hold +0.033 ns (wideband and narrowband, fast); in scan_shift over the pins that shift loads, hold +0.033 ns | r32, flat timing |
| Electrical, clocks, DRC, LVS, antennas, routing | clean at both levels | pass at both levels; the kit's extra DRC rules, left out of sign-off, gave no error on the channels of runs r26 and r27 (not run since) | r32 |
| Antennas by process step (project check) | kit's ratios, channels included | no marker on the top's GDS | r32, antenna-strict |
| Placed cells | about 78,000 | 113,096 without fill (25,556 in the top and 21,885 in each of four channels), 45% over | r32 |
| Channel utilization | 52% | 52.73% (cells 387,603 um2 and SRAMs 385,067 um2 over the core) | r32, layout-targets |
| Channel outline, die | fixed at RTL freeze | channel 1,452.00 x 1,009.26 um (1,465,446 um2); die 2,984.16 x 2,298.52 um (6,859,151 um2), 1.30:1 | r13 on |
| Routing channels between partitions | at most 40 um | 39.84 um, both column gaps | r32, layout-targets |
| Static IR drop | at most 1% at the top, 3% summed | top 0.112% (VDD) and 0.132% (VSS), channel 0.055% and 0.052%, summed 0.168% and 0.184% | r32, layout-targets |
| Power | | channel 18.087 mW, top with four channels 103.756 mW (sign-off estimate) | r32 |
| clk_core insertion, block | at most 5.1 ns | 4.686 ns wideband, 4.666 ns narrowband | r32, flat timing |
| clk_core skew, block | at most 0.7 ns | 0.283 ns in both modes | r32, flat timing |
| West-port mean arrival | 4.5 ns within 0.2 ns | 4.622 ns wideband, 4.602 ns narrowband | r32, flat timing |
| clk_core inside the channel | 2.0 to 2.4 ns, skew 0.3 ns | 2.100 to 2.397 ns, mean 2.246 ns, skew 0.297 ns at slow (flow, scaled wires) | r32 |
| Clock switch pulse width | no clk_core pulse under 3.7 ns | 3.7035 ns on the final top netlist (3 seeds, 600 writes each) | r32 |
| Clock switch time | within 6 clk_nb cycles | at most 4.942 clk_nb cycles (zero delay) | r32 |
| Scan chains | ten chains flushed at clk_scan | 10 of 10 on the final netlists | r32 |
| Four-state after reset | no unknown control output | 320 checks passed on the final netlist | r32 |
| Reset crossings (project check) | no load torn by another domain's reset | none at the top; 57 loads in the channel waived by name (below) | r32, reset-crossings |

## Closed and open

Closed: sign-off of both levels in all three modes (SIGNOFF PASS), the
layout targets (utilization, routing channels, IR drop), the
specification and review table, bit-exact reference models of both
levels, the frozen RTL with its six later changes, the self-checking
testbench (twelve runs, with line and branch coverage over 90% at each
level), the mutant bars of both levels, the constraints of both levels in
three modes, the hand-off views of both levels (GDS, LEF, Liberty at slow,
typical and fast, netlist, SPEF), and the project's own scripts (scan
shift, flat timing with its verdict on slack, four-state, clock switch
with its SDF run, channel utilization, routing-channel widths, the IR sum
of both levels, reset crossings on the RTL of both levels, and antennas by
process step on the top's GDS).

Left out, and open:

- The placed cell count, 113,096 without fill in r32, is 45% over the
  specification's about 78,000, mainly in the CORDIC, the loop gain
  multiplies and the CIC integrators.
- The top's sign-off setup slack is +0.033 ns (r31: +0.285 ns), on the
  west inputs, whose paths hold two delay cells each from the hold repair
  in scan_shift, where their registers' D pins are never loaded. The
  flow's own final timing of the top, on scaled wires, reads -0.056 ns
  there and at one carrier-filter register.
- In the channel, the handover reset (the host reset as the core side
  sees it) still clears the core halves of the apply and of the buffer
  ownership as it falls. The reset-crossing check finds 57 loads under
  them (`u_apply.config_core`, `u_dsp.restart` and nine registers of
  `u_writer`), which `make reset-crossings` waives by name: a host reset
  also returns CONTROL.ENABLE to 0, so the channel reset follows within
  three clk_core edges, clears each of those registers and discards the
  frames in both buffers. The check reads RTL, traces through
  combinational logic only and does not judge latches or the clock gate's
  enable.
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
  clk_core band and skew target but cost about 1 mW a channel (18.087
  against 17.057 mW) and 0.27 ns of the channel's setup slack at
  sign-off. The channel's skew, 0.297 ns, is 3 ps inside the plan's 0.3.
- Flat hold in scan_shift at fast over every pin reads -0.007 ns, on
  functional D pins of scan flops, which shift never loads, and is
  listed for information; the verdict counts the pins that shift loads
  (+0.033 ns). A capture mode, which the specification does not define,
  would need those paths timed.
- The top's Liberty is of wideband and times the west ports and the even
  scan chains from clk_wb, since the timing model takes arcs only from
  clocks at ports and clk_core is generated inside the top.
- The clock switch test's SDF run at slow, which is for information,
  passes its 305 checks but counts clk_wb low phases of 3.5085 ns at
  clk_core, 0.19 ns under the source's, since the path from the gate
  falls slower than it rises. The 3.7 ns bound is that of the zero-delay
  run, and the pulse width at the registers is judged by sign-off.
- Mutant 105 of the top's control draw (`state_wb` without reset) survives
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
| Icarus Verilog | Clock switch test (with its SDF run) and four-state check |
| Python 3 with NumPy | Reference models and case generator |
| IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` | Cells, SRAMs, rules |

## Use

The test command, which CI runs, is

    make ci

It passed at commit 4829f50 in 32 minutes, from a fresh clone with an
empty HOME, and `.ci/run` passed at 688bd8e in 20 minutes in a fresh
clone with an empty HOME beside run r33 (in 19 minutes alone at
0b6a61e). It places both levels, checks them against the floorplan and
scan targets, runs the early sign-off of both levels, the testbench,
coverage and mutants under `signoff`, the clock switch test and the
four-state check on RTL, the reset-crossing check on RTL, and the own
test cases of the antenna and reset-crossing checks. `make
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
| `make reset-crossings` | Registers loaded under another domain's reset, on the RTL of both levels (`flow/reset_crossings.py`) |
| `make reset-crossings-test` | That check on two small designs of its own, one that it must fail and one that it must pass |
| `make layout-targets` | Channel utilization, routing-channel widths, IR sum of both levels |
| `make antenna-strict` | Antennas by process step on the top's GDS, channels included (`flow/antenna_strict.py`) |
| `make antenna-strict-test` | That check on two small layouts of its own, one that it must fail and one that it must pass |
| `make images` | Layout pictures |

`build/` may be a link to a folder elsewhere. A stage is redone when the
content of its inputs changes.
