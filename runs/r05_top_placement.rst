===============================================================================
r05 Top Placement
===============================================================================

1. Run
======

The top was synthesized with the channel as a black box, floorplanned around
four copies of the placed channel's abstract (``make top``), given scan flops
and two chains, and placed. The channel's outline of 1,398.2 x 971.5 um, from
its measured cell area at 52%, sets the die at 2,876.5 x 2,222.9 um (1.294).

2. First result
===============

The first placement reported one failing endpoint::

    u_clock_switch.enable_wb$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)    6.92   10.40   -3.48 (VIOLATED)

The top's chain 1 starts on clk_wb registers, while the constraints timed
``scan_in[1]`` on clk_host at 10 ns. The flow leaves ``scan_en`` free, so the
path from the pin into the first scan input was timed as a clk_host to clk_wb
crossing. The constraints now time ``scan_in[1]`` on clk_wb.

The floorplan check then failed on eight unconstrained endpoints, the raw
reset pins of the four channels. The channel's timing view had a setup check
on each, which the top, with no clock on those pins, cannot constrain. The
view session now removes them, since the channel bounds its resets itself.

3. Figures
==========

The results after both fixes are listed below (wideband, slow corner, ideal
clocks, 5% derates and uncertainty, scan flops and clock gates in).

.. list-table::
   :header-rows: 1

   * - Figure
     - Channel
     - Top
   * - Synthesized cells (without buffers and ties)
     - 17,468 (16,362)
     - 20,149 (19,051), four channels included
   * - Scan flops, chains
     - 3,052, 2529 + 523
     - 1,754, 1320 + 434 with 2 lockup latches
   * - Placed cells
     - 19,297
     - 21,464
   * - Worst setup slack
     - +0.581 ns
     - +0.001 ns
   * - Total negative slack
     - 0 ns
     - 0 ns
   * - Worst hold slack, ideal clocks
     - -0.524 ns
     - +0.199 ns

The top's worst paths lie in the carrier loop. The first runs from the
high partial product of the Ki multiply (``u_carrier_filter.u_gain_i``) to
``u_carrier_filter.term_i``, through a rippled carry of about 25 gates. The
next run through the CORDIC stages into the Kii multiply. Both meet the
placement target of -0.37 ns with no margin left.

4. Not checked
==============

Hold is shown with ideal clocks only. The top's timing rests on the channel's
views written at placement, which are estimates.
