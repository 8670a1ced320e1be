===============================================================================
r07 Log-Depth Carry Map
===============================================================================

1. Cause
========

The top's worst path at placement (run r05) runs through a rippled carry in
stage 11 of ``tmrx_loop_gain``, where the 27-bit sum of the two partial
products is a plain ``+`` followed by the variable shift. Yosys maps such a
sum to a carry chain, so the stage took 6.82 ns of the 7.185 ns left after
uncertainty.

2. Trial
========

Both levels were rebuilt in a scratch folder with the log-depth carry map of
the installed flow scripts (``ADDER_MAP``, ``flow/config.mk``). The results
are listed below against the same RTL's run without it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Yosys's own carries
     - Log-depth carries
   * - Channel synthesized cells
     - 17,468
     - 18,350
   * - Channel worst setup slack at placement
     - +0.581 ns
     - +0.770 ns
   * - Top synthesized cells
     - 20,149
     - 20,516
   * - Top worst setup slack at placement
     - +0.001 ns
     - +0.052 ns
   * - Top placed cells
     - 21,464
     - 21,878

3. Decision
===========

The map buys 0.05 ns at the top for 900 more cells in each channel, while
the top is already over its planned size. It stays off, and the flow keeps
the setting for a later stage. The carrier loop is better mended in the RTL,
where the prefix adder already used by the CORDIC can take the partial
product sum.
