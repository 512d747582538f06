.. ===========================================================================
.. route-5.rst
.. Whole flow with M8 straps, spares and the new constraints
.. ===========================================================================

====================================================
route-5: Whole Flow, M8 Straps, Spares, Hold Margin
====================================================

1 Run
=====

The flow was run from an empty build folder in a clean clone of commit
``2cb0eb2`` on 8 threads (``make finish``). Compared with ``route-4``, the
grid has M8 straps over the logic band, 460 spare cells and 46 tie cells
are added after global placement, the SDC limits the clock-path slew to
70 ps, the flow repairs hold with a margin of 16 ps in place of 10, and
the final report times each mode and corner in a session of its own. The
stages took the times given below.

=================  ========
Stage              Time
=================  ========
Synthesis          3 min
Floorplan          1 min
Placement          6 min
Clock tree         4 min
Global route       6 min
Detailed route     49 min
Final report       6 min
=================  ========

2 Results
=========

The figures by stage are given below, setup and hold in ps from the
flow's own reports. The final report now gives each mode and corner, of
which the functional mode is shown.

===================  ==========  ==========  ==========  ==================
Stage                Setup SS    Hold SS     Hold FF     Other
===================  ==========  ==========  ==========  ==================
Clock tree           +24.9       +37.4       +15.9       2,952 hold buffers
Global route         +11.1       +29.1       +16.0       overflow 0
Detailed route       \-          \-          \-          0 violations
Final report, func   +29.2       +35.7       +5.3        shift FF +5.3
===================  ==========  ==========  ==========  ==================

The larger hold margin inserted 2,952 hold buffers at the clock tree
against 1,649 in ``route-4``, and global routing found no overflow (M2 at
27.2%, M3 at 25.6% of capacity). Detailed routing went from 10,904
violations after the first pass to 1,548, 1,171, 34, 2, 2 and none, with
255,353 um of wire and 451,718 vias.

The hold margin of 16 ps at global route gave only +5.3 ps at FF on the
extracted layout, on the map write data from ``u_cdc.data_q[106]`` to
``map2``. The SRAM's clock pin is reached 30 ps after the launching
flip-flop, and the SRAM asks for 50 ps of hold, so these paths need
their hold buffers sized on the extracted wires. The ECO stage repairs
them there (``eco-4``, ``eco-5``).

3 Grid
======

The M8 straps were placed as in the trial ``ir-2``: 89 ``VDD`` and 88
``VSS`` straps south of the macro row, with no PDN message but PDN-0183.
The floorplan check in CI passed with straps on M8 and M9, and the spare
flip-flops were accepted with their clocks on their tie nets.
