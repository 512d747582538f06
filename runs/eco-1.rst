.. ===========================================================================
.. eco-1.rst
.. Trial of a timing ECO on the routed database
.. ===========================================================================

=====================================
eco-1: Timing ECO on route-2, Trial
=====================================

1 Run
=====

A timing ECO script was tried in a scratch session on the final database
of ``route-2``, on 4 threads. It read the flow's SPEF once for each
corner, repaired hold with a margin of 5 ps, placed the new cells with
the others locked, removed the wires of every net within 1 um of them and
ran detailed routing. The margin was set only to make the trial change
something: sign-off found no violation on that database.

2 Results
=========

The repair found 7 endpoints under the margin and inserted 5 hold
buffers::

   0 |  0 |  0 |  0 | +0.0% | -3.177 | -3.177 | u_apb.req_data_q[101]$_SDFFCE_PN0P_/SI
   [INFO RSZ-0032] Inserted 5 hold buffers.
   ECO: 5 new or resized cells
   ECO: 87 nets routed again

Detailed routing worked over the whole die, 20 minutes a pass, and
stopped in its third pass on a pin far from every change::

   [ERROR DRT-1231] Pin u_blend.gen_lane\[0\].lane_unit.result_q\[4\]$_SDFF_PP1_/SE does not have access point

The script then removed the wires of that cell's nets and its neighbours'
(112 nets) and routed again. That attempt ran to its limit of 64 passes
and ended with 86 violations, spread over the die and unchanged over the
last 50 passes::

   78 Metal Spacing (M1, M2), 3 Short, 3 Lef58EolKeepOut, 2 Recheck

3 Outcome
=========

The ECO does not reach a clean routing, so it is not part of the flow.
Sign-off of ``route-3`` and ``route-4`` found no setup or hold violation,
so no ECO is needed for this release. The flow's own view on 4 threads
reads 3.2 ps of hold miss on the scan input of an APB request register,
which sign-off, timing each mode alone, does not see.
