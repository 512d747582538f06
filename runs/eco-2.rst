.. ===========================================================================
.. eco-2.rst
.. Hold ECO stage on route-4, first runs
.. ===========================================================================

=========================================
eco-2: Hold ECO on route-4, Routing Fails
=========================================

1 Run
=====

The ECO stage (``make eco``) was run on a copy of the ``route-4`` database
in a scratch clone, on 8 threads, with the hold repair as its change. It
extracted the base database with sign-off's own parasitics step
(``signoff run signoff/wuc.toml --only parasitics -D layout=...base``,
2 minutes), read those SPEF files and sign-off's sequential Liberty
copies at SS and FF, and timed the ``func`` mode. Its view of the base
equals that of ``signoff-5`` to the picosecond::

   ECO before  func SS setup    23.93 ps  hold    29.75 ps
   ECO before  func FF setup   247.90 ps  hold     4.31 ps

The hold repair ran with a margin of 12 ps and left setup as it was::

   [INFO RSZ-0046] Found 297 endpoints with hold violations.
   ECO change  func SS setup    23.93 ps  hold    33.67 ps
   ECO change  func FF setup   247.90 ps  hold    12.00 ps
   ECO cells: 280 new, 0 resized, 0 moved, 0 removed

The 280 hold buffers were legalized with every other cell locked (largest
move 7.7 um). The resizer had already removed the wires of all 557 nets
whose pins changed, so the stage's own removal found none left.

A first session with a margin of 14 ps inserted about 660 buffers, most of
them while one endpoint (``u_dither.errline.ram/wd_in[19]``) stayed at
12.4 ps, and was stopped at its first routing error. The margin was then
set to 12 ps, which is the target of the repair.

2 Routing
=========

Detailed routing passes over the whole die, about 10 minutes for its first
iteration. Twice it stopped on a pin far from the new cells, at the same
place in every session, with or without a free site beside the new
cells::

   [ERROR DRT-1231] Pin _44028_/B does not have access point
   [ERROR DRT-1231] Pin u_blend.gen_lane\[0\].lane_unit.gen_grid\[2\].product_q\[39\]$_DFF_P_/SE does not have access point

The error returns only its number to Tcl, so the stage reads the pin from
the router's output, removes the wires of that cell's nets and routes
again. The third attempt routed through, but the violations stopped
falling after four iterations and stayed at 221 for the remaining 60::

   579, 338, 330, 223, 221, 221, ... 221
   ECO route attempt 3: 221 violations

========  ===  ===  ===  ===  ===  ===
Type      M1   M2   V2   M3   V3   M4
========  ===  ===  ===  ===  ===  ===
Spacing   15   45   0    8    0    1
Short     0    47   2    28   0    6
EOL       0    51   0    7    0    10
Cut       0    0    0    0    1    0
========  ===  ===  ===  ===  ===  ===

The first ten violations in the report each named a net routed afresh
against one kept from the base (for example ``_01395_``, whose scan input
moved behind a hold buffer, against ``net3685`` on M2), and one named a
new net against ``VDD`` on M3. The router does not rip up the kept wires,
so its later iterations found nothing to change. The stage failed as it
should and wrote no database. The session took 46 minutes and 20 GB.

3 Outcome
=========

The stage now removes the wires of every net named in the router's
violation report and routes again, up to six attempts in all. That run is
``eco-3``. The timing below is the stage's own view before routing, since
no database was written.

=======================  ===============  ===============  ============
Figure                   signoff-5        eco-2, own view  Target
=======================  ===============  ===============  ============
Hold, func, FF           +4.3 ps          +12.0 ps         +10 ps
Hold, shift, FF          +4.3 ps          not timed        +10 ps
Setup, func, SS          +23.9 ps         +23.9 ps         positive
Hold buffers             \-               280              \-
Router violations        0                221              0
=======================  ===============  ===============  ============

The worst hold path of ``signoff-5`` in both modes runs from
``u_cdc.data_q[59]`` to ``u_map_store.map2.ram/wd_in[59]``. In ``shift``
mode the same endpoints are the worst, and the scan enable adds only SE
pins, the closest at +27.7 ps (``u_matrix.s2_sum2_g_q[21]``). The shift
mode was not timed by the stage, and sign-off did not run.
