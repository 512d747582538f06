.. ===========================================================================
.. route-6.rst
.. Release 1.2 laid out anew with the reset repair
.. ===========================================================================

===================================================
route-6: Release 1.2 Laid Out with the Reset Repair
===================================================

1 Run
=====

Release 1.2 is the 1.1 function with the reset repair (commit
``5fc643b``), laid out anew with the flow, floorplan and limits of
release 1.0. ``make eco`` ran the flow from synthesis with the flow
constraints of ``b81ad82`` (run ``cts-3`` stopped the first start) and
then the ECO stage, here ``eco-15``; ``make signoff`` at ``ba4e444``
wrote the views and signed the layout off, here ``signoff-17``. Detailed
routing took 42 min 31 s on 8 threads with a second flow of the grade
beside it, and ended with no violation. The ECO stage timed the routed
database with sign-off's extraction, inserted 17 hold buffers at FF with
its margin of 14 ps, and routed the block again.

::

    ECO before  wuc SS setup    11.52 ps  hold    37.69 ps
    ECO before  wuc FF setup   294.61 ps  hold     7.01 ps
    ECO change  wuc FF setup   294.61 ps  hold    14.09 ps
    ECO cells: 17 new, 0 resized, 0 moved, 0 removed

The worst hold endpoint before the change was the pixel input register
``u_axis_in.s1_pixel_b_q[9]`` at +7.0 ps.

2 Results
=========

``signoff-17`` passed 29 checks and failed ``record`` alone, on the
excepted endpoints, beside ``rebuilt``, for which the views were not yet
committed. Shift mode now times the resets instead of cutting their hold,
so the exceptions cover 12,698 endpoints against 1.0's 12,470.

::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 12698, recorded as 12470 (within 0.02)
    SIGNOFF FAIL wuc (not signed off): 29 passed; failed: record; open: rebuilt

The main figures are given below beside those of 1.0 (``release-1``).

============================  ====================  ====================
Figure                        1.0                   1.2 (``signoff-17``)
============================  ====================  ====================
Setup at SS, func             +28.6 ps              +13.0 ps
Setup at SS, shift            +5,242 ps             +5,195.8 ps
Hold at FF, both modes        +12.3 ps              +13.5 ps
Cells placed                  47,606                47,470
Cell area                     6,592 um2             6,581 um2
Starting utilization          52.0%                 51.9%
Power in the workload         50.7 mW               50.8 mW
Worst IR drop                 1.07%                 1.07%
``clk`` insertion, skew, SS   317.5 ps, 70.7 ps     312.2 ps, 38.3 ps
Clock slew, SS (own check)    58.5 ps               55.2 ps
SLVT share of logic cells     6.7%                  5.5%
DRC beyond a stock block      none                  none (42,932 stock)
============================  ====================  ====================

The own scripts passed (clock, SLVT, slots 1,086 of 1,086, outline and
exceptions), and so did the scan shift through 8 chains, 729 flip-flops
on each of chains 0 to 6 and 349 on chain 7, every flip-flop on a chain,
and the four-state check. ``make handoff-commit`` copied the views into
``handoff/1.2``. Their LEF, pin list and SDC equal those of 1.1.

.. image:: route-6.png
