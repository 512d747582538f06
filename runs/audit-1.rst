.. ===========================================================================
.. audit-1.rst
.. Constraint audit and final timing on route-4
.. ===========================================================================

================================================
audit-1: Constraints and Final Timing on route-4
================================================

1 Run
=====

The constraints were audited on the signed-off database of ``route-4``
(``6_final.odb``) with the parasitics of ``signoff-5``, in OpenSTA under
openroad, with each mode's SDC read alone. Three things were checked: the
clock slew against a new clock-path limit, what each timing exception
covers, and whether the flow's final report agrees with sign-off. Sign-off
was then run on the same database with the new SDC::

   signoff run signoff/wuc.toml --only sdc,exceptions,constrained,slack,electrical

It passed all five groups in 10 minutes (verdict PARTIAL, as ``--only``
gives), with ``exceptions=9 excepted_endpoints=12470 timed_endpoints=29413``
as in ``signoff-5``.

2 Clock slew
============

The SDC had no clock-path slew limit, so the clock check did not judge
slew at all. The SDC now sets 70 ps on both clocks, derived in the
specification, section 12.1. The clock check reads the limit from the SDC
as it is applied, judges every pin of both trees in both modes at SS, FF
and TT, and fails where the SDC sets no limit. The worst pins on
``route-4`` are::

   ok   clk slew, func ss                6190 tree pins, 0 over 70 ps, worst 59.8 ps at u_matrix.s4_sum_r_q[15]$_DFF_P_/CLK
   ok   pclk slew, func ss               406 tree pins, 0 over 70 ps, worst 43.5 ps at clkbuf_leaf_21_pclk/A
   ok   clk slew, shift ff               6190 tree pins, 0 over 70 ps, worst 47.7 ps at u_matrix.s4_sum_r_q[15]$_DFF_P_/CLK
   CHECK_CLOCK PASS

The same figures came from the flow's ``6_final.spef`` and from sign-off's
``SS.spef``. A trial limit of 50 ps (``CHECK_MAX_CLOCK_SLEW_PS=50``) made
the check fail, as it must::

   FAIL clk slew, func ss                6190 tree pins, 6 over 50 ps, worst 59.8 ps at u_matrix.s4_sum_r_q[15]$_DFF_P_/CLK
   CHECK_CLOCK FAIL

OpenSTA reads the limit but leaves clock pins out of its slew report. A
session with 55 ps on ``route-4`` reported no violation, and sign-off's
electrical check, which passed, names the same data pin as before
(``_51621_/B``, 269 ps against 320 ps). The clock check is therefore the
only judge of the limit.

============================  ================  ====================
Item                          Before            After
============================  ================  ====================
SDC clock-path slew limit     none              70 ps, both clocks
Clock check, slew             not judged        judged, both modes
Worst clock slew at SS        59.8 ps           59.8 ps, 10 ps left
============================  ================  ====================

3 Timing exceptions
===================

The exception check holds back every exception while the SDC is read,
finds the worst path to each endpoint that the exception would cover, and
then applies the exceptions and times the same-clock register paths
again. The endpoint counts are in the specification, section 12.2. Lines
from its report::

   ok   exception 3, shift               set_max_delay (max) at wuc_common.tcl:114: 5231 endpoints, 5231 crossing clocks (5110 from an input port), 0 from asynchronous ports, 0 on one clock
   ok   exception 1, shift               set_max_delay (max) at wuc_common.tcl:95: 501 endpoints, 0 crossing clocks (0 from an input port), 501 from asynchronous ports, 0 on one clock
   ok   clk setup, func                  11208 register endpoints on clk paths, 0 no longer timed, 0 under a delay bound, period 1000
   ok   pclk hold, shift                 681 register endpoints on pclk paths, 0 no longer timed, 0 under a delay bound, period 10000
   ok   worst paths setup, func          11985 endpoints timed, 12 under a delay bound, 0 of them on one clock
   CHECK_EXCEPTIONS PASS

The worst same-clock path on ``clk`` in func is the setup path of
sign-off, timed against the next edge at 1000 ps, and the worst path from
``pclk`` to ``clk`` is bounded at one period instead::

   Startpoint: u_dither.slot_q[0]$_SDFFE_PP1P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_dither.s9_offset_r_q[7]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   1000.0 1000.0   clock clk (rise edge)
            23.9   slack (MET)

   Startpoint: u_apb.req_data_q[113]$_SDFFCE_PN0P_
               (rising edge-triggered flip-flop clocked by pclk)
   Endpoint: u_cdc.data_q[113]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   1000.0 1000.0   max_delay
           744.8   slack (MET)

A test SDC with one false path between two ``clk`` registers, the ends of
the worst setup path, made the check fail::

   FAIL exception 7, func                set_false_path (max min) at func.sdc: 2 endpoints, 0 crossing clocks (0 from an input port), 0 from asynchronous ports, 2 on one clock u_dither.slot_q[0]$_SDFFE_PP1P_/QN -> u_dither.s9_offset_r_q[7]$_DFF_P_/D
   CHECK_EXCEPTIONS FAIL

Each mode took about 110 s on the shared machine.

4 Final timing against sign-off
===============================

The flow's final report timed both corners in one session with the
flow's merged SDC, in which the test inputs are free, the port budgets
keep the reference registers chosen at the clock tree step, and the SPEF
was read once for both corners. The SPEF read once set the fast corner
wrong: hold at ``u_map_store.map2.ram/wd_in[59]`` read 2.3 ps there and
4.3 ps with ``read_spef -corner`` for each corner, which is sign-off's
figure. Setup at ``u_blend.weight_active_q[38]`` read 263.8 ps, 249.9 ps
and 248.5 ps in sign-off. The rest, up to 1.4 ps of setup at FF and 0.6 ps
of hold at SS, came from the merged SDC and its older port references.
Sign-off's view is the right one: each mode alone, with that corner's
parasitics and the reference registers of the final tree.

The final report now times each mode and corner in an openroad session of
its own, as sign-off does, with the mode's SDC read on the final layout.
The worst slacks in ps are given below. The old report had no modes,
func periods and no typical corner.

=====  ======  ==================  ==================  ==================
Mode   Corner  Old final report    New final report    Sign-off
                setup / hold        setup / hold        setup / hold
=====  ======  ==================  ==================  ==================
func   SS      23.9 / 29.1         23.9 / 29.7         23.9 / 29.7
func   FF      263.8 / 2.3         248.5 / 4.3         248.5 / 4.3
func   TT      \-                  187.2 / 15.8        187.2 / 15.8
shift  SS      \-                  5253.1 / 29.7       5253.1 / 29.7
shift  FF      \-                  5477.4 / 4.3        5477.4 / 4.3
shift  TT      \-                  5404.2 / 15.8       5404.2 / 15.8
=====  ======  ==================  ==================  ==================

The new report was run on the final database of ``route-4`` outside the
flow, with the flow's ``6_final.spef``. The flow itself was not run with
it.

5 Not checked
=============

A hold of -3.2 ps at the scan input of an APB request register does not
appear in the reports or logs of ``route-4``. There the scan input
``u_apb.req_data_q[101]/SI`` reads +6.9 ps at fast in the old final report
and +6.5 ps in shift at FF. The exception check times at SS only, since
what an exception covers does not depend on the corner. Sign-off counts 4
more excepted endpoints than the check, and the difference was not traced.
