.. ===========================================================================
.. spares-1.rst
.. Trial of spare cells added after global placement
.. ===========================================================================

==========================================
spares-1: Spare Cells after Placement
==========================================

1 Run
=====

The flow was run again from global placement to fill on the floorplan of
``route-4`` (commit ``db98ab6``), with the scripts of ``87236f7`` and
``spares.tcl`` sourced at the end of the scan stitch, on 4 threads. The
script was the one committed in ``2cb0eb2``, apart from a comment and a
bound that no cluster reaches. Global placement to the placed database
took 318 s, the clock tree 213 s, global routing 486 s and detailed
routing 4,971 s.

The hook added 460 spares and 46 tie cells in 46 clusters::

   Scan chain 7: 345 flip-flops on pclk, scan_out inverts scan_in
   Spares: 460 cells in 46 clusters, 46 tie cells

2 Results
=========

Every spare and tie cell was still present after repair, detailed
placement, the clock tree, routing and fill, each with the cell it was
created as and with every input on its tie net. Legalization moved the
cells by 0.64 um on average and by 3.6 um at most, and 3.8 um at most
after the clock tree. The tree builder saw the same 5,444
sinks as in ``route-4``, so no spare flip-flop became a sink. Detailed
routing ended with no violation.

The figures of both runs are given below, slack in ps from the flow's own
reports and clock figures from the clock check with parasitics estimated
from placement.

=====================================  ============  ============
Item                                   route-4       spares-1
=====================================  ============  ============
Placed cells, taps included            47,221        47,727
Placed cell area, um2                  6,324         6,374
Utilization after placement            53.6%         53.8%
Map channel densities                  20%, 21%      20%, 21%
Setup WNS clk at SS, placed            +22.8         +24.3
Setup WNS clk at SS, clock tree        +22.8         +24.9
Hold WNS clk at SS and FF, clock tree  +29.5, +9.7   +28.1, +10.0
Hold buffers of the tree step          1,649         1,658
Clock tree sinks                       5,444         5,444
clk insertion at SS                    228.6 ps      229.4 ps
clk skew at SS and FF                  34.5, 21.6    59.8, 37.8
Setup WNS clk at SS, global route      +9.4          +11.4
Detailed routing violations            0             0
=====================================  ============  ============

The spares add 49.6 um2, 0.8% of the cell area. The skew rose by 25 ps
at SS, because the earliest register of ``clk`` is now a lane register
under the clock gate, which the tree builder hung with ten others on a
first-level buffer of ``clk_gated_tap_0_3``, one level above the leaves.
The nearest spare lies 7.9 um from it. The skew stays within the 80 ps
target.

3 Sign-off and checks
=====================

The early sign-off on the clock tree database ended ``SIGNOFF PARTIAL``
with lock, placement, exceptions, constrained and sdc passing. The
crossing and structure checks, run on the same database in place of the
final one, passed::

   PASS  constrained  19 of 19 items passed, 71 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  crossings    11 of 11 items passed, 52 s

The flow and floorplan checks of ``87236f7`` count every flip-flop as a
clocked scan flip-flop, so they failed on the 46 spare flip-flops of the
placed database, as did its clock check on the routed one::

   FAIL unconstrained endpoints    Warning: There are 46 unclocked register/latch pins.
   FAIL scan flip-flops            5444 SDFH, 0 with SE open, 46 other flip-flops

Those of ``2cb0eb2`` accept a spare flip-flop whose clock is on its
cluster's tie net. With them the flow check passed on the placed
database, and the floorplan check passed every item but the power
straps, which it now requires on M8 as well and which this floorplan of
``route-4`` has on M9 alone::

   ok   unconstrained endpoints    none, 46 spare flip-flops unclocked
   ok   scan flip-flops            5444 SDFH, 0 with SE open, 46 spares tied off, 0 other flip-flops

The clock check of ``2cb0eb2`` passed on the routed database at SS and
FF in both modes, with parasitics estimated from placement, and its scan
chain trace found the eight chains whole with no other flip-flop on the
clock tree database.

The whole sign-off, the scan shift simulation and the final report were
not run on this database.
