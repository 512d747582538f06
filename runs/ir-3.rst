.. ===========================================================================
.. ir-3.rst
.. Supply feed from the top and the block's drop
.. ===========================================================================

==================================
ir-3: Supply Feed from the Top
==================================

1 Design
========

The block's supply pins are its M9 straps, 0.6 um wide, with a ``VDD``
and a ``VSS`` strap every 3.24 um. Sign-off feeds each strap over its
whole length. The top reaches them only from the ``Pad`` layer through
V9, so it feeds each strap at points, and the current of a point runs
along the strap at 0.67 ohm per um (0.401 ohm a square). The register
files set the drop. Each is 8.36 um wide and draws up to 6.3 mW, which
reaches its 18 M4 pins of each net through the four-cut stacks of three
``VDD`` straps (x = 49.76, 53.00 and 56.24 um) and two ``VSS`` straps
(x = 51.38 and 54.62 um). The ``VSS`` straps each carry half of the
file's current, so that rail is the worse one.

With every strap fed over its whole length the drop of 0.77% and 1.07%
lies in the stacks and pins under M9. No feed can bring ``VSS`` below
1.07%, so a share of 1.0% a rail for the block cannot be met with this
grid. The block takes 1.2% a rail and leaves 0.8% to the top.

2 Run
=====

The placed database of ``route-4`` with the grid of ``6499163`` (as
built in ``ir-2``) was read in a scratch session, and
``analyze_power_grid`` was run with the per-instance power of
``signoff-5``, its layer resistances and 0.7 V. Each feed was drawn as
M9 boxes on the straps, which became the nets' only pins, as sign-off does
with its sources. A point is 1 um long unless stated. The placed database
lacks the clock tree and hold buffers of routing (43,479 of 45,718
instances, 46.70 mW of 50.63 mW). The chosen feed and the whole-strap
feed were run again on the routed database of ``route-4`` with every
instance and gave the same worst drops::

   POWER matched 45718 of 45718, 50.63 mW
   FEED VSS 726 boxes on 66 straps
   Worstcase IR drop: 8.02e-03 V
   Percentage drop  : 1.15 %

The feeds 50 um apart at y = 25, 75 and 125 um gave the 2.66% and 3.76%
of ``ir-2`` again.

3 Results
=========

The worst drop of each feed is given below. Points spread evenly put
the first and last half a spacing from the strap ends. Every worst point
lies at a register file.

=============================================  ======  ======  ====================
Feed                                           VDD     VSS     Worst point
=============================================  ======  ======  ====================
Whole strap, as sign-off                       0.77%   1.07%   both register files
3 points at y = 25, 75, 125 um (``ir-2``)      2.66%   3.76%   ``rows_odd``
3 points, 44.6 um apart                        2.66%   3.83%   ``rows_odd``
6 points, 22.3 um apart                        1.21%   1.70%   ``rows_even``
14 points, 9.6 um apart                        0.86%   1.20%   ``rows_even``
14 points, 9.6 um apart, 3 um long             0.81%   1.14%   ``rows_even``
17 points, 7.9 um apart, 2 um long             0.81%   1.13%   both register files
12 points, 11.2 um apart, 4 um long            0.82%   1.14%   both register files
9 points, 14.9 um apart, 6 um long             0.81%   1.15%   both register files
44.6 um, and every 4.7 um over the             0.79%   1.11%   ``rows_odd``
register files
44.6 um, and every 4.7 um over every SRAM      0.79%   1.11%   ``rows_odd``
44.6 um, and every 9.3 um over the             0.85%   1.17%   ``rows_odd``
register files
44.6 um, and 16 um pads over the register      1.47%   1.15%   ``rows_even``
files, ``VSS``, ``VDD``, ``VSS`` from south
Same, ``VDD``, ``VSS``, ``VDD``                0.84%   2.07%   ``rows_even``
Chosen: ``Pad`` straps 4 um wide, ``VDD`` at   0.83%   1.15%   ``rows_even``
y = 7.5 + 12k um, ``VSS`` at 13.5 + 12k um
Same, nets swapped                             0.82%   1.17%   ``rows_even``
=============================================  ======  ======  ====================

Dense points over the register files alone come nearest the whole-strap
floor, but the ``Pad`` layer runs east-west and is the top metal, so a
short feed there must be a bump of its own. A 16 um pad cannot serve both
nets over a column 8.36 um wide, and the net that gets one pad is left at
1.47% or 2.07%. Points every 12 um or closer, 4 um long, hold both rails
at 1.15% or less, and ``Pad`` straps across the whole block give them.

4 Chosen feed
=============

The top runs ``Pad`` straps 4 um wide east-west over the block,
``VDD`` centred at y = 7.5 + 12k um and ``VSS`` at y = 13.5 + 12k um (k
= 0 to 10), 2 um apart, which is the ``Pad`` spacing of the technology
LEF. Where a strap crosses an M9 strap of its net it carries a V9 array
of 6 by 41 cuts, 0.04 um square at a pitch of 0.097 um, enclosed by
0.02 um or more in M9 and in ``Pad``. The ``Pad`` density is 67%, within
the 20% to 80% of the LEF.

One such array and its neighbours, drawn alone and run through the
kit's DRC deck, gave no marker. The LEF's ``Pad_M9`` rule (0.032 um cuts
at 0.078 um) gave 1,968 V9.W.1 and 890 V9.S.1-2 markers on the same
shapes, and its fixed ``VIA9Pad`` has a 0.1 um cut, which V9.W.1 also
rejects. The top must therefore draw the arrays with fixed cuts.

An array has 246 cuts of 6.3 ohm, or 0.026 ohm. The top's share covers
the arrays, its ``Pad`` straps and everything above them, 0.8% or 5.0 mV
at 0.63 V. At 0.1 ohm per um a 4 um ``Pad`` strap fed only at the
block's edges would use more than that over 216 um (an estimate from
72 mA a rail over 11 straps), so the top needs bumps on the straps over
the block.

5 Wider straps
==============

The straps over the register files cannot be widened at the present
pitch, since M9.S.8 of the deck asks 1.0 um beside long edges and the
straps leave 1.02 um. Halving the M9 sheet resistance in the analysis,
as for straps of 1.2 um, showed what wider straps would give.

============================  ===============  ===============
Feed                          0.6 um straps    1.2 um straps
============================  ===============  ===============
Whole strap                   0.77% / 1.07%    0.77% / 1.07%
3 points, 44.6 um apart       2.66% / 3.83%    1.75% / 2.51%
12 points, 4 um long          0.82% / 1.14%    0.80% / 1.11%
============================  ===============  ===============

Wider straps help only a sparse feed. With the chosen feed the drop is
that of the stacks, which they do not change.

6 Open items
============

The runs used the placed and routed databases of ``route-4`` with
sign-off's power of the workload. The arrays were checked by the deck on
a drawn sample only, not on a top-level layout. The current of each feed
point was not extracted. The analysis voltage is 0.7 V, as in sign-off.
