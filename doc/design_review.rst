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

3 Release 1.1 Change
====================

The change plan of release 1.1 (release 1.1 change plan, sections 1 to 7)
was reviewed apart from the change, before its sign-off run, against the
requirements, the 1.0 RTL and the released netlist. Every tapped net was evaluated over all input combinations of its
cone in the netlist, and the spare-cell logic composed with those nets was
shown equal to the RTL change for all nine changed next-state functions.
The findings are listed below, with the latest outcome and its run.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 22 25 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R11-1
     - The five spare flip-flops taken into use have no scan input, so full scan no longer holds and the scan shift simulation counts them as flip-flops on no clock and fails.
     - high
     - The scan check takes the flip-flops of the change by name as flip-flops without scan, and still fails on any other one and on a listed name that is no such flip-flop. The integration notes (section 12.3) name them for pattern generation, and the change plan (section 7) gives the faults left untested by scan.
     - ``make scan-sim11`` on the 1.1 database, and ``make scan-sim`` on it with no list, which must fail.
     - Passes: chains of 729, 729, 729, 728, 728, 728, 728 and 345 flip-flops as in 1.0, the five listed, on the database of ``eco-8``; with no list it fails with 5 on neither clock. On the final 1.1 database of ``eco-14`` ``make scan-sim11`` shifted all 8 chains as in 1.0 (5,099 ``clk`` and 345 ``pclk`` flip-flops, 0 mismatches) with the five listed, and ``release-3`` repeated it from an empty build folder.
   * - R11-2
     - The tapped ``~start`` net ``_14337_`` already drives twelve pins, and its wire to cluster 45 gives 290 ps of slew at ``spare_45_nor_0`` against the Liberty limit of 320 ps.
     - medium
     - ``start`` is taken from its AND3 ``_14348_``, which drives three pins, and inverted at the cluster by ``spare_45_inv_0``; ``_14337_`` keeps its 1.0 load.
     - Sign-off ``electrical`` and the worst slew of the 1.1 database against ``eco-8``.
     - Passes: the worst slew of the block is again 1.0's 267.0 ps at ``_51621_/B``, against 290.5 ps at ``spare_45_nor_0/B`` in ``eco-8`` (``signoff-14``, ``signoff-15``).
   * - R11-3
     - A touched net is routed whole, so 22 released nets lose their 1.0 wires, five clock leaves among them, and the router could break the trunk nets' spacing rule near the new wires or repeat the violations of the drill ``eco-7``.
     - medium
     - The touched nets are routed in a scratch session in which every other net is a special net with fixed wires, on M2 to M5 only. The router does not hold new wires to the M2 and M3 corner spacing against special wires (``eco-9``), so each round's wiring is written into the patched database and checked there by the router's own checker against 1.0 over the same box; the held nets that a new marker names are freed as ordinary routed nets for the next round, which the router then checks and routes clear of (``eco-14``). Sign-off times every rerouted net.
     - ``make eco11``, sign-off ``routing``, ``frozen`` with M6 to M9 and V5 to V9 kept, timing, and the clock check after the hookup.
     - Closed by ``eco-14`` and ``signoff-15``: three rounds, 10 held nets freed and none of them moved, 0 markers against 1.0, and sign-off's routing check passes with M6 to M9 and V5 to V9 kept (``frozen``). Before: 14 corner-spacing violations in ``eco-9`` and 6 in ``eco-10``, where the stage's own geometric test read no patch (RECT) and used the diagonal distance; holding the patches stuck the router at a patch (``eco-11``); freeing every held net that that test named grew from round to round (``eco-12``); blockages at the markers could not be left where the new wire is a pin's access (``eco-13``).
   * - R11-4
     - Four of the five clock leaves grow to 17 flip-flops, one over the cluster size that the tree was built to (specification, section 12.1).
     - low
     - Accepted: one 1.0 leaf of ``clk_tap_3`` already holds 17. The leaves were chosen for the nearest sink, and the clock check is run after the hookup.
     - ``make own-checks11``: insertion, skew and clock slew on the 1.1 database, against the same check on 1.0.
     - Passes at every corner on the final 1.1 database (``eco-14``): ``clk`` skew 70.6 ps and insertion 317.5 ps at SS against 70.7 ps and 317.5 ps in 1.0, 48.8 ps at FF and 56.5 ps at TT; clock slew 58.5 ps at SS.
   * - R11-5
     - The two stages of the new synchronizer stand 60 um apart, against 4 to 6 um in 1.0.
     - low
     - Documented (change plan, section 5): the wire costs about 70 ps of the 5 ns that stage 1 has to settle, and no closer pair of spare flip-flops sits near a ``pclk`` leaf.
     - Sign-off ``crossings`` with the new synchronizer's entry.
     - Passes: ``crossings`` 12 of 12 (``signoff-13``, ``signoff-14``, ``signoff-15``).
   * - R11-6
     - The plan left the pin of each tapped net unstated, miscounted the cells (25 used, 21 left) and promised a distance column that it lacked.
     - low
     - The plan gives every pin and net of the 28 used cells with their reach, and 32 cells of the six clusters left unused.
     - Sign-off ``equiv`` of the 1.1 layout against the synthesis of the patched RTL.
     - Passes: ``equiv`` 6 of 6 (``signoff-13``, ``signoff-14``, ``signoff-15``).
   * - R11-7
     - The bench list missed both resets together, resets in each cycle of the clear transfer, a clear withdrawn by ``presetn``, a status write while the core is busy, bit 5 read as 0 under the core-reset flag, the independence of the sticky bits and a method for a set and a clear in one cycle; the four-state check did not look at the read data of STATUS.
     - medium
     - Bench cases added in the 1.1 patch within the twelve runs, and the four-state check of 1.1 reads STATUS and ID data in the completion cycle (verification, sections 2.2 and 9).
     - ``make eco11-bench``, ``make eco11-xcheck`` and the 1.1 function sign-off with coverage and mutants.
     - Passes: all twelve 1.1 runs, the four-state check, 99.6% and 99.0% coverage and 29 of 30 and 20 of 20 mutants; the cases fail on hand-made faults of the RTL (verification, sections 2.2 and 6.5).

