.. ===========================================================================
.. release_notes.rst
.. Release notes of the wuc hard macro
.. ===========================================================================

==========================
Sumbawa-WUC Release Notes
==========================

1 Release 1.2
=============

Release 1.2 is the function of release 1.1 with the reset rules of the
interface description, sections 4.1, 5.2 and 7, and of the
specification, sections 3.2 and 8.2, laid out anew at 1.0 GHz from the
RTL with the flow, floorplan, pins and limits of release 1.0. The ID
register still reads 0x5755_4302. Its views are under ``handoff/1.2``.
``make signoff`` builds it from an empty build folder to GDS, writes and
reads back its views and signs it off on ``signoff/wuc.toml``.

The changes that software and the top can see are given below.

======================================  ==================================================
Change                                  Effect
======================================  ==================================================
Third reset register in each domain     the synchronized reset is asserted at the third
                                        edge after a reset port falls and the registers
                                        clear at the fourth, one edge later than in 1.1,
                                        and the logic runs from the fourth edge after the
                                        port rises
Ports stopped one edge earlier          ``s_axis_tready`` and the APB response are low,
                                        and no APB access starts, in every cycle in
                                        which the synchronized reset is asserted
Commit held through ``presetn``         a MAP_COMMIT or WEIGHT_COMMIT that the master
                                        keeps through an APB reset ends with
                                        ``apb_pslverr`` and is not performed; software
                                        writes its registers again and repeats it
Request rule of the core                after its own reset the core takes a request only
                                        once it has seen the request low, so a request
                                        from before the reset or from power-up is never
                                        performed
BLEND_CYCLES acknowledge word           no reset, so a core reset never changes the word
                                        that a waiting read returns
``rst_n`` and ``presetn`` in shift      timed like ``scan_en``, 4 ns on both clocks with
                                        hold checked; a capture pulses one clock domain
                                        (integration notes, section 8)
======================================  ==================================================

The RTL change adds three flip-flops, the two reset registers and the
request rule's flag. The testbench holds the new rules, and each of its
new checks was seen to fail on the RTL of release 1.1 (verification,
section 2.1).

2 Release 1.2 Results
=====================

The figures of 1.2 come from ``signoff-17``, the ``make signoff`` at
``ba4e444`` on the layout of ``route-6`` with its ECO stage ``eco-15``.
They are given below beside those of 1.1 from its sign-off runs
(section 10). A dash marks a figure that is not recorded for 1.1.

=================================  ======================  ======================  ==========
Figure                             1.1                     1.2                     1.2 run
=================================  ======================  ======================  ==========
Setup at SS, func and shift        +28.5 ps, +5,242 ps     +13.0 ps, +5,195.8 ps   signoff-17
Hold at FF, both modes             +12.3 ps                +13.5 ps                signoff-17
Hold at SS                         \-                      +38.2 ps                signoff-17
Cells, placed and synthesized      47,606 and 44,259,      47,470 and 43,950       signoff-17
                                   those of 1.0
Cell area                          6,592 um2               6,581 um2               signoff-17
Utilization, start and routed      52.0% and 55.0%,        51.9% and 54.9%         signoff-17
                                   those of 1.0
ECO stage                          \-                      17 hold buffers         eco-15
Power in the workload              50.7 mW                 50.8 mW                 signoff-17
Worst IR drop                      1.07%                   1.07%                   signoff-17
``clk`` insertion and skew, SS     317.5 ps, 70.6 ps       312.2 ps, 38.3 ps       signoff-17
``pclk`` insertion and skew, SS    \-                      107.2 ps, 43.4 ps       signoff-17
Clock slew at SS                   \-                      55.2 ps                 signoff-17
SLVT share of logic cells          6.7%, that of 1.0       5.5%                    signoff-17
Scan chains                        those of 1.0, five      729 flip-flops on each  signoff-17
                                   flip-flops on none      of chains 0 to 6, 349
                                                           on chain 7
Spare cells used                   28 of 460               none of 460             signoff-17
Equivalence with the RTL           passes, patched RTL     passes                  signoff-17
Coverage, mutants                  99.6%, 99.0%, 29 of     99.6%, 98.4%, 28 of     signoff-17
                                   30, 20 of 20            30, 20 of 20
Endpoints under exceptions         12,478                  12,698                  signoff-17
DRC beyond a stock block           \-                      none (42,932 stock      signoff-17
                                                           markers)
=================================  ======================  ======================  ==========

