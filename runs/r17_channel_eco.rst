===============================================================================
r17 Channel with the SRAM Gap and the ECO Stage
===============================================================================

1. Run
======

The channel was built from synthesis to its views in a folder of its own
(``make BUILD=build/r2 channel``, commit 6ab2488 with the floorplan of
ddc913a), with 7.56 um between the SRAM pairs, and then through the new
ECO stage: slew, capacitance and hold repaired on extracted wires in
wideband, hold repaired in scan_shift, and the channel routed again. It
was signed off with ``-D dir=build/r2/tmrx_channel``. The top of r16 was
not built on it.

2. Result
=========

The clock tree read 2.25 to 2.78 ns on placement estimates after padding.
The ECO added 51 cells in wideband and 368 hold buffers in scan_shift. The
new route left one router marker and two nets over the antenna ratio,
which sign-off confirmed::

    fail nets: 2 nets break an antenna rule: net3442 on Metal4 at
      u_memory.g_sram[2].u_sram/A_DIN[27] (ratio 515.57, at most 200.00),
      net5906 on Metal3 at fanout5906/A (ratio 292.67, at most 200.00)

Extracted timing in the flow, wideband, after the ECO::

    corner   setup_ns   hold_ns
    slow       +0.665    +0.173
    fast       +2.662    +0.046

    clock      corner   sinks    min_ns   mean_ns    max_ns   skew_ns
    clk_core   slow      2533     2.117     2.406     3.056     0.939
    clk_core   fast      2533     0.887     1.005     1.343     0.456

21,665 cells (384,402 um2) and four SRAMs, a utilization of 52.5%.

The ECO's route repairs antennas on its global routes only; the two nets
above need a repair on the detailed routes as well, as the main route
stage does.

3. Sign-off
===========

The run passed lock, design, size, structure, equiv, placement, crossings,
grid, LVS, power, parasitics, corners, rtl, macros, constrained, clocks,
exceptions, sdc, bench, coverage, IR drop and gatesim. Slack failed only
on the two scan_shift hold rows of the pending list, which this layout no
longer needs, so every mode meets setup and hold. Antennas failed as
above, and routing on one Metal2 spacing at SRAM 1's pins (251.873,
236.975 um).

The kit's DRC deck found no M2.b any more, so the 7.56 um gap between the
SRAM pairs cleared all 1,036; one NW.b1 remains at (351.57, 617.39). The
electrical check still found 14 pins over slew and 15 over capacitance at
the slow corner, now mostly on the SRAMs' read data into the frame
reader's skid register (worst ``u_reader.skid_data[6]`` 3.979 ns against
2.507) and two repair buffers (worst 370.9 fF against 300): the ECO's new
route moved the wires that its repair had been sized for. The run's
summary::

    SIGNOFF FAIL tmrx_channel (not signed off): 23 passed; failed: routing,
      antenna, slack, record; open: drc, electrical

``record`` asks for a row in ``runs/signoff.csv`` from a run with
``--record``, which the next run of the channel gives.
