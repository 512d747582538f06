.. ===========================================================================
.. signoff-3.rst
.. Sign-off of route-3
.. ===========================================================================

======================================
signoff-3: Function Clean, IR Drop Over
======================================

1 Run
=====

``signoff run signoff/wuc.toml`` ran whole on the database and GDS of
``route-3``, inside ``make signoff``. With the maps on the register clock,
equivalence, the RTL check, every gate-level case, power and the
crossings pass. The run failed on two items of its own::

   fail drop/VDD: 2.9039 % (at most 2), 20.3 mV at u_blend.rows_even.ram (53.51, 120.912)
   fail drop/VSS: 2.7424 % (at most 2), 19.2 mV at u_blend.rows_even.ram (53.51, 120.912)
   error run: runs/signoff.csv has no row for wuc: run once with --record, and commit it

The other failures named a row of the pending list of ``signoff-1`` under
which nothing failed any more.

2 Figures
=========

The main figures of the run are given below.

=================================  =====================================
Figure                             Value
=================================  =====================================
Setup slack, func, SS / TT / FF    +20.9 / +193.1 / +257.4 ps
Setup slack, shift, SS             +5,264 ps
Hold slack, func and shift, FF     +3.9 ps
Hold slack, func, SS / TT          +30.1 / +14.6 ps
Clock latency and skew (clk, SS)   269 ps, 37.7 ps
Clock slew                         51.6 ps
Port skew                          29.9 ps
Power (workload, TT)               50.6 mW, of which SRAMs 38.5 mW
IR drop                            2.90% VDD, 2.74% VSS
Placed cells                       45,712, utilization 54.4%
Wire length                        253,294 um, 436,654 vias
DRC                                no class beyond a stock block
Coverage                           99.6% of lines, 99.0% of branches
Mutants                            29 of 30, 20 of 20
=================================  =====================================

3 Worst paths
=============

The worst setup path in func mode at SS runs from the dither's slot
register, with a fanout of 20, into stage 9::

   Startpoint: u_dither.slot_q[0]$_SDFFE_PP1P_
     0.4420 ^ u_dither.slot_q[0]$_SDFFE_PP1P_/QN (SDFHx2_ASAP7_75t_R)
     1.1737 ^ u_dither.s9_offset_r_q[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     0.0209   slack (MET)

The worst hold path at FF, the same in func and shift mode, is the write
data of ``map3`` from the crossing's data register::

   Startpoint: u_cdc.data_q[73]$_DFFE_PP_
   Endpoint: u_map_store.map3.ram (rising edge-triggered flip-flop clocked by clk)
     0.0045   slack (MET)

In shift mode setup has 5.26 ns to spare, from ``scan_en`` into the APB
read data register.

4 IR drop
=========

The drop lies at the register files. The workload gives each SRAM 4.3 to
6.3 mW, the specification's 0.8 or 1.5 mW on top of the internal power
of the SRAM views, which charge every clock edge. A register file is 8.36
um wide and brings each supply out on 18 M4 pins, 0.096 um wide. With
one strap of each net every 6.48 um, one strap crossed ``rows_even``, and
each of its stacks carried 0.53 mA::

   M8,51.6230,99.7920,M9,51.6800,99.8710,5.302e-04
   M8,51.6230,98.2560,M9,51.6800,98.2710,5.302e-04

The grid was changed after the trial ``ir-1``: straps of 0.6 um every
3.24 um and four-cut stacks on the register files.
