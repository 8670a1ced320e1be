===============================================================================
r08 Stages Redone by Date
===============================================================================

1. Cause
========

After a change of a synthesis setting, synthesis ran again and wrote a
netlist equal to the last one, so the floorplan's stamp did not change. The
top was still placed again. Each product depended on its stamp and also,
directly, on the product of the stage before, so the new date of the equal
netlist made the whole chain out of date.

2. Fix
======

A product now depends on its stamp alone. The product of the stage before is
an order-only prerequisite of the stamp, which brings it up to date before
its hash is taken without its date counting. The channel's views are one
grouped target.

3. Result
=========

After every RTL, script, constraint and netlist file had been touched, a
``make top`` redid nothing and took 1.4 s. A change of the top's constraints
redid the top's placement alone (1 min 19 s), with the same figures as
before: worst setup slack +0.001 ns, hold +0.199 ns, 21,464 cells.
