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
SS corner (0.63 V, 100 C). Its figures come from run ``eco-6``, one
``make signoff`` of commit ``4171acb``, and from the sign-off run
``signoff-9`` on the same database. That ``make signoff`` started
at the ECO stage on the flow stages of ``route-5``, which were built from
an empty build folder at ``2cb0eb2`` with the same inputs. The release
run, a ``make signoff`` of the release commit from a clean clone, and
the tag ``v1.0`` follow it, and their figures must equal these within
sign-off's 2%.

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
Setup at SS, func and shift        +28.6 ps and +5,242 ps                        signoff-9
Hold at FF, both modes             +12.3 ps                                      signoff-9
Hold at SS                         +37.5 ps                                      signoff-9
Cells, placed and synthesized      47,606 and 44,259                             signoff-9
Die                                216.108 um x 136.080 um, 29,408 um2           signoff-9
Utilization, start and routed      52.0% and 55.0%                               eco-6
Insertion and skew at SS           ``clk`` 317.5 ps, 70.7 ps; ``pclk`` 102.7     eco-6
                                   ps, 40.1 ps
IR drop                            0.77% ``VDD``, 1.07% ``VSS``                  signoff-9
Power in the workload              50.7 mW, of which the SRAMs 38.6 mW           signoff-9
DRC, LVS                           no class beyond a stock block, LVS passes     signoff-9
Coverage, mutants                  99.6% and 99.0%, 29 of 30 and 20 of 20        signoff-9
Sign-off                           SIGNOFF PASS, also with ``--release``         signoff-10
=================================  ============================================  ==========

3 Closed and open
=================

Every target of the requirements is met and signed off on the delivered
database, with the pending list empty. The sign-off command with the
release bars, ``signoff run signoff/wuc.toml --release``, gave SIGNOFF
PASS on it with 31 checks passing and the record compared
(``signoff-10``). The hand-off views in ``handoff/``
are those of that database, and every sign-off run compares them with
the views of its own layout.

Open at this point are the following.

- The release run from a clean clone and the tag ``v1.0``.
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
- No scan DEF or chain order file is delivered. The chains are traced in
  the netlist.
- The block holds about 45,700 standard cells, under the plan's estimate
  of 49,000, because a fourth lane adds no throughput (specification,
  section 8.5).

5 Rebuild
=========

Every result is rebuilt from a clean clone with ``make signoff``, which
runs the flow, the ECO stage and the hand-off, then the sign-off command
and the project's own checks. It needs the tools listed in the README.
The flow is pinned at 8 threads, so that a rebuild repeats the layout
exactly. The flow to GDS took 77 minutes on this
machine (15 cores, 47 GB), detailed routing 49 of them at up to 19 GB,
the ECO stage 57 minutes with its own routing, the hand-off 10 minutes,
the sign-off run 17 to 22 minutes and the own scripts about 15 minutes,
about three hours in all.
