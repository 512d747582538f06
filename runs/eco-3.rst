.. ===========================================================================
.. eco-3.rst
.. Hold ECO stage on route-4, violations unrouted and routed again
.. ===========================================================================

=============================================
eco-3: Hold ECO on route-4, Routing Repeated
=============================================

1 Run
=====

``make eco`` was run again on the copy of ``route-4`` after ``eco-2``,
with one change to the stage: after a detailed route that ends with
violations, the wires of every net named in the router's report are
removed and the router runs again, up to six attempts in all. The hold
buffers were left to legalize without a free site beside them, since that
had not kept the router from stopping.

The change came out as in ``eco-2``, from the same parasitics::

   [INFO RSZ-0046] Found 297 endpoints with hold violations.
   ECO change  func SS setup    23.93 ps  hold    33.67 ps
   ECO change  func FF setup   247.90 ps  hold    12.00 ps
   ECO cells: 280 new, 0 resized, 0 moved, 0 removed

2 Routing
=========

The first two attempts stopped on the same two pins as in ``eco-2``
(``_44028_/B`` and the SE pin of
``u_blend.gen_lane[0].lane_unit.gen_grid[2].product_q[39]``), and the
stage removed their cells' wires each time. The third attempt routed
through its first iteration with 571 violations (579 in ``eco-2``).

The run was stopped 55 minutes in, during the third attempt's first
optimization iteration, still at 571 violations, so the effect of
removing the wires in violation is not known. No database was written,
so sign-off, the slot check, the scan simulation and the hand-off were
not run on the ECO.

3 Figures
=========

The figures known so far are given below. Hold and setup are the stage's
own ``func`` view before routing.

=======================  ===============  ===============  ============
Figure                   signoff-5        eco-3, own view  Target
=======================  ===============  ===============  ============
Hold, func, FF           +4.3 ps          +12.0 ps         +10 ps
Hold, shift, FF          +4.3 ps          not timed        +10 ps
Setup, func, SS          +23.9 ps         +23.9 ps         positive
Hold buffers             \-               280              \-
Router violations        0                571, stopped     0
=======================  ===============  ===============  ============
