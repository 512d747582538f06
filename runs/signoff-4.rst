.. ===========================================================================
.. signoff-4.rst
.. Sign-off of route-4
.. ===========================================================================

================================
signoff-4: Every Check Passes
================================

1 Run
=====

``signoff run signoff/wuc.toml`` ran whole on the database and GDS of
``route-4``, inside ``make signoff``. Every check passed, and the one item
left open was the record, since no run was in ``runs/signoff.csv`` yet::

   PASS  ir           2 of 2 items passed, 642 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN wuc (not signed off): 28 passed; open: record; not
   applicable: frozen, antenna, rebuilt, levels, faults

The same configuration was then run again with ``--record`` and an empty
pending list (``signoff-5``).

The own scripts, the scan shift simulation, the four-state check and the
hand-off views ran in the same ``make signoff`` on this database.

2 Figures
=========

The main figures of the run are given below, with those of ``signoff-3``
for comparison.

=================================  ==================  ==================
Figure                             signoff-3           signoff-4
=================================  ==================  ==================
Setup slack, func, SS / TT / FF    +20.9 / +193.1 /    +23.9 / +187.2 /
                                   +257.4 ps           +248.5 ps
Setup slack, shift, SS             +5,264 ps           +5,253 ps
Hold slack, func and shift, FF     +3.9 ps             +4.3 ps
Hold slack, func, SS / TT          +30.1 / +14.6 ps    +29.7 / +15.8 ps
Clock latency, skew (clk, SS)      269 ps, 37.7 ps     269 ps, 38.5 ps
Clock slew                         51.6 ps             51.3 ps
Port skew                          29.9 ps             30.3 ps
Power (workload, TT)               50.6 mW             50.6 mW
IR drop, VDD / VSS                 2.90% / 2.74%       0.77% / 1.07%
Placed cells                       45,712              45,710
Utilization                        54.4%               54.4%
Wire length                        253,294 um          254,100 um
DRC beyond a stock block           none                none
Stock-class DRC markers            27,556              50,569
=================================  ==================  ==================

The drop equals the figure of the trial ``ir-1`` on the placed database.

3 Worst paths
=============

The worst setup path in func mode at SS is again the dither's slot
register into stage 9::

   Startpoint: u_dither.slot_q[0]$_SDFFE_PP1P_
   Endpoint: u_dither.s9_offset_r_q[7]$_DFF_P_
     0.0239   slack (MET)

The worst hold path at FF, in func and shift mode, is the write data of
``map2`` from the crossing's data register::

   Startpoint: u_cdc.data_q[59]$_DFFE_PP_
   Endpoint: u_map_store.map2.ram (rising edge-triggered flip-flop clocked by clk)
     0.0043   slack (MET)

In shift mode setup has 5.25 ns to spare, from ``scan_en`` into an APB
request register.

4 Notes
=======

The stock-class DRC markers nearly doubled with the stacks. The growth is
in four rules on the stacks' landing pads, which stock blocks break too
and which sign-off does not judge: M8.W.2 (12,929), V7.M8.AUX.2 (12,898),
V2.M3.AUX.2 (12,754) and V5.M6.AUX.2 (7,093). The deck ran on 62 of the
die's 308 windows, as sign-off draws them.

The SRAM views are typical only, so every path into or out of an SRAM is
an estimate, as sign-off notes.
