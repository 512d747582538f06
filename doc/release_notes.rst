.. ===========================================================================
.. release_notes.rst
.. Release notes of the wuc hard macro
.. ===========================================================================

=================================
Sumbawa-WUC Release Notes, 1.0
=================================

1 Release
=========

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
The tag ``v1.0`` is on the commit that records these runs; from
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

2 Results
=========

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

3 Closed and open
=================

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
  ``eco-3``).

4 Known limits
==============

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

5 Rebuild
=========

Every result is rebuilt from a clean clone with ``make signoff``, which
runs the flow, the ECO stage and the hand-off, then the sign-off command
and the project's own checks. It needs the tools listed in the README
and no setting in the environment. The flow is pinned at 8 threads, so
that a rebuild repeats the layout exactly, as ``release-1`` did. On this
machine (15 cores, 47 GB) it took 156 minutes: the flow to GDS 69,
detailed routing 46 of them, the ECO stage 61 with its own routing, the
hand-off 7, the sign-off run 14 and the own scripts, scan shift and
four-state check 5. The largest session peaked at 21 GB.
