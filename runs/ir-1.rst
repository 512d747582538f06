.. ===========================================================================
.. ir-1.rst
.. Trial grids against the drop of signoff-3
.. ===========================================================================

=================================
ir-1: Trial Grids for the SRAMs
=================================

1 Run
=====

The grid of ``pdn.tcl`` was built again on the placed database of
``route-3`` in a scratch session (``pdngen -ripup``, then each variant),
and ``analyze_power_grid`` was run with the sign-off's per-instance power
of ``signoff-3``, its layer resistances and 0.7 V, with the M9 pins as
feeds. The session's reading of the routed database, 20.3 mV on ``VDD``,
equals that of sign-off, and so did the placed database with the grid
built again.

2 Results
=========

The worst drop of each variant is given below. All worst points lie at
``rows_even`` and ``rows_odd``.

=================================================  =======  =======  ==========
Grid                                               VDD      VSS      pdngen
=================================================  =======  =======  ==========
1.2 um every 6.48 um, two-cut stacks (route-3)     2.90%    \-       34 PDN-0110
Same, four-cut stacks on every SRAM                2.27%    \-       218 removed
0.6 um every 3.24 um, two-cut stacks               0.97%    1.41%    clean
0.6 um every 3.24 um, four-cut stacks everywhere   0.77%    1.07%    218 removed
0.6 um every 3.24 um, four-cut stacks on the       0.77%    1.07%    clean
register files only
=================================================  =======  =======  ==========

Four-cut stacks over the maps lost 218 stacks at x = 98.7 and 114.8 um
(PDN-0195), so only the register files take them. The last grid was
adopted. Its stacks put 0.374 um of M7 across the vertical direction,
under the 0.64 um limit.

3 Routing
=========

The halved pitch doubles the rail stacks. A global route of the clock
tree database of ``route-3`` with each grid gave no overflow in either::

   grid         M3 resource   M5 resource   usage    overflow
   route-3      697148        617608        12.90%   0
   0.6 / 3.24   665348        581335        13.31%   0

The trial used the placement of ``route-3``, whose cells lack the
hold buffers of routing. Its figures are estimates until the next
sign-off run.
