.. ===========================================================================
.. route-4.rst
.. Whole flow with the denser M9 grid
.. ===========================================================================

======================================
route-4: Whole Flow, Denser M9 Grid
======================================

1 Run
=====

``make signoff`` was run in a clean clone of commit ``db98ab6`` on 8
threads, with the build folder empty. Compared with ``route-3``, the M9
straps are 0.6 um wide every 3.24 um, the register files' stacks are four
cuts wide, and the outline is given in the configuration at the size that
was derived before. The floorplan printed the same core, 213.948 x
133.920 um. The stages took the times given below.

=================  ========
Stage              Time
=================  ========
Synthesis          3 min
Floorplan          1 min
Placement          7 min
Clock tree         4 min
Global route       5 min
Detailed route     48 min
Final report       4 min
=================  ========

2 Results
=========

The figures by stage are given below (setup and hold in ps, the flow's
own reports; the last row is the sign-off run ``signoff-4``).

===================  ==========  ==========  ==========  ==================
Stage                Setup SS    Hold SS     Hold FF     Other
===================  ==========  ==========  ==========  ==================
Clock tree           +22.8       +29.5       +9.7
Global route         +9.4        +30.2       +10.1       overflow 0
Detailed route       \-          \-          \-          0 violations
Final report         +23.9       +29.1       +2.3        both corners loaded
Sign-off             +23.9       +29.7       +4.3        one corner a run
===================  ==========  ==========  ==========  ==================

Placement and the clock tree gave the same figures as in ``route-3``,
since the stacks stand above the cells' pin layers. Global routing found
no overflow. The doubled stacks took 5% of the M3 and M5 tracks, and M3
rose from 24.6% to 25.4% of its capacity::

   M3              665348        168925           25.39%             0 /  0 /  0
   M5              580948         26766            4.61%             0 /  0 /  0
   Total          3282703        437756           13.34%             0 /  0 /  0

Detailed routing went from 11,040 violations after the first pass to
1,506, 1,237, 27, 5, 5 and none, 7 minutes longer than in ``route-3``,
with 254,100 um of wire and 442,872 vias. The routed layout is shown in
``route-4.png`` and the global-route congestion in
``route-4-congestion.png``.

3 Clock tree
============

The own clock check on the routed database gave the figures below. All
ten SRAM clock pins are on the ``clk`` register tree.

=========  ================  ==========  ================  ===========
Corner     clk insertion     clk skew    pclk insertion    pclk skew
=========  ================  ==========  ================  ===========
SS         315.9 ps          40.8 ps     106.6 ps          40.1 ps
TT         248.9 ps          34.8 ps     83.9 ps           32.7 ps
FF         214.7 ps          31.9 ps     72.4 ps           28.5 ps
=========  ================  ==========  ================  ===========

4 Own checks
============

Every own script passed on this routed database: SLVT 7.0% of the logic
cells (6.5% with fill and taps), every one of the 1,086 column registers
in its slot, outline 1.598:1 at 52.0%, all eight chains shifted in the
routed netlist, the four-state check, and the hand-off views, each read
back (65 ``VDD`` and 66 ``VSS`` straps on M9 in the LEF abstract).
