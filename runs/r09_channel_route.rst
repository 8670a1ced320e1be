===============================================================================
r09 Channel Clock Tree and Routing
===============================================================================

1. Run
======

The placed channel was taken through the clock tree, timing repair at the
slow and fast corners, global routing with a second repair, antenna repair,
detailed routing, fill, GDS and its hand-off views (``make channel``). The
tree was built with leaf clusters of at most 8 sinks within 60 um and a
buffer every 100 um, as the kit's fanout limit of 8 requires.

2. Clock tree
=============

The tree reached the plan's window for the insertion inside the channel,
but not its skew target of 0.3 ns at the slow corner::

    clock      corner   sinks    min_ns   mean_ns    max_ns   skew_ns
    clk_core   slow      2533     2.110     2.340     2.820     0.710
    clk_core   fast      2533     0.945     1.043     1.214     0.268
    clk_host   slow       527     1.459     1.532     1.618     0.159

The latest seven sinks are the registers on the ungated clk_core (reset
and enable synchronizers, ``running``) at 2.82 ns. The tree builder
delayed that small branch to the gated branches' latest leaf and added a
buffer level on top. Without them the spread is 0.44 ns (2.11 to 2.55 ns),
still over the target. It was left as built for lack of time.

3. Global route
===============

Global routing with adjustments of 0.65 on Metal2, 0.50 on Metal3 and 0.15
above left no overflow::

    Metal2           82656         39848           48.21%             0 /  0 /  0
    Metal3          150929         62159           41.18%             0 /  0 /  0
    Total           760882        146932           19.31%             0 /  0 /  0

On the global routes, setup read -0.226 ns and hold -0.128 ns at the fast
corner, against +0.429 ns and +0.050 ns on placement estimates. A repair
on the global routes was added to the stage (79 hold buffers, 5 cells
resized), which gave +0.063 ns and +0.050 ns. Antenna repair inserted 43
jumpers and 41 diodes and left no violation.

4. Detailed route
=================

The router stalled on markers around the SRAM pins. The first run, with the
router's default of 64 passes, stood at 422 markers from its eighth pass on,
and was stopped. The second, capped at 12 passes, reached 420 at the tenth
pass after 41 minutes, with single passes taking over 15 minutes, and was
stopped too. The markers at the second pass were mostly on Metal2 at the
lower edges of the SRAMs, where their pins are, and on TopMetal1 over the
SRAMs' pin channels::

    violation type: Metal Spacing
        srcs: inst:u_memory.g_sram\[1\].u_sram net:net4582
        bbox = (4.9000, 196.9700) - (5.1050, 197.0800) on Layer Metal2
    violation type: Metal Spacing
        srcs: net:u_memory.dout\[4\] net:net5425
        bbox = (70.6800, 573.1800) - (71.3200, 614.8200) on Layer TopMetal1

The router is now capped at five passes (``ROUTE_ITERATIONS``), which reach
the same count in about a third of the time, and the markers that remain
are listed in the sign-off's pending rows.

The third run, capped at five passes, ended in 14 minutes with 431 markers
(``reports/route_drc.rpt``).

5. Figures
==========

The figures at each stage are listed below (wideband, both corners in one
session, 5% derates). The final column is on parasitics extracted with the
kit's rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
     - Final
   * - Worst setup slack, slow (ns)
     - +0.581
     - +0.429
     - +0.063
     - +0.945
   * - Worst hold slack, fast (ns)
     - -0.215
     - +0.050
     - +0.050
     - +0.001
   * - Worst hold slack, slow (ns)
     - -0.524
     - +0.122
     - +0.161
     - +0.063
   * - clk_core insertion, slow, mean (min to max) (ns)
     - ideal
     - 2.34 (2.11 to 2.82)
     - 2.55 (2.28 to 2.96)
     - 2.29 (2.00 to 2.85)
   * - clk_core skew, slow and fast (ns)
     - ideal
     - 0.71, 0.27
     - 0.67, 0.34
     - 0.84, 0.40
   * - clk_host skew, slow (ns)
     - ideal
     - 0.16
     - 0.34
     - 0.40
   * - Cells without fill, cell area (um2)
     - 19,297, 340,879
     - 20,832, 372,041
     - 20,991, 374,285
     - 20,991, 374,285
   * - Utilization
     - 0.534
     - 0.557
     - 0.559
     - 0.559
   * - Overflow, router markers
     -
     -
     - 0
     - 431

The insertion lies in the plan's window of 2.0 to 2.4 ns, and the skew
misses the channel's target of 0.3 ns at both corners. The GDS has 47
masters, each with its layout (``make channel-gds``). The views were
written from the final database in one session a corner, on extracted
parasitics, without the clock ports' driver.

6. Sign-off
===========

``signoff run signoff/tmrx_channel.toml -j 4 --out build/signoff-channel``
was started on the GDS and had reported the checks below when it was
stopped at the deadline, before timing, DRC, IR drop, the benches on the
netlists, coverage and mutants had ended.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - lock, design, size, structure, equiv
     - PASS
     -
   * - placement
     - PASS
     - 3 of 3 items
   * - power
     - PASS
     - 4 of 4 items
   * - crossings
     - PASS
     - 10 of 10 items
   * - coverage
     - PASS
     - 3 of 3 items
   * - routing
     - FAIL
     - 183 shorts on Metal4, 99 on TopMetal1, 63 traced shorts
   * - lvs
     - FAIL
     - 3 shorts
   * - antenna
     - FAIL
     - 8 nets, worst ratio 260.88 against 200

The shorts lie over SRAM 3 and its pin channel, between signal wires and
the SRAM grid's supply shapes on Metal4, Metal5 and TopMetal1, which is
where the router's markers were.

7. Not checked
==============

The cause of the shorts over the SRAMs was not found. The skew was not
worked on. Timing, DRC, IR drop and the netlist benches were not
judged by sign-off. The figures of section 5 are the flow's own.
