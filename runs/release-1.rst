.. ===========================================================================
.. release-1.rst
.. Clean-clone release run of release 1.0
.. ===========================================================================

===========================================
release-1: Clean-Clone Release Run of 1.0
===========================================

1 Run
=====

A fresh clone of commit ``5e962dc`` was made, its ``build/`` linked to an
empty folder, and ``make signoff`` was run once in an environment that
held only ``PATH`` and an empty ``HOME``, with the flow pinned at 8
threads. ``5e962dc`` differs from ``4171acb``, the commit of ``eco-6``,
only in documentation, the committed hand-off views and the placement
stage's list of inputs, which now holds the spare-cell script again; no
script or setting that the flow runs changed.

The run took 156 minutes on this machine (15 cores, 47 GB), with a
detailed route of the scratch experiment ``eco-7`` beside it for part of
the time:

=====================================  ========  ================
Part                                   Minutes   Ended
=====================================  ========  ================
Synthesis to the placed database       10        05:18
Clock tree and global route            8         05:26
Detailed route (8 threads)             46        06:12
Finishing and GDS                      5         06:17
ECO stage (parasitics, repair, route)  61        07:18
Hand-off views and read-back           7         07:25
Sign-off run                           14        07:39
Own scripts, scan shift, four-state    5         07:44
=====================================  ========  ================

The largest session, a detailed route, peaked at 21.0 GB.

2 Same layout as eco-6
======================

The run built the layout of ``eco-6`` again, bit for bit. The router's
violations fell by the same steps in both of its routes (10,904, 1,548,
1,171, 34, 2, 2, 0 in the flow; 10,728, 1,191, 805, 30, 3, 3, 0 in the
ECO stage), and the ECO stage found and changed the same::

   ECO before  wuc FF setup   266.25 ps  hold     5.29 ps
   ECO change  wuc FF setup   242.45 ps  hold    14.04 ps
   ECO cells: 40 new, 0 resized, 0 moved, 0 removed
   ECO nets:  80 touched, 47528 unrouted in all
   ECO route: 0 violations

The GDS, netlist and both SPEF views of the run equal those committed
from ``eco-6`` byte for byte once the checkout's folder in 4,170 GDS
strings and 772 net names is replaced by that of ``eco-6``'s build (see
section 3). The LEF, pin order and both Liberty views were equal as
written.

Sign-off gave every figure of the record unchanged (``record``, 18 of
18), and the own scripts the same lines as in ``eco-6``::

   figures: ... die_area_um2=29408 ... cell_area_um2=6591.8 wire_length_um=2.5477e+05
            power_mw=50.657 period_ns=1 setup_slack_ns=0.028634 hold_slack_ns=0.012303
            timed_endpoints=29413 exceptions=9 excepted_endpoints=12470 max_delays_ns=11
   ok   clk insertion, func ss           317.5 ps
   ok   clk skew, func ss                70.7 ps
   ok   clk slew, func ss                6182 tree pins, 0 over 70 ps, worst 58.5 ps
   own-checks: failed: none
   SCAN PASS

3 What it found
===============

Two faults of the build showed up only in a clean clone.

- ``rebuilt`` failed with 4 of 9 views equal. Synthesis names the result
  nets of a Verilog function after its source file with the file's
  absolute path (``compress$func$/.../rtl/wuc_blend_lane.v:68$16668``),
  so the netlist, the SPEF and the GDS's net properties of one layout
  differ between checkouts. The committed views held the folder of the
  clone that had built ``route-5``. Separately, OpenSTA wrote the SRAMs'
  derates into the integration SDC in another order. From commit
  ``9da1df4`` each hand-off session renames those nets in its own copy
  of the database to the file name alone, the GDS copy does the same to
  its strings, and the SDC's derate lines are sorted. The views of this
  run, built again at ``9da1df4``, and those built from ``eco-6``'s
  database in another checkout are equal, all nine of them, byte for
  byte. They were committed at ``1d5e583``. The Liberty views changed
  only in the order of two timing groups of one pin, whose values are
  unchanged.
- The four-state check could not find the cell models: the bench's
  makefile read ``FLOW_HOME`` before the flow's makefile set it, and the
  run's environment did not name it. The earlier runs had it set in
  their environment. From commit ``823d152`` the Makefile sets it ahead
  of every include.

The sign-off run of ``5e962dc`` therefore ended with SIGNOFF FAIL, every
check but ``rebuilt`` passing::

   FAIL  rebuilt      4 of 9 items passed, 1 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL wuc (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, faults

4 Closing runs in the same clone
================================

The clone was brought to ``1d5e583`` and ``make signoff`` was run again
in the same build folder (``signoff-11``). No input of the flow or of the
ECO stage had changed, so both were kept, and the hand-off views, built
at ``9da1df4``, were kept too. The run gave:

::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 363 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wuc: 31 passed; not applicable: antenna, levels, faults
   own-checks: failed: none
   SCAN PASS
   XCHECK PASS

It took 34 minutes, the sign-off run most of it, beside the run below.
Every figure of the record is unchanged again; the DRC markers of the
stock classes are 42,901, as in ``eco-6``.

The sign-off command with the release bars was run on the same database
and commit (``signoff run signoff/wuc.toml --release``, ``signoff-12``):

::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wuc: 31 passed; not applicable: antenna, levels, faults

The release's exit criteria therefore hold on the
database that the committed views come from: SIGNOFF PASS with the
outline goal (die 29,408 um2), all 1,086 column registers in their slots,
insertion and skew within their targets at SS, TT and FF (``clk`` 317.5,
250.3 and 215.8 ps of insertion with 70.7, 56.5 and 48.8 ps of skew;
``pclk`` 102.7, 78.8 and 66.5 ps with 40.1, 31.3 and 26.6 ps), SLVT 6.7%
of the logic cells, and the outline at 1.598:1 and 52.0%.