``signoff-17`` passed 29 checks, and with them the own scripts, the scan
shift simulation and the four-state check. It failed only ``record``,
because shift mode now times the resets and the excepted endpoints rose
from the 12,470 recorded for 1.0 to 12,698, and it left ``rebuilt`` open
until the views were committed. With the views under ``handoff/1.2``, the
sign-off command recorded the figures of 1.2 and gave SIGNOFF PASS
(``signoff-18``). The release run with ``--release`` (``signoff-19``)
gave SIGNOFF PASS at ``cacb51c``, the release commit of 1.2. The
release run ``release-4``, ``make signoff`` in a clean clone of
``e5ab745`` with an empty build folder and an empty ``HOME``, built the
same layout again and gave SIGNOFF PASS with every view equal to
``handoff/1.2`` and every recorded figure unchanged.

3 Release 1.2 Known Limits
==========================

- The ID register still reads 0x5755_4302, as in 1.1, so software cannot
  tell 1.2 from 1.1 by the ID.
- The SRAM views are typical only and have no layout. Timing through
  them, their power and the drop at them are estimates, and DRC and LVS
  take them as black boxes.
- Sign-off counts 28 of 30 mutants. The survivor that loads
  ``u_cdc.armed_q`` with 1 in the core reset needs a power-up state that
  the bench's ports cannot make, so it passes the bench. The project's
  four-state check catches it (verification, section 6.3).
- With ``+seed=3`` or ``+seed=5`` the bench's ``reset_core`` run fails,
  because Verilator drops one ``pclk`` edge and the master sets its
  commit up a cycle late. The runs of ``design.json`` use the default
  seed and do not meet it (verification, section 7).
- The drop under the top's feed was not measured on the 1.2 layout
  (integration notes, section 13.4).
- The limits of 1.0 on the views (section 16) hold for 1.2 as well.

4 Release 2.0
=============

Release 2.0 is the 1.1 GHz grade of ``wuc``. It is the function of
release 1.2 (ID 0x5755_4302, STATUS bit 5 LIMITED and the new reset
rules) closed at a core period of 909 ps at SS, in the die, core, pins
and M9 supply pins of 1.0, so that the top can take it in the same place
(specification, section 14, and integration notes, section 14).
Like release 1.2, it is a new synthesis and layout rather than a change
on the 1.0 layout, and every one of its flip-flops is a scan flip-flop in
a chain. Its layout is that of run ``route-g3`` with its ECO stage
``eco-g3``, and its views are under ``handoff/2.0``. The grade is signed
off (``signoff-g2``, ``signoff-g3``).

The grade's RTL change is a patch that make applies to a copy of the
block's RTL, which is that of release 1.2. Its constraints, sign-off
configuration and build variant are its own, and each change that it
makes to a shared script sits behind a switch whose unset value gives
the behaviour of 1.0. ``make signoff-1100mhz`` builds the grade to GDS,
writes and reads back its views, and signs it off on its own
configuration with the project's scripts and its feed check.

5 Release 2.0 Change
====================

The parts of the block that the grade changes are given below.

======================  ==================================================
Part                    Change from release 1.2
======================  ==================================================
Function                none, the 1.2 function at 1.1 GHz
Constraints             a folder of their own, with ``clk`` at 909 ps and
                        the port budgets of 1.0 kept absolute, the core
                        chains' scan ports at 400 ps in func mode
                        included
Sign-off configuration  its own, with the limits of 1.0 at 909 ps
RTL                     a patch of the input stage and the dither, which
                        compute the position flags and the error select a
                        cycle ahead (60 flip-flops, about 25 um2)
Clock tree              its own, with the taps split at the spine, four
                        taps in all, an ICGx8 lane gate, single registers moved
                        onto leaves and the pads below the tap buffers
Power grid              four V5 cuts in place of one in the register-file
                        stacks, with the M9 straps and the LEF unchanged
Spare cells             scan flip-flops on the chains in place of plain
                        ones, 43 on ``clk`` and 7 on ``pclk``
IR drop                 a feed check of its own on the grade's database,
                        which fails above the block's share of 1.2% a rail
======================  ==================================================

6 Release 2.0 Results
=====================

The figures of the grade come from ``signoff-g2``, the ``make
signoff-1100mhz`` at ``ba4e444`` on the layout of ``route-g3`` with its
ECO stage ``eco-g3``. They are given below beside those of 1.2
(section 2).

