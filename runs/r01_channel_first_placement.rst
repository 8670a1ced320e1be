===============================================================================
r01 Channel First Placement
===============================================================================

1. Run
======

The channel was taken from its RTL through synthesis, floorplan, scan
replacement, power grid and timing-driven placement (``make channel-place``)
for the first time. The outline came from the utilization rule of the
specification's floorplan section, with flops counted at their scan twin's
area.

The results are listed below. Timing is wideband at the slow corner with
ideal clocks, 5% derates and uncertainty, scan flops and clock gates in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (without buffers and ties)
     - 21,873 (20,393)
   * - Outline
     - 1,447.7 x 1,005.5 um
   * - Cell area after scan, at the floorplan
     - 369,940 um2
   * - Utilization at the floorplan, after placement
     - 0.519, 0.529
   * - Worst setup slack, total negative slack
     - +0.532 ns, 0 ns
   * - Worst hold slack, ideal clocks
     - -0.559 ns
   * - Placed cells
     - 22,345

2. Diagnosis
============

Setup was met with room to spare. The floorplan check then failed on every
scan flop, with two unconstrained endpoints each::

    FAIL  sdc/wideband/endpoints       6740 unconstrained endpoints

``scan_replace`` leaves the scan data and scan enable pins of each new flop
unconnected, so OpenSTA saw 3,370 floating SCD and SCE pins in every mode.
The check also found the repair buffers off the supplies::

    FAIL  supplies                     3908 unconnected place5787/VDD, place5787/VSS, ...

3. Fix
======

Chains are now stitched after global placement (``flow/scan_stitch.tcl``),
and every SCE pin joins ``scan_en``. ``global_connect`` runs after repair.
Run r02 followed.
