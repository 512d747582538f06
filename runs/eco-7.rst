.. ===========================================================================
.. eco-7.rst
.. Drill of a metal-only change on spare cells, touched nets routed alone
.. ===========================================================================

=====================================================
eco-7: Metal-Only Drill on eco-6, Touched Nets Alone
=====================================================

1 Run
=====

The ECO stage was given a route mode in which only the touched nets lose
their wires (``WUC_ECO_ROUTE=touched``), for a metal-only change after
release, and a drill change (``flow/eco_spare_drill.tcl``): two spare
inverters of the spare cluster at the APB registers are put in series
ahead of the data pin of the nearest ``pclk`` scan flip-flop. The
function is unchanged, and no cell is added, moved or resized.

The stage ran in a scratch folder on the database of ``eco-6``, with the
parasitics of ``signoff-9`` and 4 threads, beside the release run. The
target ``make eco-drill``, which runs the same on the ECO stage's own
database, was written afterwards and has only been read with ``make -n``.
The change came out as planned::

   drill: spare_45_inv_0 and _inv_1 ahead of u_apb.prdata_q\[2\]$_SDFF_PP0_/D on _08053_, 10.0 um away
   ECO change  wuc FF setup   272.49 ps  hold    12.30 ps
   ECO cells: 0 new, 0 resized, 0 moved, 0 removed
   ECO nets:  4 touched, 0 unrouted here, the rest without wires already

The four nets are the data net, the two new nets and the cluster's tie
net. None had wires left when the stage came to remove them; the
reconnection or the incremental global route had removed them, which of
the two was not traced.

2 Routing
=========

Each route's first two iterations pass over the whole die, about 18
minutes each at 4 threads, and the session peaked at 20.5 GB.

- Attempt 1 stopped at half of its first iteration on a pin far from the
  change, as in ``eco-2``::

     [ERROR DRT-1231] Pin u_blend.tail.gen_interp\[0\].difference_q\[0\]$_DFF_P_/SE does not have access point

  The stage removed the wires of that cell's four signal nets.
- Attempt 2 routed through: 108 violations after the first iteration,
  63, 63, 24, 24, then 18 in every iteration to the sixteenth.
- Attempt 3, with the six signal nets that the violations name unrouted,
  ended on the same 18 violations, and the run was stopped in attempt 4.

The 18 violations are the following.

=======================================  =====  =============================
Between                                  Count  Kind
=======================================  =====  =============================
clock-tree nets and ``VSS`` or ``VDD``   12     Metal spacing, M1 and M2
clock-tree nets and signal nets          4      Metal spacing, M2
``eco_drill_n2`` and ``_19200_``         2      Short, M3, at the spare cells
=======================================  =====  =============================

The clock-tree nets (``clk_tap_1``, ``clk_tap_4``, ``clknet_0_clk_tap_4``
and others) keep their wires in this mode, so the stage cannot remove
them, and the router does not rip them up. The same wires were kept in
``eco-6``, whose route ended with no violation, and sign-off's DRC of
``eco-6`` reports none of these, so the router holds them here to a rule
that the deck does not have; the tree's nets carry a non-default rule of
double spacing, which sign-off's routing check holds to the LEF's
spacing only. This was not traced further. The short at the spare cells
came back after both of its nets were routed again; its cause was not
found.

3 Outcome
=========

The drill failed: the stage stopped with violations and wrote no
database, so sign-off was not run on it. A metal-only change after
release therefore still routes every signal net again (the default
mode, ``eco-6``), which keeps every cell in place but changes every
metal mask. Routing the touched nets alone needs the clock wires'
violations above resolved, for example by letting the router take up
the clock nets near the change, and the short at the spare cells
explained.