=================================  ======================  ======================  ==========
Figure                             1.2                     2.0                     2.0 run
=================================  ======================  ======================  ==========
Core period at SS                  1,000 ps                909 ps                  signoff-g2
Setup at SS, func                  +13.0 ps                +9.6 ps                 signoff-g2
Hold at FF, both modes             +13.5 ps                +12.4 ps                signoff-g2
Hold at SS                         +38.2 ps                +34.3 ps                signoff-g2
Cells, placed and synthesized      47,470 and 43,950       48,276 and 44,467       signoff-g2
Cell area                          6,581 um2               6,687 um2               signoff-g2
Utilization, start and routed      51.9% and 54.9%         52.1% and 55.3%         signoff-g2
ECO stage                          17 new cells            41 new cells, 1         eco-g3
                                                           resized
Power in the workload              50.8 mW                 56.2 mW                 signoff-g2
IR drop, every strap fed whole     1.07%                   0.81%                   signoff-g2
IR drop, the top's feed            not measured            0.79% ``VDD``, 1.10%    signoff-g2
                                                           ``VSS``, share 1.2%
``clk`` insertion and skew, SS     312.2 ps, 38.3 ps       278.1 ps, 29.2 ps       signoff-g2
``pclk`` insertion and skew, SS    107.2 ps, 43.4 ps       105.8 ps, 11.7 ps       signoff-g2
Clock slew at SS                   55.2 ps                 45.6 ps                 signoff-g2
SLVT share of logic cells          5.5%                    6.8%                    signoff-g2
Scan chains                        729 flip-flops on each  743 or 744 on each of   signoff-g2
                                   of chains 0 to 6, 349   chains 0 to 6, 356 on
                                   on chain 7              chain 7, spares
                                                           included
Coverage, mutants                  99.6%, 98.4%, 28 of     100%, 98.7%, 28 of 30,  signoff-g2
                                   30, 20 of 20            20 of 20
DRC beyond a stock block           none (42,932 stock      none (43,434 stock      signoff-g2
                                   markers)                markers)
=================================  ======================  ======================  ==========

``signoff-g2`` passed 29 checks, and with them the own scripts, the feed
check, the scan shift simulation and the four-state check. It left
``rebuilt`` and ``record`` open until the views were committed and the
figures recorded. With the views under ``handoff/2.0``, the sign-off
command recorded the grade's figures and gave SIGNOFF PASS
(``signoff-g3``). The release run
with ``--release`` (``signoff-g4``) gave SIGNOFF PASS at ``0570c1d``, the
release commit of 2.0. The release run ``release-5``, ``make
signoff-1100mhz`` in a clean clone of ``09437d3`` with an empty build
folder and an empty ``HOME``, built the same layout again and gave SIGNOFF
PASS with every view equal to ``handoff/2.0`` and every recorded figure
unchanged.

7 Release 2.0 Open
==================

Nothing of the grade stands open. Releases 1.0 and 1.1 are built at
their own commits, ``16e09ea`` and ``25617e5`` (record ``release-3``), so
the grade's changes to shared scripts do not reach them (design review,
finding G4). The limits of release 1.2 (section 3) hold for the grade as
well.

8 Release 1.1
=============

Release 1.1 adds STATUS bit 5, LIMITED, which the core sets in each cycle
in which the headroom limiter scales a valid pixel, and reads the ID as
0x5755_4302 (interface description, section 9). It is a metal-only
change on the released layout of 1.0, made with the spare cells that 1.0
placed for it: no cell was added, removed, moved or resized, and the
outline, pins, pin order, ports and the LEF view are those of 1.0.
Release 1.0 is commit ``bec3d7d`` with the views under ``handoff/``.
Release 1.1 is commit ``867e0e1`` with the views under ``handoff/1.1``.
Its layout is that of run ``eco-14``, built by the ECO stage of commit
``4c4f2e1``; ``signoff-15`` signed it off at commit ``d4cad86`` and
recorded its figures, and ``signoff-16`` passed the release bars.

The RTL, bench, model and vector changes are patches in ``eco/``, which
make applied to a copy, so that ``make signoff`` still built 1.0 from the
unchanged sources. At commit ``25617e5``, ``make signoff-1-1`` builds 1.1
on the 1.0 database and signs it off on its own configuration,
``signoff/wuc_1_1.toml``, and ``make release-1-1`` does both in turn.
From release 1.2 on, the block's sources carry these changes in place,
and the build no longer holds the 1.1 route.

9 Release 1.1 Change
====================

The change uses 28 spare cells of six clusters: 8 inverters, 4 NAND, 6
NOR, 2 AOI, 3 OAI and 5 flip-flops (release 1.1 change plan, section 3).
The five flip-flops hold the sticky flag and its clear on ``clk``, the two
synchronizer stages and the clear bit of the status write on ``pclk``;
each has its clock pin on the nearest leaf of its clock. The 55 nets that
the change touched, 28 of them new, were routed alone on M2 to M5 with
every other net held, and the rest of the layout is that of 1.0. Ten held
nets that the router's checker found too close to new wires were freed
for the last round as ordinary routed nets; the router left their wires
as they were.

