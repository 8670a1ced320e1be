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

<img src="runs/tmrx_placed.png" width="360" alt="placed top level with four channels">

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`).

## Targets and results

The table gives the specification's targets against the figures measured
so far. Each figure names the run that made it, recorded in `runs/`, and
the commit it comes from.

| Target | Specified | Measured | Run, commit |
|---|---|---|---|
| Throughput | 1 sample per core cycle | 1.0000 | bench `workload`, 4cb2431 |
| Carrier loop latency | at most 13 cycles | 12 | bench `workload`, 4cb2431 |
| Channel cells | 16,000 planned | 17,468 synthesized (16,362 without buffers and ties), 19,297 placed | r05, 426bb41 |
| Top cells | 14,000 planned | 20,149 synthesized with the four channel instances, 21,464 placed | r05, 426bb41 |
| Block cells | about 78,000 placed | 98,652 placed (21,464 + 4 x 19,297) | r05, 426bb41 |
| Channel utilization | 52% | 51.8% at floorplan (1,398.2 x 971.5 um) | r05, 426bb41 |
| Die aspect ratio | about 1.3:1 | 2,876.5 x 2,222.9 um, 1.294 | r05, 426bb41 |
| Routing channel between partitions | at most 40 um | 40 um column gap (floorplan setting) | r05, 426bb41 |
| Setup at placement, wideband, slow corner | at least -0.37 ns | channel +0.581 ns, top +0.001 ns | r05, 426bb41 |
| Clock switch pulse width | no clk_core pulse under 3.7 ns | 3.7035 ns, RTL, 3 seeds | clock switch test, d57b397 |
| Clock switch time | within 6 clk_nb cycles | 4.94 clk_nb cycles, RTL | clock switch test, d57b397 |
| Channel after routing, wideband, extracted | setup met at slow, hold at slow and fast | setup +0.945 ns slow, hold +0.063 ns slow and +0.001 ns fast (flow's own timing) | r09, f6a137d |
| Channel routing | no DRC | 431 router markers after five passes, over SRAM 3 and its pin channel | r09, f6a137d |
| clk_core inside the channel | 2.0 to 2.4 ns, skew 0.3 ns | mean 2.29 ns, skew 0.84 ns slow, 0.40 ns fast | r09, f6a137d |
| Top at global route, wideband | setup and hold met | setup -3.066 ns, hold -1.073 ns | r11, f6a137d |
| clk_core insertion and skew, block | at most 5.1 ns, 0.7 ns | top registers 3.40 to 5.98 ns, skew 2.58 ns, channels not balanced against them | r10, r11, f6a137d |
| West-port mean arrival | 4.5 ns within 0.2 ns | not measured | |
| Static IR drop | at most 3% (2% channel, 1% top) | not measured | |
| Sign-off, all three modes, both levels | SIGNOFF PASS | not reached (see below) | |

## Closed and open

Closed: the specification and review table, bit-exact reference models of
both levels, the full RTL, the self-checking testbench (twelve runs, all
passing on RTL, with 100% of lines and 99.8% of branches covered), the
mutant bars of both levels (`signoff --only mutants` passed at commit
666cc18), per-mode constraints of both levels, and the flow through
placement of both levels at full size, within the placement target.

Open: the items below. Each miss of a sign-off check stands in
`signoff/pending` with its figure.

- The channel is routed to GDS with its LEF, Liberty (slow, typical, fast)
  and netlist. Its partial sign-off run passed lock, design, size,
  structure, equivalence, placement, power, crossings and coverage, and
  failed routing (shorts and spacings over SRAM 3 and its pin channel),
  LVS (3 shorts from the same faults) and antennas (8 nets, worst ratio
  260.88). Timing, DRC, IR drop and the netlist simulations were not
  reached before the run was stopped.
- The top stopped at global route. Its clock tree was built without
  balancing against the channels, because the clock switch sits mid-spine
  far from the source pins and balancing strung over a hundred delay
  buffers per leaf. Its worst setup path is in the carrier loop's gain
  stage (`tmrx_loop_gain`), which had no margin at placement.
- The channel's clk_core skew misses its 0.3 ns target.
- The flat timing script (insertion, west-port mean and skew across the
  hierarchy), the scan shift simulation and the IR drop sum of both levels
  are not written yet.
- The clock switch test and the four-state check have run on RTL only, not
  on the final netlist.
- The block is about 26% over its planned cell count, mainly because the
  CORDIC, the loop gain multiplies and the CIC integrators are larger than
  the plan's estimates.
- The RTL is not frozen.

Not signed off: no level has given SIGNOFF PASS.

## Tools

The project needs the tools below, as installed on the build machine.

| Tool | Use |
|---|---|
| `signoff` | The project's sign-off command, configured in `signoff/` |
| Yosys (with `read_slang`) | Synthesis |
| OpenROAD | Floorplan, grid, placement, clock tree, routing |
| KLayout | GDS and layout pictures |
| Verilator | Testbench |
| Icarus Verilog | Clock switch test and four-state check |
| Python 3 with NumPy | Reference models and case generator |
| IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` | Cells, SRAMs, rules |

## Use

The test command, which CI runs, is

    make ci

It places both levels, checks them against the floorplan and scan targets,
runs the early sign-off of both levels, the testbench under `signoff`, the
clock switch test and the four-state check on RTL. Other targets:

| Target | Result |
|---|---|
| `make channel`, `make top` | The channel to GDS with its views, the top on them |
| `make signoff` | Both levels, then `signoff` on each and the project's own tests |
| `make check` | Floorplan, scan and constraint check of the placed levels |
| `make early` | `signoff run --early` on both placed levels |
| `make switch-test`, `make four-state` | The project's own RTL tests |
| `make images` | Layout pictures |

`build/` may be a link to a folder elsewhere. A stage is redone when the
content of its inputs changes.
