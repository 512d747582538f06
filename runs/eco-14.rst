.. ===========================================================================
.. eco-14.rst
.. Release 1.1 on spares, held nets freed by the router checker's markers
.. ===========================================================================

========================================================================
eco-14: Release 1.1 on Spares, Rounds Converged on the Checker's Markers
========================================================================

1 Run
=====

``make eco11`` with the stage of ``eco-13`` changed as that record's
outcome says: a new marker frees the held nets that it names, a blockage
only answers a marker of changed nets alone in a round that frees
nothing, and a round stops at 16 router iterations. 8 threads.

The make run stopped at the start of round 3: the marker script had
written the freed lane net's name without the escapes of its brackets and
slashes, and the route did not find it. The script now keeps names as the
database spells them (a case of ``flow/test_eco11_markers.py``). Round 2's
comparison was run again with the fixed script on the same reports, which
gave the same 12 markers and 9 freed nets, and rounds 3 onward and the
stage's tail (report, GDS and the read-back of the wiring) ran by hand
from the make recipe's own commands, from the state that make had left.

2 Rounds
========

::

   round 1  touched nets only        router 4 violations, naming _02024_ -> freed, no DEF
   round 2  1 net freed              router 0 violations; checker 169 markers against 162
                                     of 1.0 over the same box, 12 new -> 9 held nets freed
   round 3  10 nets freed            router 0 violations; checker 171 markers against 176
                                     of 1.0 over the wider box, 0 new

The 12 new markers of round 2 were corner spacings on M2 and M3 between
new wires and ``_00475_``/``_20631_``, ``_05062_``, a lane net,
``_01933_``, ``_14340_``, ``_01928_``, ``net2769``, ``_19159_`` and
``_15338_``, with an end-of-line keep-out and a minimum width of
``net2770`` beside one of them. Freed, those nets stayed as they were: the
router left their wiring unchanged (0 nearby nets wired) and routed the
touched nets clear of them, since it checks corners against its own nets.
The result therefore changes the wiring of the 55 touched nets only.

3 Sign-off
==========

``signoff-15`` is ``signoff run signoff/wuc_1_1.toml --record`` on this
database and the views of ``handoff/1.1``, committed from it by ``make
handoff11-commit HANDOFF_RUN=eco-14`` at ``d4cad86``: SIGNOFF PASS, 30
passed, with antenna, levels and faults not applicable and record writing
the 16 figures of ``wuc_1_1`` to ``runs/signoff.csv``. Excerpts::

   PASS  rebuilt      9 of 9 items passed
   PASS  frozen       15 of 15 items passed   (cells added, removed, moved,
                                               resized 0; nets rerouted 55;
                                               M6 to M9 and V5 to V9: 0 changes)
   PASS  routing      5 of 5 items passed     (0 violations, 0 shorts, 0 opens)
   PASS  slack        36 of 36 items passed   (setup func SS +28.5 ps, shift SS
                                               +5,242 ps; hold FF +12.3 ps in
                                               both modes, SS +37.6 ps)
   PASS  electrical   13 of 13 items passed   (worst slew 267 ps at SS)
   PASS  crossings    12 of 12 items passed   (synchroniser/spare_39_flop_0)
   PASS  power        50.66 mW;  PASS  ir  1.07% (VSS)
   PASS  drc          deck 258 rules, 0 beyond the stock classes, 62 windows
   PASS  mutants, coverage, bench, equiv, rtl, gatesim, lvs, goals
   SIGNOFF PASS wuc_1_1: 30 passed; not applicable: antenna, levels, faults, record

The routing check passes where ``signoff-14`` counted 6 corner-spacing
pairs. The routed wire is 255,655 um against 254,766 um in 1.0 (+889 um
for the 28 new nets and the new routes of the others), and only the 55
touched nets carry new wires (``nets_rerouted`` 62 in ``eco-10``, which also moved
7 freed nets). The masks that changed are those of M2 to M5 and V1 to V4
where the touched nets run; M1 holds no signal wire (0 um), and M6 to M9
and V5 to V9 are unchanged.

4 Own Scripts
=============

On the same database: ``make own-checks11`` passed every check
(insertion, skew and clock slew at SS, FF and TT, SLVT 6.7% of logic
cells, the 1,086 slots, outline and exceptions). ``clk`` skew is 70.6 ps
and insertion 317.5 ps at SS after the hookup, against 70.7 ps and
317.5 ps on 1.0 (``release-1``); 48.8 ps at FF and 56.5 ps at TT.
``make scan-sim11`` shifted all 8 chains as in 1.0 (5,099 ``clk`` and 345
``pclk`` flip-flops, 0 mismatches) with the five new flip-flops listed as
without scan, and ``make eco11-xcheck`` passed the four-state check on
the patched RTL, with STATUS and ``apb_prdata`` known after reset.