=========================  ===================================================
Mask                       Change
=========================  ===================================================
Base layers                none: the same cells in the same places, fill too
V1 to V4, M2 to M5         the wires and vias of the 55 touched nets
M6 to M9, V5 to V9         none
=========================  ===================================================

10 Release 1.1 Results
======================

The main figures of 1.1 are given below beside those of 1.0.

=================================  ====================  ====================  ==========
Figure                             1.0                   1.1                   1.1 run
=================================  ====================  ====================  ==========
Setup at SS, func and shift        +28.6 ps, +5,242 ps   +28.5 ps, +5,242 ps   signoff-15
Hold at FF, both modes             +12.3 ps              +12.3 ps              signoff-15
Cells added, removed, moved,       \-                    0, 0, 0, 0            signoff-15
resized
Nets with new wires                \-                    55                    signoff-15
Power in the workload              50.657 mW             50.662 mW             signoff-15
Worst IR drop                      1.07%                 1.07%                 signoff-15
``clk`` skew and insertion, SS     70.7 ps, 317.5 ps     70.6 ps, 317.5 ps     eco-14
Worst slew                         267.0 ps              267.0 ps              signoff-15
Equivalence with the RTL           passes                passes, patched RTL   signoff-15
Routing check                      passes                passes                signoff-15
Coverage, mutants                  99.6%, 99.0%, 29 of   99.6%, 99.0%, 29 of   signoff-15
                                   30, 20 of 20          30, 20 of 20
Sign-off                           SIGNOFF PASS          SIGNOFF PASS, also    signoff-15,
                                                         with ``--release``    signoff-16
=================================  ====================  ====================  ==========

11 Release 1.1 Closed and Open
==============================

Closed for 1.1 are the specification and interface description of the
change, its review (design review, section 3), the patched RTL, bench,
model and vectors with their coverage and mutants, the change on the
spares with equivalence proved against the patched RTL, ``frozen`` with
the base layers, placement, pins, pin order, outline and ports kept and
M6 to M9 and V5 to V9 unchanged, timing in both modes at every corner,
crossings with the new synchronizer's entry, the power grid, drop, the
routing check, LVS and the deck's DRC on its drawn windows, the 1.1 views
under ``handoff/1.1``, the record of its figures, the own scripts, the
scan shift simulation with the chains of 1.0 and the four-state check
on the final 1.1 database. Release 1.0 still builds unchanged from an
empty build folder (``release-2``). The release run ``release-3``
built 1.0 and then 1.1 from an empty build folder in a clean clone, and
gave SIGNOFF PASS for both with every view and recorded figure
unchanged; its two parts ran as two make targets, the second after a fix
to the 1.1 synthesis rule at ``25617e5``.

The routing of the change took five recorded attempts on the same spares
and nets (``eco-9`` to ``eco-13``) before ``eco-14``. The fallback of a full signal
reroute with every cell kept was not needed, and every mask above M5 and
V4 is that of 1.0.

12 Release 1.1 Known Limits
===========================

- The five new flip-flops have no scan input, so full scan no longer
  holds for them. About 86 stuck-at faults on their pins and on the gates
  that only they drive or read cannot be tested by scan (integration
  notes, section 12.3).
- A touched net is routed whole, so 22 released nets, five clock leaves
  among them, carry new wires.
- Four clock leaves hold 17 flip-flops, one over the cluster size that the
  tree was built to.
- The two stages of the new synchronizer stand 60 um apart.
- The limits of 1.0 (section 16) hold for 1.1 as well.

13 Release 1.0
==============

Release 1.0 delivers the block ``wuc``, the waveguide uniformity
compensator of one eye, as a hard macro on ASAP7 closed at 1.0 GHz at the
SS corner (0.63 V, 100 C). Its figures come from the release run
``release-1``, one ``make signoff`` of commit ``5e962dc`` in a clean clone
with an empty build folder and an empty ``HOME``. That run built the
layout of ``eco-6`` again bit for bit and gave every figure of the
record unchanged. It also found two faults of the build, which were
fixed: the hand-off views carried the checkout's folder in 772 net names,
and the four-state check needed ``FLOW_HOME`` from the environment. In
the same clone at commit ``1d5e583``, which holds both fixes and the
views built again, ``make signoff`` gave SIGNOFF PASS (``signoff-11``),
and so did the sign-off command with the release bars (``signoff-12``).
Release 1.0 is commit ``bec3d7d``, which records these runs; from
``1d5e583`` on it changes only the documentation and the run records.

