.. ===========================================================================
.. route-3.rst
.. Whole flow with the maps on the register clock
.. ===========================================================================

==============================================
route-3: Whole Flow, Maps on the Register Clock
==============================================

1 Run
=====

``make signoff`` was run in a clean clone of commit ``96a7176`` on 8
threads, with the build folder empty. Compared with ``route-2``, the only
change in the flow is the clock repair of commit ``8244ff2``, which hangs
an SRAM clock pin only beside a leaf buffer under a register tap. The
stages took the times given below.

=================  ========
Stage              Time
=================  ========
Synthesis          4 min
Floorplan          1 min
Placement          8 min
Clock tree         4 min
Global route       6 min
Detailed route     41 min
Final report       4 min
=================  ========

2 Results
=========

The figures by stage are given below (setup and hold in ps, the flow's
own reports; the last row is the sign-off run ``signoff-3``).

===================  ==========  ==========  ==========  ==================
Stage                Setup SS    Hold SS     Hold FF     Other
===================  ==========  ==========  ==========  ==================
Clock tree           +22.8       +29.5       +9.7
Global route         +8.7        +30.1       +10.0       overflow 0
Detailed route       \-          \-          \-          0 violations
Final report         +20.9       +21.6       +2.0        both corners loaded
Sign-off             +20.9       +30.1       +3.9        one corner a run
===================  ==========  ==========  ==========  ==================

Global routing found no overflow, with M2 at 27.0% and M3 at 24.6% of
their capacity::

   M2              537340        145137           27.01%             0 /  0 /  0
   M3              697148        171512           24.60%             0 /  0 /  0
   Total          3387813        437276           12.91%             0 /  0 /  0

Detailed routing ended with no violation, 253,294 um of wire and 436,654
vias. The layout is that of ``route-2`` apart from the clock nets of the
four maps, so no new picture was kept.

3 Clock tree
============

The own clock check on the routed database gave the figures below. All
ten SRAM clock pins are on the ``clk`` register tree.

=========  ================  ==========  ================  ===========
Corner     clk insertion     clk skew    pclk insertion    pclk skew
=========  ================  ==========  ================  ===========
SS         315.1 ps          37.6 ps     107.8 ps          41.0 ps
TT         248.5 ps          32.8 ps     85.2 ps           33.6 ps
FF         214.4 ps          30.8 ps     73.9 ps           29.5 ps
=========  ================  ==========  ================  ===========

4 Own checks
============

Every own script passed on this routed database: SLVT 7.0% of the logic
cells (6.5% with fill and taps), every one of the 1,086 column registers
in its slot, outline 1.598:1 at 52.0%, all eight chains shifted in the
routed netlist (7 x 728 or 729 on ``clk``, 345 on ``pclk``), the
four-state check, and the hand-off views, each read back.
