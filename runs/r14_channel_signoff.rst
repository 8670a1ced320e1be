===============================================================================
r14 First Full Sign-off of the Channel
===============================================================================

1. Run
======

``signoff run signoff/tmrx_channel.toml -j 6`` on the routed channel of
r13 (commit 7fc0636), in wideband, narrowband and scan_shift. The run
ended after its DRC decks had finished but before its report was written,
so the DRC figures below are read from the decks' own reports in the run's
``drc`` folder, and one extra deck (of six) has no result.

2. Result
=========

The checks that passed: lock, design, size, structure, equiv, placement,
grid, crossings, parasitics, corners, coverage, macros, bench, rtl,
constrained, clocks, exceptions, sdc, power, ir, gatesim and mutants.
Routing, LVS and antennas found nothing, and failed only because their
pending rows from r09 were no longer needed. The misses::

    FAIL  electrical   9 of 28 items passed
      slew/wideband/slow: 18 pins over; worst u_memory.g_sram[0].u_sram/A_DIN[22]
        0.9026 ns (at most 0.5952)
      capacitance/wideband/slow: 20 pins over; worst u_memory.g_sram[1].u_sram/B_DOUT[6]
        149.7 fF (at most 64)
    FAIL  slack        54 of 60 items passed
      hold/scan_shift/slow: -0.74554 ns, host_sync_word[26] to config_core[73];
        181 of 6357 endpoints miss
      output_hold/scan_shift/slow: -0.49254 ns, cr_rdata[13]; 68 of 70 endpoints miss

The kit's DRC deck reported 1,036 violations of M2.b (Metal2 spacing), all
along y = 373.9 um, where SRAM 1 (R0) and SRAM 2 (MX) abut with their
Metal2 edge shapes 0.06 um apart, and 5 of NW.b1 (NWell spacing).

3. Cause and fix
================

The slew and capacitance misses are on SRAM nets that cross the column:
the driver of SRAM 0 and 1's ``A_DIN[22]`` stood in the upper pin channel,
and its route went round the SRAMs. Placement estimates do not see that
detour, so the flow's repairs left them. The scan_shift hold misses are
paths that cross from clk_host to clk_core in function (bounded by
``set_max_delay``) and become one clock (clk_scan) in shift, with clk_core's
tree 1.1 ns later than clk_host's.

Both are repaired by the new ECO stage (``flow/eco.tcl``) on extracted
wires, wideband first, then scan_shift, after which the channel is routed
again. The SRAM abutment needs a gap between the pairs in the channel
floorplan, which the next run of the channel takes.