The release holds the following.

==========================  ===============================================
Item                        Where
==========================  ===============================================
RTL, ``LANES = 3``          ``rtl/``
Specification, interface    ``doc/``
description, integration
notes, review table
Hand-off views              ``handoff/``, with their manifest
Constraints                 ``constraints/``
Flow and ECO stage          ``flow/``, ``mk/``
Sign-off configuration      ``signoff/``
Run table, records and      ``runs/``
sign-off record
==========================  ===============================================

14 Release 1.0 Results
======================

The main figures of the release are given below.

=================================  ============================================  ==========
Figure                             Value                                         Run
=================================  ============================================  ==========
Setup at SS, func and shift        +28.6 ps and +5,242 ps                        signoff-11
Hold at FF, both modes             +12.3 ps                                      signoff-11
Hold at SS                         +37.5 ps                                      signoff-11
Cells, placed and synthesized      47,606 and 44,259                             signoff-11
Die                                216.108 um x 136.080 um, 29,408 um2           signoff-11
Utilization, start and routed      52.0% and 55.0%                               release-1
Insertion and skew at SS           ``clk`` 317.5 ps, 70.7 ps; ``pclk`` 102.7     release-1
                                   ps, 40.1 ps
IR drop                            0.77% ``VDD``, 1.07% ``VSS``                  signoff-11
Power in the workload              50.7 mW, of which the SRAMs 38.6 mW           signoff-11
DRC, LVS                           no class beyond a stock block, LVS passes     signoff-11
Coverage, mutants                  99.6% and 99.0%, 29 of 30 and 20 of 20        signoff-11
Sign-off                           SIGNOFF PASS, also with ``--release``         signoff-11, -12
=================================  ============================================  ==========

15 Release 1.0 Closed and Open
==============================

Every target of the requirements is met and signed off on the delivered
database, with the pending list empty. ``make signoff`` in the release
clone gave SIGNOFF PASS (``signoff-11``), and the sign-off command with
the release bars, ``signoff run signoff/wuc.toml --release``, gave SIGNOFF
PASS with the record compared (``signoff-12``). The hand-off views in
``handoff/`` are those of ``release-1``. They name no folder of the
checkout, so the same views come out of any clone, and every sign-off
run compares them with the views of its own layout. The figures of
``release-1`` equal those of ``eco-6``, which the README and
``runs/signoff.csv`` held before it, in every digit that the record
keeps.

Open at this point is the following.

- The ECO stage routes every signal net again around the kept clock
  wires. Routing only the touched nets, as a metal-only change after
  release needs, stopped on DRT-1231 and did not converge (``eco-2``,
  ``eco-3``). Release 1.1 routes its touched nets alone with every other
  net held (section 9).

16 Release 1.0 Known Limits
===========================

- The SRAM views are typical only and have no layout. Timing through
  them, their power and the drop at them are estimates, and DRC and LVS
  take them as black boxes.
- The hand-off Liberty views carry no on-chip variation derate, and their
  setup and hold arcs are single values (integration notes, section 9).
- The block's own drop with the top's feed of the integration notes
  (section 5.1) is 0.83% and 1.15%, which leaves the top 0.8% of the 2%
  budget. Sign-off feeds every M9 strap over its whole length.
- M8 carries straps over the logic band only. Over the SRAMs and the map
  channels it holds the via stacks' landings, whose stock-class DRC
  markers remain.
- The views give 772 result nets of Verilog functions under their
  source file's name without its folder, so that every clone builds the
  same views; the flow's own database and netlist keep the synthesized
  names (integration notes, section 6).
- No scan DEF or chain order file is delivered. The chains are traced in
  the netlist.
- The block holds about 45,700 standard cells, under the plan's estimate
  of 49,000, because a fourth lane adds no throughput (specification,
  section 8.5).

17 Release 1.0 Rebuild
======================

Every result is rebuilt from a clean clone with ``make signoff``, which
runs the flow, the ECO stage and the hand-off, then the sign-off command
and the project's own checks. It needs the tools listed in the README
and no setting in the environment. The flow is pinned at 8 threads, so
that a rebuild repeats the layout exactly, as ``release-1`` did. On this
machine (15 cores, 47 GB) it took 156 minutes: the flow to GDS 69,
detailed routing 46 of them, the ECO stage 61 with its own routing, the
hand-off 7, the sign-off run 14 and the own scripts, scan shift and
four-state check 5. The largest session peaked at 21 GB.