5 Release Bars
==============

``signoff-16`` is ``signoff run signoff/wuc_1_1.toml --release`` at
``867e0e1`` on the same database and views::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS wuc_1_1: 31 passed; not applicable: antenna, levels, faults

The two runs could not be one: the command refuses ``--record`` together
with ``--release``.

6 Spares Used
=============

The stage's list of the spares that the change took, with the reach of
each (the farthest pin of another cell on any of its signal nets, from the
spare's origin, in um along x and y) and, for a flip-flop, the nearest
other sink of its clock leaf, measured the same way, copied from
``eco11_spares.txt``, which ``flow/eco11.tcl`` writes::

   spare              master                 reach_um  farthest pin                                 clock_um
   spare_14_inv_0     INVx1_ASAP7_75t_R          60.7  spare_39_nor_0/B                                    -
   spare_33_flop_0    DFFHQNx1_ASAP7_75t_L       30.7  spare_39_inv_1/A                                  1.9
   spare_33_nor_0     NOR2x1_ASAP7_75t_R         58.9  u_cdc.data_q\[3\]$_DFFE_PP_/QN                      -
   spare_39_flop_0    DFFHQNx1_ASAP7_75t_L        0.9  spare_39_nand_0/Y                                 1.4
   spare_39_inv_0     INVx1_ASAP7_75t_R          28.5  spare_40_flop_0/D                                   -
   spare_39_inv_1     INVx1_ASAP7_75t_R          30.7  spare_33_flop_0/QN                                  -
   spare_39_nand_0    NAND2x1_ASAP7_75t_R         0.9  spare_39_flop_0/D                                   -
   spare_39_nor_0     NOR2x1_ASAP7_75t_R         60.7  spare_14_inv_0/Y                                    -
   spare_39_nor_1     NOR2x1_ASAP7_75t_R          1.2  spare_39_oai_0/A2                                   -
   spare_39_oai_0     OAI21x1_ASAP7_75t_R         3.9  place2984/Y                                         -
   spare_40_flop_0    DFFHQNx1_ASAP7_75t_L       28.5  spare_39_inv_0/Y                                  1.2
   spare_40_inv_0     INVx1_ASAP7_75t_R          13.6  _50482_/Y                                           -
   spare_40_inv_1     INVx1_ASAP7_75t_R          59.7  spare_44_flop_0/D                                   -
   spare_40_nand_0    NAND2x1_ASAP7_75t_R        60.3  spare_45_aoi_0/Y                                    -
   spare_40_oai_0     OAI21x1_ASAP7_75t_R        46.3  place2771/Y                                         -
   spare_44_aoi_0     AOI21x1_ASAP7_75t_R         8.4  _56484_/B1                                          -
   spare_44_flop_0    DFFHQNx1_ASAP7_75t_L       59.7  spare_40_inv_1/Y                                  2.8
   spare_44_inv_0     INVx1_ASAP7_75t_R          15.2  _56448_/B1                                          -
   spare_44_inv_1     INVx1_ASAP7_75t_R          22.1  _49661_/Y                                           -
   spare_44_nand_0    NAND2x1_ASAP7_75t_R        14.7  _56492_/B1                                          -
   spare_44_nand_1    NAND2x1_ASAP7_75t_R         9.2  _56483_/Y                                           -
   spare_44_nor_0     NOR2x1_ASAP7_75t_R         22.9  _49640_/Y                                           -
   spare_44_nor_1     NOR2x1_ASAP7_75t_R         16.5  _56491_/Y                                           -
   spare_44_oai_0     OAI21x1_ASAP7_75t_R        19.5  _56454_/Y                                           -
   spare_45_aoi_0     AOI21x1_ASAP7_75t_R        60.3  spare_40_nand_0/B                                   -
   spare_45_flop_0    DFFHQNx1_ASAP7_75t_L        1.2  spare_45_aoi_0/Y                                  8.7
   spare_45_inv_0     INVx1_ASAP7_75t_R          34.9  _49658_/Y                                           -
   spare_45_nor_0     NOR2x1_ASAP7_75t_R         26.8  input267/Y                                          -
