.. ===========================================================================
.. route-g3.rst
.. The 1.1 GHz grade laid out again with the reset repair
.. ===========================================================================

===================================================
route-g3: The Grade Laid Out with the Reset Repair
===================================================

1 Run
=====

The grade's flow ran from synthesis on the repaired RTL (``5fc643b``,
with the grade's patch carried onto it) and the constraints of
``4db06f5``, with the settings of ``route-g2``, and then its ECO stage,
here ``eco-g3``. ``make signoff-1100mhz`` at ``ba4e444`` wrote its views
and signed it off, here ``signoff-g2``. Detailed routing took 48 min 56 s
on 8 threads beside the flow of release 1.2 and ended with no violation.
The ECO stage timed the routed database with sign-off's extraction,
repaired setup with its margin of 6 ps and then hold at FF with its
margin of 14 ps, and routed the block again.

::

    ECO before  wuc SS setup     5.65 ps  hold    31.43 ps
    ECO before  wuc FF setup   224.70 ps  hold     8.06 ps
    ECO change  wuc SS setup     8.97 ps  hold    37.17 ps
    ECO change  wuc FF setup   212.00 ps  hold    14.01 ps
    ECO cells: 41 new, 1 resized, 0 moved, 0 removed

The setup repair swapped one cell's threshold voltage. Hold repair added
34 buffers, the worst endpoint before it being the map SRAM's write data
``u_map_store.map1.ram/wd_in[35]`` at +8.1 ps.

2 Results
=========

``signoff-g2`` passed 29 checks, with ``rebuilt`` and ``record`` open on
the pending list for want of the committed views and a recorded row. The
main figures are given below beside those of ``route-g2``.

============================  ====================  ====================
Figure                        ``route-g2``          ``route-g3``
============================  ====================  ====================
Setup at SS, func             -1.7 ps, no ECO       +9.6 ps
Hold at FF, both modes        +8.8 ps, no ECO       +12.4 ps
Cells placed                  47,991                48,276
Cell area                     6,663 um2             6,687 um2
Power in the workload         56.0 mW               56.2 mW
IR drop, sign-off's feed      0.81%                 0.81%
``clk`` insertion, skew, SS   276.4 ps, 26.2 ps     278.1 ps, 29.2 ps
Clock slew, SS (own check)    42.6 ps               45.6 ps
SLVT share of logic cells     10.1%                 6.8%
DRC beyond a stock block      none                  none (43,434 stock)
============================  ====================  ====================

The own scripts passed (clock at SS, FF and TT, SLVT, slots 1,086 of
1,086, outline 52.1% and exceptions). So did the feed check, with 0.79%
on ``VDD`` and 1.10% on ``VSS`` at 0.63 V against the share of 1.2%, the
scan shift through 8 chains (743 or 744 flip-flops on each of chains 0
to 6 and 356 on chain 7, spares included, every flip-flop on a chain)
and the four-state check.

.. image:: route-g3.png
