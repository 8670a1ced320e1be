===============================================================================
r03 Floorplan Check on a Bad Layout
===============================================================================

1. Run
======

The floorplan check (``flow/check_floorplan.tcl``, ``make check-channel``)
was run on a copy of the placed channel in which SRAM 0 had been turned to
R180, and on the wideband constraints with one line added that names a port
which does not exist. Both runs are meant to fail.

2. Result
=========

The rotated SRAM failed three items and the check exited with an error::

    FAIL  macros/legal                 u_memory.g_sram\[0\].u_sram outside the core
    FAIL  macros/orientation           from south: R180 R0 MX R0, gaps 60.0 0.0 60.0 um, on the west edge: 0 1
    FAIL  supplies                     3 unconnected u_memory.g_sram\[0\].u_sram/VSS! (no via on 40 shapes), ...
    CHECK FAIL: 3 items

The unmatched port failed the constraint item::

    FAIL  sdc/wideband/matches         get_ports no_such_port

The same check passes on the placed channel as built. The unconstrained
endpoint item was seen to fail in run r01.
