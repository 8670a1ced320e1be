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

5. Not checked
==============

The cause of the markers at the SRAM pins was not found. Figures after the
detailed route are in the runs table.
