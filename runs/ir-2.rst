.. ===========================================================================
.. ir-2.rst
.. Trial of M8 straps over the logic band
.. ===========================================================================

===================================
ir-2: M8 Straps over the Logic Band
===================================

1 Design
========

Each M8 strap is 0.12 um wide and centred on a rail of its own net, VDD
straps on VDD rails and VSS straps on VSS rails, so the straps repeat
every 0.27 um with 0.15 um between neighbours of opposite nets. A strap
covers the 0.04 um landings of its rail's stacks, which leaves no M8
shape narrower than 0.12 um where it runs. The width clears every M8
width rule of the deck (M8.W.2 to M8.W.4 stop at 0.12 um), and the gap
is far above the 0.04 um spacing of the technology LEF and the M8.S.1 to
M8.S.5 rules of the deck.

The straps have a grid of their own (``m8_band``), defined after the core
and SRAM grids, with an M8 to M9 connect of two cut columns at a pitch of
0.114 um. Because a strap is centred on the rail, its M8 to M9 cuts fall
exactly on the V8 cuts of the rail's M2 to M9 stack. The M2 to M9 stacks
are not changed. The straps cover the rows south of the macro row up to
2 um below the SRAMs (89 VDD and 88 VSS straps, up to y = 49.0 um). The
script counts them from the lowest SRAM and the halo.

2 Attempts that failed
======================

The variants below were tried first on the same database.

=================================================  ==============================================
Variant                                            Result
=================================================  ==============================================
M8 straps in the core grid, M2 to M9 connect       pdngen drops every stack that crosses an M8
                                                   strap of its own grid, so no rail is
                                                   connected (PDN-0178, PDN-0179)
M8 straps in the core grid, connects M2 to M8      PDN-0179 on the lowest VSS rail and on the
and M8 to M9                                       rails of the channel at x = 80.5 um
M8 as followpins                                   PDN-0193 in the core grid (needs an M2 to M8
                                                   connect along the whole rail), PDN-0113 in a
                                                   grid of its own
Own grid over the whole core                       pdngen clean, but 48 to 72 V8.W.1 markers in
                                                   a 20 um window, where straps end inside an M9
                                                   strap at a macro halo and the shifted cuts
                                                   overlap the stack's, and a strap clipped to
                                                   0.069 um on the top VSS rail (M8.L.1)
=================================================  ==============================================

V8.W.1 and M8.L.1 are not among the stock classes, so the straps were
kept out of the channels between macros and off the VSS rails on the
core's edges.

3 Run
=====

The grid was built again on the placed database of ``route-4``
(``pdngen -ripup``, then each grid) in a scratch session, and
``analyze_power_grid`` was run with the per-instance power of
``signoff-5`` (SRAMs included), its layer resistances and 0.7 V. The M9
pins were the feeds. The grid of ``route-4`` gave the drop of
``signoff-5`` again::

   [INFO PSM-0040] All shapes on net VDD are connected.
   Worstcase IR drop: 5.40e-03 V
   Percentage drop  : 0.77 %

The script was also run on the floorplan database of ``route-4``, as
the flow runs it, and gave the same stacks and vias::

   [INFO PDN-0001] Inserting grid: m8_band
   [WARNING PDN-0183] Replacing existing core voltage domain.

4 Results
=========

The drop, the stacks and the vias of both grids are given below. The
worst points of both lie at the register files, where the band has no
M8. In the second feed case the sources are three points 50 um apart on
each M9 strap (y = 25, 75 and 125 um) instead of the whole strap. There
the M8 straps lower the worst drop in the band by a fifth, since they
carry current between M9 straps. The register files reach 2.66% and
3.76% in that case with either grid, over the limit of 2%.

=======================================  ==================  ==================
Item                                     ``route-4`` grid    M8 band
=======================================  ==================  ==================
Worst drop, VDD                          0.77% (5.40 mV)     0.77% (5.40 mV)
Worst drop, VSS                          1.07% (7.52 mV)     1.07% (7.52 mV)
Worst drop in the band, VDD / VSS        0.81 / 0.69 mV      0.80 / 0.67 mV
Fed every 50 um, worst VDD / VSS         2.66% / 3.76%       2.66% / 3.76%
Fed every 50 um, band VDD / VSS          2.21 / 2.25 mV      1.76 / 1.79 mV
Rail stacks M2 to M9, VDD / VSS          9,864 / 9,938       9,864 / 9,938
SRAM stacks M4 to M9, VDD / VSS          3,546 / 3,538       3,546 / 3,538
M8 to M9 vias, VDD / VSS                 0                   5,785 / 5,808
V8 cuts                                  54,112              77,298
pdngen messages                          PDN-0183            PDN-0183
=======================================  ==================  ==================

A global route of the clock tree database of ``route-4`` with each grid
(layer adjustment 0.25, M2 to M7) gave the same figures, since M8 is not
a routing layer::

   grid          M3 resource   M5 resource   usage    overflow
   route-4       665348        584350        13.07%   0
   M8 band       665348        584350        13.07%   0

5 DRC
=====

The grid shapes of seven windows of 20 um were streamed without cells or
signal wires, which reach no higher than M7, and run through the deck of
the sign-off. The windows lie over core rows (x = 100 um, y = 15 um),
the west and east ends of the band, a map SRAM's corner, the channel
east of ``map3``, the register files and the top edge. The markers by
rule are given below. Every class is one that stock blocks break too.

===============  ==================  ==================
Rule             ``route-4`` grid    M8 band
===============  ==================  ==================
M8.W.2           7,326               2,824
M8.S.8           0                   190
V7.M8.AUX.2      7,377               7,377
V8.M8.EN.1       79                  59
V2.M3.AUX.2      6,658               6,658
V5.M6.AUX.2      3,619               3,619
V4.M5.AUX.2      130                 130
V6.M7.AUX.2      130                 130
Total            25,319              20,987
===============  ==================  ==================

No VDD shape overlaps a VSS shape on V7, M8, V8 or M9 over the whole die,
and none comes within 0.04 um. In the band every M8.W.2 marker is gone.
The landings over the SRAMs and in the channels keep them. V7.M8.AUX.2
flags the cuts under a strap as it flags them under a landing, so that
count does not move. M8.S.8 counts the 0.15 um gaps between straps.

6 Open items
============

The floorplan check allows power straps on M9 only and fails on the new
grid, which must be admitted there before it lands::

   FAIL power straps                 straps on M8 M9, 177 elsewhere strap on M8
   CHECK_FLOORPLAN FAIL

The flow was not run with the new grid. Detailed routing, the sign-off
DRC on its own windows and LVS are open. Each M8 to M9 via of the new grid
sits on the V8 cuts of a stack, so the database holds both vias at the
same place. The streamed shapes are identical and merge. The landings
over the SRAMs and in the channels between macros are unchanged, so M8
holds no straps there.
