===============================================================================
r33 Release Run of Commit 68e4559 from an Empty Build
===============================================================================

1. Run
======

In a fresh clone of commit 68e4559, with an empty ``build/``, ``make
signoff`` built both levels from RTL to GDS with their views and ran
``signoff run`` in full with ``--record`` on the channel and then on the
top, followed by the project's own checks. It ran at 4 threads and 8 for
routing, beside the end of run r32's checks, a channel ECO trial and a
CI run, and took 1 h 42 min.

2. Result
=========

Every product of the flow equals run r32's, which was built in steps on
the same inputs: ``final.odb``, ``final.v``, the LEF and the three
Liberty views of both levels are byte-identical, the top's SPEF differs
only in its ``*DATE`` line, and the GDS of both levels differ only in the
dates that their writer stamps in the library and cell headers (a
record-by-record comparison without those fields). The sign-off
figures, the flat timing summary and the layout-target summary are
identical to r32's.

Sign-off::

    check        tmrx_channel                tmrx
    verdict      SIGNOFF PASS, 28 passed     SIGNOFF PASS, 30 passed
    setup        +0.410 ns                   +0.033 ns
    hold         +0.040 ns                   +0.085 ns
    power        18.087 mW                   103.76 mW

The clock switch test passed on RTL and on the final netlist (three
seeds each) and its SDF run passed 305 checks, the four-state check
passed 320 checks on RTL and on the netlist, all ten chains flushed, flat
timing passed and its test failed as it must, the reset-crossing check
and its cases passed, and the antenna check by process step gave
no marker on the top's GDS.