4 1.1 GHz Grade
===============

The plan of the 1.1 GHz grade of release 2.0 (specification, section 14)
was reviewed before design work in two rounds. Findings G1 to G5 come
from a review of the plan against the budgets recomputed at 909 ps.
Findings R2-1 to R2-9 come from a second review of the written plan by a
reviewer who had only the requirements and the plan. The findings are
listed below, with the latest outcome and its run.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 22 25 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - G1
     - At 1.1 GHz each register file draws about 6.3 to 6.9 mW. Under the top's feed (integration notes, section 5.1) the ``VSS`` drop grows from 1.15% to about 1.27%, over the block's share of 1.2% a rail. Sign-off's own feed of each strap over its whole length still reads about 1.18% against 2%.
     - high
     - The grade's register-file stacks get four V5 cuts in place of the one cut that the platform's M5-to-M6 rule gives, since that cut carried most of a stack's resistance (switch ``WUC_REGFILE_V5_ARRAY``). The LEF abstract is unchanged.
     - ``make check-ir-feed``, the project's own check with the feed of ``ir-3``, sign-off's instance power and the grade's SRAM power, which fails above 1.2%. ``make signoff-1100mhz`` runs it on the grade's database, beside sign-off's IR-drop check.
     - On release 1.0's database at 1.1 GHz power (``ir-4``), ``VDD`` and ``VSS`` read 1.13% and 1.56% at 0.63 V (fail), and 0.79% and 1.10% with the four cuts (pass). At 0.7 V they read 0.91% and 1.26% before and 0.64% and 0.89% after. On the grade's routed databases of ``route-g2`` and ``route-g3`` with their own power: 0.79% and 1.10% at 0.63 V (pass), and sign-off's ir check passes (0.81%).
   * - G2
     - One point of utilization in the fixed outline is about 286 um2, and both the synthesis at 909 ps and the 1.1 logic add cells.
     - medium
     - The outline binds. The grade's RTL changes have a budget of 100 um2, and Vt changes and sizing are preferred to added logic.
     - Cell area and utilization of the trial placement against the budget, and CI's floorplan check on the grade's placement.
     - The grade's RTL patch adds 60 flip-flops, about 25 um2. Synthesis gave 14,773 um2 with the SRAMs, an effective utilization at floorplan of 52.2% against 52.0% for release 1.0, and 6,338 um2 of cells were placed with 9.5% SLVT (``place-g2``, recorded in ``route-g2``).
   * - G3
     - With the 400 ps input delay kept, the block's share of a pixel input falls to about 479 ps, and the worst input path of release 1.0 comes to about -62 ps.
     - medium
     - The input stage registers the next pixel's position flags and line compares a cycle ahead, with a one-hot stream state, so the pixel ports reach flip-flops through 4 gate levels instead of 6. The scan ports keep a budget of 400 ps in func mode.
     - Port timing at SS in the grade's sign-off, and the ``tready`` checks of the locked bench.
     - -44.4 ps routed on release 1.0 (``trial-1``), and +29.8 ps at placement with the patch (``place-g2``). The bench passes 12 of 12 runs at 0.909 ns once its clock phases are whole picoseconds (commit ``bc1f916``). Sign-off of ``route-g3`` (``signoff-g2``) passes every port budget and setup at +9.6 ps.
   * - G4
     - Changes for the grade in the clock scripts, the SDC or the synthesis period would rebuild release 1.0 differently.
     - medium
     - Every change of the grade sits in the grade's configuration, constraints folder, build variant or RTL patch, or behind a switch whose unset value gives the behaviour of release 1.0.
     - Each shared script changed for the grade was run on release 1.0's own stage database with its switch unset, and its output compared byte for byte (placement hook, power grid and the clock stage ``4_1_cts``). The release runs of 1.0 and 1.1 must pass with ``rebuilt`` and ``record``.
     - The byte-for-byte comparisons pass. Releases 1.0 and 1.1 are now built at their own commits (``16e09ea`` and ``25617e5``, record ``release-3``), and the block's flow builds release 1.2 with every switch unset, which passes sign-off (``signoff-17``, ``signoff-18``).
   * - G5
     - Adding the grade's flow to CI beside that of release 1.0 lengthens CI, which aims at 20 minutes.
     - low
     - The grade's flow through placement, its floorplan and scan check and its early sign-off take the place of those of release 1.0 in CI.
     - CI's time, given in the README.
     - 7 min 20 s for 9 passing checks in a clean clone of ``93b84f0`` with an empty ``HOME`` on an idle machine, once CI runs one function check each for the block and the grade; 34 min 39 s at ``ac6bbe6`` while two detailed routes held the machine.
   * - R2-1
     - The ``errline`` read into the dither's stage 9 (-56.2 ps routed in ``trial-1``) has no fix on its failing path in the plan, because the one-hot select is not on the SRAM data path.
     - high
     - The read is issued one column earlier and the word registered, so that stage 9 starts from a flip-flop. Otherwise timing must show that the class closes.
     - The locked bench, the trial of the patched RTL and sign-off setup at SS.
     - The grade's RTL selects the errors a cycle ahead and leaves one AND-OR from the ``errline`` word into stage 9. The class read +10.3 ps at placement (``place-g2``), +1.0 ps after global routing and -1.7 ps in sign-off of ``route-g2`` (``signoff-g1``). On ``route-g3`` the ECO stage's setup repair brings it to +9.6 ps in sign-off (``signoff-g2``), still the grade's worst path, from ``u_dither.errline.ram/rd_out[9]`` to ``u_dither.s9_offset_g_q[8]``. The registered read was written and verified outside the repository and was not kept, so it is not in the grade's patch. Met without it.
   * - R2-2
     - The plan ascribes the early capture at stage 9 to the lane registers under the clock gate. The 36 to 43 ps are the spread of the clock's on-chip variation between early and late arrival, which the tree can reduce only by lowering insertion.
     - medium
     - The tree lowers insertion, to 298.9 ps at the clock stage against 324.4 ps with release 1.0's scripts on the same placement. The stage-9 path is taken by the RTL (R2-1).
     - Arrivals of the clock check, and sign-off setup.
     - Open with R2-1.
   * - R2-3
     - With every spare flip-flop on ``clk``, at most two are left for a change on ``pclk``, where release 1.1 needed three.
     - medium
     - The clusters in the APB area hold three ``pclk`` scan flip-flops each and the cluster amid the ``pclk`` logic one, 7 on chain 7 and 43 on ``clk``. No chain ends on a spare.
     - The flow, floorplan, clock and chain checks and the scan shift simulation, each of which fails a ``pclk`` spare moved to ``clk`` or a spare at a chain's end.
     - Passes on the grade's placement, with chains of 735, 735, 735, 735, 735, 735, 734 and 355 flip-flops.
   * - R2-4
     - The budget table leaves out the 5% OCV on clock and data paths, and it states the hold effect of moving port registers backwards.
     - low
     - The table gives the derate terms and the direction of the hold effect.
     - Sign-off port timing at SS and FF.
     - Corrected (specification, sections 14.1 and 14.3).
   * - R2-5
     - The plan's utilization of release 1.0 (51.3%) disagrees with the 52.0% of its records.
     - low
     - Both figures are given on one measure, the floorplan's effective utilization, which is 52.0% for release 1.0 and 52.2% for the grade.
     - The floorplan's effective utilization of both placements (G2).
     - Corrected (specification, section 14.5).
   * - R2-6
     - Current density is given in uA for each 1,000 um2 where the figures are in uA per um2 (specification, sections 10.2 and 14.7).
     - low
     - The unit is corrected.
     - None needed, since only the unit changes.
     - Corrected.
   * - R2-7
     - The func-mode entry of the sign-off configuration for the scan ports also matches chain 7 on ``pclk``, whose ports have 2 ns.
     - low
     - A tighter entry for ``scan_in[7]`` and ``scan_out[7]`` at 2.0 ns.
     - Sign-off port budgets in func mode on the grade's layout.
     - Done in the grade's sign-off configuration.
   * - R2-8
     - The integration notes and the hand-off read-back still state 1000 ps and the old spare rules.
     - low
     - A section of the integration notes for the grade, and a read-back check that takes the grade's period.
     - The hand-off read-back on the grade's views.
     - The read-back takes the period of the view's grade. The grade's section of the integration notes is section 14.
   * - R2-9
     - CI runs only the grade's flow while the grade's changes sit behind switches in shared scripts, so nothing in CI guards the rebuilds of releases 1.0 and 1.1.
     - low
     - Each change to a shared script is shown byte-identical on release 1.0's stage database with its switch unset (G4), and the release runs of 1.0 and 1.1 show the rest. No CI guard was added. Synthesis, the one cheap guard, reads none of the changed scripts, and a guard at placement would cost about 15 minutes beside the grade's flow.
     - The byte-for-byte comparisons of G4, and the release runs of 1.0 and 1.1.
     - Releases 1.0 and 1.1 are built at their own commits, so the shared scripts of later commits no longer reach them. The block's flow with every switch unset builds release 1.2, which passes sign-off (``signoff-17``, ``signoff-18``).
