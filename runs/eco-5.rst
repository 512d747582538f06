.. ===========================================================================
.. eco-5.rst
.. ECO stage timed under the flow's constraints, tree routed again
.. ===========================================================================

================================================
eco-5: ECO Stage on route-5, Both Modes' Hold
================================================

1 Run
=====

``make signoff`` of commit ``ed4e33f`` (``8a8e6bb`` from its sign-off
step on) was run in a clone that held the flow stages of ``route-5``, whose
inputs are unchanged, so it started at the ECO stage. The repair was timed
under the flow's constraints, which leave ``test_mode`` and ``scan_en``
free::

   ECO before  wuc FF setup   266.25 ps  hold     5.29 ps
   [INFO RSZ-0046] Found 46 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   ECO change  wuc FF setup   242.45 ps  hold    13.32 ps
   ECO cells: 29 new, 0 resized, 0 moved, 0 removed
   ECO route: 0 violations

Detailed routing went from 10,987 violations to 1,559, 1,152, 24, 2, 2
and none. The ``make`` that ran the stage was stopped by mistake while the
router worked. The router's session finished and wrote its database, and
the stage's last four commands (the two SDC copies, the final report and
the GDS) were then run by hand as ``mk/eco.mk`` gives them, before
``make signoff`` was started again and went on from the hand-off.

2 Results
=========

The sign-off run of that ``make signoff`` is ``signoff-7``. It gave
SIGNOFF FAIL on the record alone, since the cell area grew by 2.3%::

   PASS  frozen       7 of 7 items passed, 312 s
   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 6591, recorded as 6442.9 (within 129)

The hold figures at FF, in ps, are given below.

=======================  ===============  ===============  ===============
Mode                     route-5 (base)   eco-4            eco-5
=======================  ===============  ===============  ===============
func                     +5.3             +11.5            +8.8
shift                    +5.3             +8.5             +8.8
=======================  ===============  ===============  ===============

The scan enable's paths were repaired, but the worst path moved to a scan
hop, from ``u_limiter.s8_scaled_b_q[9]`` to the SI pin of a lane register,
a direct QN to SI connection whose two flip-flops' clocks arrive 30 ps
apart at FF. It read more than 13 ps when the repair timed it and 8.8 ps
after the block was routed again, the clock tree included.

3 Fix
=====

The stage now keeps the clock nets' wires through the reroute, so that
the tree's arrivals stay as the repair timed them, and repairs to 14 ps
(``eco-6``).
