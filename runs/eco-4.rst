.. ===========================================================================
.. eco-4.rst
.. First ECO stage on a routed database, functional hold repair
.. ===========================================================================

=============================================
eco-4: ECO Stage on route-5, Functional Hold
=============================================

1 Run
=====

``make signoff`` of commit ``9f49a5e`` was run in the clone of
``route-5``, whose flow stages were current, so it started at the ECO
stage. The stage extracted the routed database with sign-off's own
parasitics step, timed the functional mode at SS and FF, repaired hold to
13 ps, legalized the new cells with every other cell locked, and routed
the block again on its kept global guides::

   ECO before  func FF setup   266.25 ps  hold     5.29 ps
   [INFO RSZ-0046] Found 45 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   ECO change  func FF setup   266.25 ps  hold    13.32 ps
   ECO cells: 28 new, 0 resized, 0 moved, 0 removed
   ECO route: 0 violations

Detailed routing went from 10,897 violations after the first pass to
1,567, 1,179, 30, 5, 5 and none, in 50 minutes, the time of the flow's own
routing. The sign-off run of the same ``make signoff`` is ``signoff-6``.

2 Results
=========

The sign-off figures before and after the stage are given below, in ps.

=======================  ===============  ===============
Figure                   route-5 (base)   eco-4
=======================  ===============  ===============
Setup, func, SS          +29.2            +26.6
Hold, func, FF           +5.3             +11.5
Hold, shift, FF          +5.3             +8.5
Cells added              \-               28
Cells moved              \-               0
Router violations        0                0
=======================  ===============  ===============

``signoff-6`` gave SIGNOFF FAIL with two checks failing::

   FAIL  frozen       7 of 8 items passed, 302 s
           fail listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 6590.9, recorded as 6442.9 (within 129)

Every other check passed, DRC with no marker outside the stock classes,
IR drop 0.77% on ``VDD`` and 1.07% on ``VSS``. The frozen check found no
change to ports, logic, tree, placement, pins or outline, and fillers are
not counted, so the exception was removed. The cell area grew with the
spares and the hold buffers of the larger margin, so the record must be
written again.

3 Cause and fix
===============

The functional constraints hold ``scan_en`` at 0, so the repair never saw
the scan enable's paths. The worst of them, from ``scan_en`` to the SE pin
of ``u_matrix.s2_sum2_g_q[21]``, read about +7 ps at FF in shift mode
before the stage and +8.5 ps after it, under the 10 ps target. The
stage now times the repair with the flow's constraints, which leave the
test inputs free and so hold the hold paths of both modes (``eco-5``).

The DRC markers by rule, on the same 62 windows of the sign-off deck, are
given below for ``signoff-4`` and ``signoff-6``. The M8 straps removed
7,796 M8.W.2 markers in the logic band and added 127 M8.S.8 markers
between neighbouring straps, both classes that stock blocks break too.

===============  ===========  ===========
Rule             signoff-4    signoff-6
===============  ===========  ===========
M8.W.2           12,929       5,133
M8.S.8           0            127
V7.M8.AUX.2      12,898       12,898
V2.M3.AUX.2      12,754       12,754
V5.M6.AUX.2      7,093        7,135
M1.S.2           2,076        2,086
LIG.S.4-5        1,885        1,905
Other            934          1,031
Total            50,569       43,069
===============  ===========  ===========
