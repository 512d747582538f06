.. ===========================================================================
.. eco-6.rst
.. ECO stage with the clock wires kept, closing run
.. ===========================================================================

===============================================
eco-6: ECO Stage on route-5, Clock Wires Kept
===============================================

1 Run
=====

``make signoff`` of commit ``4171acb`` was run in a clone that held the
flow stages of ``route-5``, built from an empty folder at ``2cb0eb2``.
No input of those stages changed between the two commits, so the run
started at the ECO stage and went on through the hand-off, the sign-off
run (``signoff-8``) and the own scripts. The repair was timed under the
flow's constraints, and every signal net but the clock nets was routed
again::

   ECO before  wuc FF setup   266.25 ps  hold     5.29 ps
   [INFO RSZ-0046] Found 62 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   ECO change  wuc FF setup   242.45 ps  hold    14.04 ps
   ECO cells: 40 new, 0 resized, 0 moved, 0 removed
   ECO nets:  80 touched, 47528 unrouted in all
   ECO route: 0 violations

Detailed routing went from 10,728 violations after the first pass to
1,191, 805, 30, 3, 3 and none in 47 minutes, around the kept wires of the
clock tree. The final report gave the hold below at FF in both modes::

   func   FF     all          273.9                        12.3
   shift  FF     all         5472.2                        12.3

The hand-off views of this database were committed under ``handoff/``,
and the sign-off command was run again with ``--record`` on the same
database from commit ``f71e435``, which holds them (``signoff-9``), and
then with ``--release`` against that record (``signoff-10``)::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wuc: 31 passed; not applicable: antenna, levels, faults

2 Results
=========

Both sign-off runs passed every check but the record in ``signoff-8``,
which compares the cell area with the record of ``signoff-5`` (+2.3%),
and ``signoff-9`` wrote the record and gave SIGNOFF PASS::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 363 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wuc: 30 passed; not applicable: antenna, levels, faults, record

The main figures before and after the stage are given below.

=======================  ===============  ===============  ===============
Figure                   route-5 (base)   eco-5            eco-6
=======================  ===============  ===============  ===============
Setup, func, SS          +29.2 ps         +33.1 ps         +28.6 ps
Hold, func, FF           +5.3 ps          +8.8 ps          +12.3 ps
Hold, shift, FF          +5.3 ps          +8.8 ps          +12.3 ps
Cells added              \-               29               40
Cells moved              \-               0                0
Nets routed again        \-               18,202           32,133
Router violations        0                0                0
Wire, um                 255,353          255,412          254,766
Vias                     451,718          451,344          446,465
=======================  ===============  ===============  ===============

The worst hold path at FF is now a scan hop in the lanes, from
``product_q[1]`` of lane 0 to the SI pin of ``u_blend.weight_active_q[13]``,
at +12.3 ps in both modes. The map write data, the worst in ``route-5``,
read above it.

The own scripts passed on this database in the same ``make signoff``:
``clk`` insertion 317.5 ps and skew 70.7 ps at SS, ``pclk`` 102.7 ps and
40.1 ps, clock slew at most 58.5 ps against 70 ps, SLVT 6.7% of the cells
without fill and taps, all 1,086 column registers in their slots, the
outline at 1.598:1 and 52.0%, every exception's endpoints off paths of
one clock, the scan shift of all eight chains and the four-state check.
The hand-off views were written and read back. The ``clk`` skew grew
from 40.8 ps in ``route-4`` to 70.7 ps, because the tree builder hangs
eleven lane registers on a buffer one level above the leaves since the
placement changed with the spares (``spares-1``). It is within the 80 ps
target.

The DRC markers of the stock classes are 42,901 on the deck's 62
windows, against 50,569 in ``signoff-4``: M8.W.2 5,283 from 12,929, and
M8.S.8 127 from none.

3 Open
======

The run reused the flow stages of ``route-5`` instead of starting from an
empty build folder. A ``make signoff`` of the release commit from a clean
clone has not been run yet.

The routed layout is shown in ``eco-6.png`` and the global-route
congestion of ``route-5``, which the stage keeps, in
``route-5-congestion.png``.
