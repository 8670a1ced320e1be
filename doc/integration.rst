===============================================================================
Morioka-TMRX Integration Notes
===============================================================================

1. Block
========

Morioka-TMRX is delivered as one hardened block, ``tmrx``, with four copies
of the hardened channel ``tmrx_channel`` inside. The hand-off views are the
GDS, LEF, Liberty for the slow, typical and fast corners, the netlist, SPEF
and one SDC per mode for each level. The top's Liberty is of wideband and
times the west ports from clk_wb, because its clk_core is generated inside.
The block needs VDD and VSS on TopMetal2 straps at its top level and no
other supply.

2. West Neighbour
=================

The down-converter must clock its flops at the block's clk_core insertion
target, so that the port budgets of both sides count from one edge. The
target is given below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Slow corner (1.08 V, 125 C)
   * - clk_core insertion target at the west-port registers
     - 4.5 ns in wideband and in narrowband
   * - Allowed mean arrival at the west-port registers
     - 4.3 ns to 4.7 ns
   * - Input delay budget of ``dc_i``, ``dc_q``, ``dc_valid``
     - 65% of the selected source period
   * - Output delay budget of ``dc_freq``, ``dc_freq_valid``, ``dc_source``
     - 65% of the selected source period

The delivered block (run r39) measures a mean arrival of 4.631 ns at the
west-port registers in wideband and 4.601 ns in narrowband, at the slow
corner, from the project's flat timing of both levels.

The neighbour drives samples from its last adder and applies a frequency word
in the cycle in which it arrives. The loop then has 12 clk_core cycles inside
the block plus the neighbour's own delay.

3. Host Side
============

``frm_`` and ``reg_`` are timed on clk_host with 45% and 40% of the period
outside the block. The host must read a frame as it is streamed, and may stall
it with ``frm_ready`` at any word. The host must not rely on any fixed
register latency.

4. Bandwidth Change
===================

The host selects the source with CLOCK.SELECT and may poll CLOCK.SWITCHING.
The switch completes within six clk_nb cycles of the select change and can be
made under traffic. The down-converter follows the block's ``dc_source``
output, not the host. It must synchronize ``dc_source``, switch its own
clock to the source shown, and launch samples and capture ``dc_freq`` on it
within 32 clk_core cycles of the change. In those 32 cycles the block takes
no sample and presents no frequency word (Interface document, section 4.1).

5. Resets
=========

Both resets must be held low for at least 400 ns. They may be asserted and
released asynchronously to every clock and independently of each other. The
outcome of each reset is given in the Interface document, section 6.

6. Scan
=======

Scan shift uses clk_scan at 25 MHz with ``scan_mode`` held at 1 and
``scan_en`` at 1. The ten chains are reached on ``scan_in`` and
``scan_out`` at the south end of the column gap.
