===============================================================================
r02 Channel Scan Chains, Scan Enable and Tie Cells
===============================================================================

1. Cause
========

Once the chains were stitched, the placed channel passed the floorplan
check, but its report of slew and capacitance listed over 4,000 pins::

    u_dsp.u_cic.comb_i[56]$_DFF_PN0_/SCE    2.51   40.87  -38.36 (VIOLATED)
    u_memory.g_sram[3].u_sram/A_BIST_BM[0]    0.60    4.54   -3.94 (VIOLATED)

``repair_design`` leaves a net that case analysis holds constant, so
``scan_en`` drove 3,500 pins from the port unbuffered. Synthesis had also
left one tie cell for all constants, so one tie low reached every SRAM's
tied pins across the channel.

2. Fix
======

The placement stage removes the case analysis from ``scan_en`` after reading
the constraints, so that its fanout is buffered and shift paths are timed.
The sign-off modes still hold it. ``repair_tie_fanout`` gives each tied pin
its own tie cell after global placement.

3. Figures
==========

The figures before and after are listed below (wideband, slow corner, ideal
clocks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack
     - +0.216 ns
     - +0.117 ns
   * - Slew and capacitance violations
     - 4,411
     - 4 (SRAM ``B_DOUT`` load, 0.01 pF over)
   * - Placed cells
     - 20,269
     - 21,866
   * - Utilization after placement
     - 0.529
     - 0.536

The floorplan check passed, with two chains of 2,850 (clk_core) and 523
(clk_host) flops and no lockup latch. Four SRAM read outputs remain 0.01 pF
over their 0.06 pF limit, to be taken up by repair after the clock tree.
