.. ===========================================================================
.. design_review.rst
.. Review findings of the wuc plan and their coverage
.. ===========================================================================

=============================
Sumbawa-WUC Design Review
=============================

1 Findings
==========

The plan was reviewed before design work against the requirements alone.
Each finding was shown with a concrete failing case and recomputed
budgets. The plan was then fixed, and every fix is covered by a bench run
or a flow run. Findings R1 to R7 come from the first review of the plan
and S1 to S3 from a second one. Findings L1 to L6 come from a reading of
the signed-off layout of ``route-4``, its run records, constraints and
flow. They are listed below, and the result column gives the latest
outcome with the run that produced it.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 22 25 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R1
     - ``rst_n`` alone mid-frame while the source holds a pixel without ``tuser``; also a spurious ``tlast``, a 1921-line frame and an early ``tuser``: the input deadlocks.
     - high
     - Between frames, pixels without ``tuser`` are discarded by single-cycle ``tready`` pulses. An early ``tuser`` ends the frame and starts a window. No state waits on the source.
     - Bench runs ``reset_core`` and ``stream_errors``: a reset mid-line with the source continuing, a source that starts mid-frame, a spurious ``tlast``, a missing ``tlast`` and an early ``tuser``. A watchdog fails ``tvalid`` high with ``tready`` low for over 260 cycles.
     - Passes: ``reset_core`` and ``stream_errors`` at ``efa3f16``.
   * - R2
     - APB outputs selected by ``apb_paddr`` in the access phase miss the 2.5 ns budgets by about 0.35 ns.
     - high
     - Decode in the setup phase, and load ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` into ``pclk`` flip-flops.
     - Func timing at SS: no path from an APB input to an APB output, and APB setup slack. Bench run ``apb``: back-to-back zero-wait reads of every register.
     - Passes: no APB input-to-output path, pclk setup +1,575 ps at SS on the routed layout and every APB port budget met at sign-off (signoff-3); ``apb`` passes.
   * - R3
     - The frame-start work of 432 operations misses 216 cycles at two lanes.
     - medium
     - The strip of line 0 equals row 0 and is written from the row-0 results, so 288 operations remain. Blend reads take priority over map writes.
     - Bench runs ``workload`` and ``frames``: BLEND_CYCLES at most 216, and two frames with different weights compared bit for bit.
     - Passes: BLEND_CYCLES 104 at three lanes; ``frames`` compares 16 frames of different weights.
   * - R4
     - ``scan_en`` held constant in both modes leaves the enable network and the gated shift hops untimed.
     - medium
     - The shift mode holds only ``test_mode``. ``scan_en`` has input delays on both 100 MHz clocks, and the flow's SDC leaves both test inputs free.
     - ``signoff run --early`` in CI (constrained check), and shift-mode hold at FF in the full sign-off run.
     - Passes: the early run's constrained check (CI), and shift-mode hold +3.9 ps at FF and setup +5,264 ps at SS on the routed layout (signoff-3).
   * - R5
     - A map commit posted while the core is in reset returns OKAY without being performed.
     - medium
     - Core-bound writes are not posted. ``apb_pready`` waits for the core's acknowledge, and the core-reset flag ends the access with ``apb_pslverr`` and withdraws the request.
     - Bench runs ``reset_core`` and ``resets_both``: ``rst_n`` in each ``pclk`` cycle of a handshake.
     - Passes: ``reset_core`` and ``resets_both`` (two passes of 78 reset trials across handshakes).
   * - R6
     - A 14-bit interpolation step rounds 0.5 to 1, so column 127 reads 127 LSB for a difference of 64.
     - medium
     - A 15-bit step and a running sum, rounded only at the output.
     - Bench run ``dda``: node differences of +1, -1, +64 and -64 LSB and the largest legal ones, every column checked.
     - Passes: ``dda``.
   * - R7
     - Six lane multipliers do not fit a 20 um map channel at three lanes.
     - medium
     - The channels hold the map read registers, the selects and the hold buffers. The multipliers sit in the pixel band under the maps.
     - Placed density in each channel and global-route overflow at the channel mouths after the first placement. The keep-outs are held by the CI floorplan check.
     - Passes: placed density 20% and 21% in the two map channels, no global-route overflow (place-4), and none in the routed flow (route-3, M2 at 27.0% of its capacity).
   * - S1
     - ``presetn`` rises just before a ``pclk`` edge. The master's setup phase falls in the synchronizer's delay, the slave never decodes it, and the bus hangs.
     - high
     - The slave starts an access in any cycle in which ``apb_psel`` is high and it is idle, whatever ``apb_penable`` is.
     - Bench runs ``reset_apb`` and ``resets_both``: an access whose setup phase falls in the first cycle after the reset.
     - Passes: ``reset_apb`` sweeps the setup edge around the release.
   * - S2
     - A node difference of 16380 at k = 127 gives 2,080,260, which a 21-bit accumulator cannot hold.
     - medium
     - A 22-bit accumulator. The model's self-check compares the running sum with the closed form.
     - Bench run ``dda`` with both extreme differences at k = 127, and the model's self-check.
     - Passes: ``dda`` at k = 127, and the model's self-check.
   * - S3
     - The frame's first pixel is accepted at once and held through the 250-cycle window, about 260 cycles of latency against 14.
     - medium
     - ``tready`` is low between frames. The ``tuser`` pixel is seen, opens the window and transfers in window cycle 250.
     - Bench run ``workload``: the latency of every pixel, the frame's first included, at most 14 cycles.
     - Passes: latency 11 cycles for every pixel in ``workload``, the first included.

   * - L1
     - Power straps lie on M9 only, against the requirement of power on M8 and M9. The M8 stack landings give most of the stock-class DRC markers (M8.W.2 12,929 and V7.M8.AUX.2 12,898 of 50,569 in ``signoff-4``).
     - medium
     - M8 straps 0.12 um wide on every rail of the logic band, each on a rail of its own net, in a grid of their own joined to the M9 straps at the stacks' V8 cuts (specification, section 10.2).
     - IR drop, stacks, global-route overflow and DRC on grid windows of the placed database (``ir-2``), then the full flow and sign-off.
     - Passes: M8 straps in ``route-5``, no global-route overflow, IR drop 0.77% and 1.07% and no DRC class beyond a stock block's, with the stock markers down from 50,569 to 43,065 and M8.W.2 from 12,929 to 5,133 (``signoff-4`` against ``signoff-7``). Over the SRAMs and channels M8 keeps its landings only.
   * - L2
     - Hold at FF is +4.3 ps (``signoff-4``). Flat timing at a top reads a block's hold 4 to 6 ps worse, so the top would miss hold inside the block.
     - high
     - Hold margin of 16 ps in the flow's repair, and the ECO stage repairs hold to 13 ps on sign-off's extraction of the routed database.
     - Sign-off hold at FF in both modes, at least +10 ps with the 8 ps uncertainty in.
     - Passes: +12.3 ps at FF in both modes (``signoff-9``), from +5.3 ps after routing (``route-5``). With the tree routed again by the ECO the same repair read +8.8 ps (``eco-5``), so the stage keeps the clock wires.
   * - L3
     - No ECO stage exists. A trial on ``route-2`` stopped on DRT-1231 and left 86 router violations (``eco-1``).
     - medium
     - ``make eco`` on the routed database: sign-off's parasitics, the change, legalization with every other cell locked, and detailed routing of the block again on its kept guides after incremental routing stalled (``eco-2``, ``eco-3``).
     - The ECO stage inside ``make signoff``, with sign-off's ``frozen`` check from the base database and the slot check on its result.
     - Passes with a full reroute: the stage added 40 cells and moved none, routed to 0 violations in 47 minutes, and ``frozen`` and the slot check pass (``eco-6``, ``signoff-9``). Routing the touched nets alone did not converge (``eco-2``, ``eco-3``), and is open.
   * - L4
     - The flow's final view shows a hold miss on an APB scan input that sign-off does not show.
     - medium
     - The final report times each mode and corner in a session of its own, with each corner's SPEF read for it.
     - Flow and sign-off worst setup and hold compared at every mode and corner on ``route-4`` (``audit-1``) and on the final run.
     - Passes: the final report equals sign-off's worst setup and hold at every mode and corner on ``route-4`` (``audit-1``) and reads the same +8.8 ps hold at FF as ``signoff-7`` on ``eco-5``.
   * - L5
     - 12,470 of 29,413 timed endpoints lie under an exception, with no account of which, and the SDC sets no clock-path slew limit, so the own clock-slew check does not apply.
     - medium
     - The exception audit script lists the endpoints under each exception by mode and fails on any path between registers of one clock. A 70 ps clock-path slew limit is set and judged by the clock check (specification, sections 12.1 and 12.2).
     - ``make check-exceptions`` and ``make check-clock`` on the final database, each seen to fail on a bad input.
     - Passes: 3, 121 and 16 endpoints under the reset, ``pclk`` to ``clk`` and ``clk`` to ``pclk`` exceptions in ``func``, 501, 5,231 and 361 in ``shift``, none between registers of one clock; worst clock slew 58.9 ps at SS against 70 ps (``eco-5``). Both checks fail on their bad inputs.
   * - L6
     - The block carries no spare cells for metal-only changes after tape-out.
     - low
     - 460 spares and 46 tie cells in 46 clusters, added after global placement over the pixel band and the map channels (integration notes, section 10).
     - Placement, tree and routing with the spares (``spares-1``), and the flow and floorplan checks in CI.
     - Passes: 460 spares and 46 ties kept through routing with no clock sink added (``spares-1``, ``route-5``), and the CI flow and floorplan checks pass with them.

2 Checked and found sound
=========================

The review recomputed the following and found them sound: the macro area
(9,047 um2) and the 222 um by 139 um core at 52%, 176 signal pins with
ample pitch on every edge, the memory word layouts and the node-row slot
rotation, the in-place error-line schedule with gaps and line ends, the
matrix and limiter widths, the 11-cycle latency, the SRAM clock-to-output
time with its derate against the pixel stages, the 10.6 mW of macro power,
and the orientations that put the map clock pins at their south ends.
