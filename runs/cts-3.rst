.. ===========================================================================
.. cts-3.rst
.. Test-input budget after the APB stop
.. ===========================================================================

===========================================
cts-3: Test-Input Budget after the APB Stop
===========================================

1 Run
=====

The flow of the block was started on the repaired RTL of commit
``5fc643b`` with the constraints of ``4db06f5``, in which the resets join
``test_mode`` and ``scan_en`` as test inputs of the flow SDC, each with a
200 ps input delay after the mean arrival of both clocks. It was stopped
in the clock stage's setup repair, which could not close:

::

    [WARNING RSZ-0062] Unable to repair all setup violations.
        final |  3 |  652 |  43 |  30 |  30 | +0.1% | -16.158 | -5250.5 | -964.5 | 129 | u_apb.req_data_q\[15\]$_SDFFCE_PN0P_/D

The repair spent its passes on ``u_apb.map_addr_q``,
``u_apb.req_data_q`` and the SE pins of ``u_cdc.u_ack_sync``, all on
``pclk``.

2 Cause and Fix
===============

The repair gives the APB slave a stop that holds off every new access and
request, and in test mode the stop is ``presetn`` itself. The copy of
``test_mode`` and ``presetn`` that the flow SDC launches on ``clk`` then
runs through the slave's start decode and the 118-bit request staging into
``pclk`` registers, under the 1,000 ps bound of the ``clk`` to ``pclk``
crossing. Sign-off never times these paths: ``test_mode`` is held by case
analysis in both modes, and shift gives the resets 4 ns at a 10 ns
period. The flow SDC now gives every test input 100 ps, as the grade's
already did (``b81ad82``), and the flow was started again from
synthesis. Its clock stage then ended with setup at +3.1 ps for ``clk``
and +1,710.7 ps for ``pclk`` at SS (``route-6``).

The clock stage's repair ended as below, at SS.

=========================  ===============================  ========================
Test-input delay           200 ps (``cts-3``)               100 ps (``route-6``)
=========================  ===============================  ========================
Worst setup after repair   -16.2 ps at                      +3.1 ps (``clk``),
                           ``u_apb.req_data_q[15]``         +1,710.7 ps (``pclk``)
                           (``pclk``), 129 endpoints
=========================  ===============================  ========================
