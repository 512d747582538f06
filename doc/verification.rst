.. ===========================================================================
.. verification.rst
.. Verification plan and results of wuc
.. ===========================================================================

=======================================
Sumbawa-WUC Verification
=======================================

1 Testbench
===========

The block is verified at its ports by one self-checking testbench,
``tb/wuc_tb.sv``, built with Verilator. It drives the pixel stream and the
APB from test vectors and compares every output pixel bit for bit with the
output of the reference model ``model/wuc_model.py``. The vectors are
written by ``model/gen_cases.py`` with fixed seeds into ``tests/cases/``,
and ``python3 model/test_model.py`` checks the model against hand-computed
values. Registers and memories start from random values in every run, as
they do at gate level.

The vectors of the ``frame_end`` run are packed, so that a whole frame
takes 0.65 MB (wuc Test Vectors, section 2). Its input is written as runs
of equal pixels. Its expected output holds the image lines word by word
and each line of flat color as one CRC-32, which the generator computes
from the model's output for that line. The bench forms the CRC of the same
pixels and compares it at the end of the line, so every pixel is checked.
A single wrong word always changes the CRC. One changed CRC entry (line
1000) and one changed word (line 2 of the next frame), each tried in a
scratch copy of the vectors, made the run fail.

The testbench checks the following in every run.

=======================  ======================================================
Item                     Check
=======================  ======================================================
Output pixels            equal to the model's words, tags included
Latency                  every pixel leaves 11 cycles after its transfer
Idle output              data and tags zero while ``m_axis_tvalid`` is low
``s_axis_tready``        equal in every cycle to the stream states of the
                         specification, section 5
Stall watchdog           ``tvalid`` high with ``tready`` low for at most 260
                         cycles
APB protocol             one-cycle ``apb_pready``, ``apb_prdata`` and
                         ``apb_pslverr`` zero outside a completion, outputs
                         low in reset
STATUS                   every read against the bench's own record of errors,
                         clears and resets
Run watchdog             a run that does not end in its time limit fails
=======================  ======================================================

A run passes when its last line is ``BENCH PASS``. Runs are started with
``make bench``, one run or test with ``make bench-NAME``, and sign-off runs
the same list from ``design.json``.

2 Runs
======

The twelve runs are listed below with their stimulus and what they check
beyond the items of section 1. Sign-off accepts at most twelve runs, so
the two seeds of ``resets_both`` were joined into one run of two passes
when ``frame_end`` was added. The times are wall-clock times of one
``make bench`` on the shared machine, 22.0 s in all against the limit of
40 s. A second run under heavier load took 28.9 s, 23.9 s of it in
``frame_end``.

=================  ======================================  ===========================================  ============
Run                Stimulus                                Checks                                       Time
=================  ======================================  ===========================================  ============
``workload``       one gapless frame of 130 lines,         line time, latency and BLEND_CYCLES          1.53 s
                   realistic maps and image, weights       figures, limiter and dither activity,
                   1638, 1229, 819, 410                    activity for power
``frames``         16 frames of 2 lines, full-range maps,  blend arithmetic (section 4), weight latch   0.46 s
                   a weight set each, early ``tuser``      against a commit in the window, map write
                   between frames                          to the unused row 15 in the window
``dda``            node differences of +1, -1, +64, -64    pixel interpolation in every column,         0.12 s
                   and the largest, row-fraction ties      node-row rounding
                   on line 1
``extremes``       saturating blend, matrix maxima in      matrix limits, every limiter bin, dither     0.13 s
                   every limiter bin, dark runs            top clamp and negative errors at zero
``gaps``           3 lines with input gaps of fixed and    gaps pass to the output, next-line errors    0.14 s,
                   random patterns, seeds 1 and 2          kept in place across gaps                    0.14 s
``stream_errors``  mid-frame start, spurious and missing   DISCARD, LINE_ERROR, EARLY_FRAME set, and    0.15 s
                   ``tlast``, early ``tuser``              cleared by W1C while the stream runs
``reset_core``     ``rst_n`` during a map commit at        no OKAY after the core entered reset,        0.14 s
                   column 700, source continues            accesses in the first cycle after it,
                                                           next frame with the committed weights
``reset_apb``      ``presetn`` during a core-bound read,   the read is served, reset values, eight      0.12 s
                   then eight ``presetn`` pulses           accesses set up around the first edge
                                                           after the rise
``resets_both``    two passes of 78 trials of one or both  outcome of every interrupted commit, no      0.47 s
                   resets swept over a map write or        withdrawn write lands, then a frame cut by
                   weight commit from a random state       both resets
``apb``            register traffic before and during a    reset values, read-only and unmapped         0.13 s
                   frame                                   addresses, every RW bit, zero-wait reads,
                                                           core-bound accesses in core reset
``frame_end``      one whole gapless frame and 4 lines of  frame end after pixel (1919, 1919) with      18.46 s
                   the next, maps of all 16 node rows,     ``tready`` low in the next cycle, the next
                   weights changed between the frames;     window and BLEND_CYCLES after a whole
                   images on lines 0, 1, 1918, 1919 and    frame, next-line errors cleared at the
                   in the next frame, one flat color a     frame start, node rows 2 to 15 and every
                   line on lines 2 to 1917                 strip through the flat lines
=================  ======================================  ===========================================  ============

3 Figures
=========

The figures measured by the testbench are given below.

========================  ======================  ============  =============
Figure                    Limit                   Result        Run
========================  ======================  ============  =============
Line time, gapless        1920 cycles             1920 cycles   ``workload``
Pixel latency             14 cycles               11 cycles     every run
Frame-start blend         216 cycles              104 cycles    ``workload``,
(BLEND_CYCLES)                                                  ``frames``, ``apb``
Bench time, 12 runs       40 s                    22.0 s        all
========================  ======================  ============  =============

The wall-clock times of the function checks were measured on the shared
machine with four jobs, before and after ``frame_end`` was added, and are
given below. The ``frame_end`` run is the costliest part of them.

==================================================  ============  ============
Step                                                Before        After
==================================================  ============  ============
``python3 model/gen_cases.py``                      19.7 s        108 s
``make -j 4 bench``, build and runs                 28.8 s        47.5 s
Runs within it                                      3.9 s         22.0 s
Sign-off, ``--only bench,coverage,mutants -j 4``    3 min 6 s     3 min 50 s
RTL simulation reported by sign-off                 3.8 s         21.6 s
==================================================  ============  ============

The model computes ``frame_end`` in 97 s, about 38 ms a line, and holds
1.1 GB while it does. Its arithmetic is unchanged. The generator and the
sign-off function checks now take about six minutes together on four
jobs. In CI they run beside the flow through placement, which took 14 min
42 s in the place-6 run record, so the job should keep its length. The
whole CI job was not run to confirm this.

4 Blend arithmetic
==================

4.1 Visibility
--------------

The blend result (specification, section 4.3) reaches the output only
through the node-row interpolation, the pixel interpolation, the matrix,
the limiter and the dither. Row 0 is seen exactly on line 0, where the
strip equals row 0, and with little change on the next lines. Row 1
enters line 1 only as 1/128 of its difference to row 0, so a one-LSB
change of row 1 moves line 1 with a probability near 1/128. Row 2 is
blended on line 0 of every frame but is seen only from line 129 on, and
rows 3 to 15 only in the whole frame of ``frame_end``. A frame of a few
lines therefore shows the 144 blended coefficients of row 0, and several
frames with different weights show many sums.

A one-LSB change of a coefficient changes the matrix output by one level
only where the input channel that it multiplies is near full scale and the
output channel stays clear of 0 and 8191. A negative coefficient is seen
only where another channel lifts the sum. The ``frames`` pixels are chosen
for this. Each run of eight columns takes, from the 124 colors with
channels of 0, 1024, 2048, 3072 and 4095, the one that shows the most
coefficients not yet shown in its interval, and the lit channels are
lowered by a random 0 to 47.

The dither hides part of a level change, because the changed error can be
absorbed before the quantized value moves. The visibility of the case was
measured with the reference model by moving each blended coefficient of
rows 0 and 1 of every frame by one LSB up and down and comparing the
output. The result is given below.

========  ==============  ==================
Row       Changes tried   Output changed
========  ==============  ==================
0         4269            4165 (97.6%)
1         4233            32 (0.8%)
========  ==============  ==================

4.2 Sums near a rounding tie
----------------------------

A fault in bits 9:0 of the blend sum is seen only through its carry into
bit 10, so it shows only for sums near a rounding tie (a sum of 512 modulo
1024). With random weights fewer than 1% of the sums lie within 4 of a tie.
The ``frames`` maps put every sum of rows 0 and 1 near a tie instead.

- Four base weight sets are drawn with random splits of totals from 3000
  to 7000, whose matrix is invertible modulo 1024.
- For every coefficient of rows 0 and 1, the four grid values are solved
  modulo 1024 so that under base set k the sum is 512 plus an offset
  drawn from -8 to 7. Each value is then lifted to a random one of its
  four representatives from -2048 to 2047, so the maps cover the full
  range and look random.
- Sets 5 to 12 are congruent modulo 1024 to combinations of the bases
  whose coefficients add up to one, with random multiples of 1024 added.
  Their sums stay within 24 of a tie while their weights, and so the
  partial products and carries, differ. The moderate sets are the draw
  with the most unsaturated sums, and the heavy sets are the choice with
  the most sums within 16 of a saturation limit.
- Sets 13 and 14 are small (totals of 100 to 600), so sums lie near zero.
- Sets 15 and 16 are multiples of 512, which put half the sums exactly on
  a tie, negative sums included.

The weight sets of the case are given below. The generator checks the
tie distances, that sums saturate at both limits and that at least 12
sums lie within 16 of a limit.

=====  ===========================  ==========================================
Sets   Weights                      Row-0 sums
=====  ===========================  ==========================================
1-4    totals 3095 to 6584          within 8 of a tie
5-12   congruent, four moderate     within 24 of a tie; none saturate in the
       sets of totals 1881 to 4492  moderate sets, 49 to 69 of 144 in the
       and four heavy sets of       heavy sets, of which 4 in each lie within
       totals 13,665 to 17,844      16 of a limit
13-14  totals 312 and 547           near zero
15-16  multiples of 512             70 and 64 of 144 exactly on a tie
=====  ===========================  ==========================================

5 Code coverage
===============

Line and branch coverage are measured by sign-off over all runs. The
results are given below. They are those of the sign-off run with
``frame_end``, and equal those before it.

==========  ======  ========
Measure     Limit   Result
==========  ======  ========
Lines       90%     99.6%
Branches    90%     99.0%
==========  ======  ========

The branches that no run reaches are listed below.

=====================  ===================================================
Place                  Reason
=====================  ===================================================
``wuc_cdc`` core and   the ``test_mode`` arm of each reset select, used
APB reset selects      only in scan test
``wuc_axis_in``        a held pixel that carries ``tuser`` and ``tlast``
``release_held &``     and ends its own line at release (interface
``frame_stop``         description, section 2.2)
=====================  ===================================================

6 Mutants
=========

6.1 Default draw
----------------

Sign-off draws 30 mutants over all modules and 20 in control logic and
counts those that make a run fail. The results of the default draw
before and after the ``frames`` case of section 4 are given below.

=====================  =================  =================  ========
Draw                   Before             After              Bar
=====================  =================  =================  ========
All modules            26 of 30 (86.7%)   29 of 30 (96.7%)   85%
Control logic          20 of 20 (100%)    20 of 20 (100%)    70%
=====================  =================  =================  ========

The survivors of the earlier case set are given below with their
outcome.

========  ==============================================  ===========================
Mutant    Change                                          Outcome
========  ==============================================  ===========================
0         lane 0, carry-word bit 2 inverted in the final  caught by ``frames``
          add (``wuc_blend_lane``, ``total``)
22        lane 1, grid 3, bit 14 of ``a & b`` stuck at    caught by ``frames``
          0 in ``level3a``
23        lane 0, grid 3, bit 14 of ``a & c`` stuck at    caught by ``frames``
          0 in ``level3a``
6         ``blend_flight[3]`` inverted in the lane clock  unreachable, section 6.2
          gate's enable (``wuc_blend``)
========  ==============================================  ===========================

Mutants 22 and 23 change the sum by 2^15 and need a grid-3 weight with
several bits set. The earlier cases blend mostly with weights 4096, 0, 0,
0, so grid 3 never reached those carries. Mutant 0 changes the sum by
plus or minus 4 and needs a sum within 4 of a tie (section 4.2).

The default draw was run again with ``frame_end`` added and the two
``resets_both`` seeds joined in one run. It again catches 29 of 30 over
all modules and 20 of 20 in control logic, and mutant 6 is again the only
survivor.

6.2 Lane clock gate enable
--------------------------

The lane pipeline runs on a gated clock whose enable is the OR of
``blend_flight[6:1]``, the blend operations (not interpolations) in
stages 1 to 6. Inverting bit 3 in that OR gives a different enable only
when no blend operation is in flight, where the mutant opens the gate, or
when stage 3 holds the only one, where the mutant closes it. Neither
changes an output for any legal input.

The second case cannot arise. At three lanes the sequencer issues blend
operations in consecutive cycles, 96 for the frame-start job and 48 for
the row of a line job, the latter right after the 48 interpolations of
the strip.
``busy_q`` falls only at the end of a row, and a line start is taken only
while the engine is idle. ``valid_q`` shifts by one stage a cycle and
``core_rst`` and ``frame_start`` clear it whole. The stages that hold
blend operations are therefore always one contiguous range of the
pipeline, bounded toward stage 1 only by the end of a job and toward
stage 6 only by its start. A range of stage 3 alone would need a job of a
single blend operation. Bubbles do not arise inside a job, an abort by
``frame_start`` or a core reset empties the whole pipeline, and a line
start during a job is ignored.

The first case changes only registers whose operation has left them. Each
lane register is loaded from the previous stage in the cycle in which its
operation moves on, and the tail takes the result into its node register
in stage 7, so a load in an empty pipeline reaches no output. The
mutant thus changes power, not function. Sign-off's equivalence proof does
not decide it within its time limit, so the mutant stays on the list of
survivors.

6.3 Second draw
---------------

A second draw (``--seed 2``) was run on the final case set, again after
the check of mutant 104 below was added to the ``apb`` run, and again
with ``frame_end``. The results are given below.

=====================  =================  =================  =================  ========
Draw                   First run          With the check     With frame_end     Bar
=====================  =================  =================  =================  ========
All modules            29 of 30 (96.7%)   29 of 30 (96.7%)   29 of 30 (96.7%)   85%
Control logic          18 of 20 (90%)     19 of 20 (95%)     20 of 20 (100%)    70%
=====================  =================  =================  =================  ========

Its survivors are given below.

========  ===================================================  =========================================
Mutant    Change                                               Outcome
========  ===================================================  =========================================
14        bit 5 of the ``strip`` SRAM address stuck at 0       unreachable, at most two strips are live
104       ``rd`` stuck at 1 in ``rd && sel_blend_cycles``      caught by ``apb``
106       ``line_current == LAST_LINE - 1`` stuck at 0         caught by ``frame_end``
========  ===================================================  =========================================

Bit 5 is the high bit of the strip slot ``y & 3``. The strip of line y +
1 is written during line y, and the interpolator reads the strip of line
y and, from the last interval of line y on, that of line y + 1. The strip
of line y + 2 is written only once line y has ended, so two slots of
opposite parity are in use at any time and aliasing slots 2 and 3 onto 0
and 1 changes no output.

Mutant 104 turns a write of BLEND_CYCLES into a core-bound access. The
``apb`` run now writes ID and BLEND_CYCLES, and while the core is held in
reset writes BLEND_CYCLES and reads WEIGHT_COMMIT and MAP_COMMIT. Each of
these accesses must end OKAY without a wait state, because none needs the
core (interface description, section 5.1). The mutant then fails with three wait states
and, in core reset, with ``apb_pslverr``.

Mutant 106 keeps the frame from ending after line 1919, so
``s_axis_tready`` stays high in the cycle after pixel (1919, 1919). The
``frame_end`` run expects it low there and fails in that cycle. Sign-off
caught the mutant in that run in 35 s. The same change was also made by
hand in a scratch copy of the RTL and run with ``make bench-frame_end``,
which failed as follows::

    BENCH FAIL frame_end: cycle 3753449, 3753449.00 ns: s_axis_tready is 1, expected 0 (between frames)

7 Not covered
=============

The ``frame_end`` run covers one whole frame, so the frame end after
line 1919 and the window that follows are simulated, and node rows 3 to
15 reach the output on its lines of flat color. A scratch copy of the RTL
that reads map row 4 in place of row 3 passed every other run and failed
``frame_end`` by CRC from output line 258 on. The flat lines are checked
by CRC only, so a failure there names the line and not the pixel.

Scan test mode is not run by the testbench. Every run of the list,
``frame_end`` included, passed at gate level on the synthesized and the
final netlist from three random starts and from all ones in the sign-off
runs ``signoff-4`` and ``signoff-5``. ``frame_end`` takes about two and a
half minutes for each start there.

8 Own checks
============

The project's own checks cover what the sign-off command does not
measure. Each was run once on a deliberately bad input, in a scratch copy
that was then discarded, and failed there. The trials are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Bad input
     - Outcome
   * - ``model/test_model.py``
     - reciprocal table formed with 4096 in place of 4095
     - 5 of 53 items fail, exit 1
   * - vector regeneration (CI)
     - one committed word of ``dda/out.hex`` changed
     - the regenerated file differs, exit 1
   * - ``make xcheck``
     - the RTL before commit ``0440af6`` (APB command select in an
       always block that Icarus never ran)
     - ``apb_pready`` unknown during a BLEND_CYCLES read, XCHECK FAIL
   * - ``scripts/check_floorplan.tcl``
     - ``map1`` moved 1 um and ``errline`` turned to R180; separately, the
       via stacks over ``map1`` removed; the grid of ``route-4``, with no
       M8 straps
     - four checks fail; the grid and SRAM-supply checks fail; the strap
       check fails (straps on M9 only)
   * - ``flow/check_flow.tcl``
     - the first placement (place-1), with open supply pins on new buffers
       and unconstrained reset synchronizers
     - both counts reported, CI flow fails
   * - ``scripts/check_slots.tcl``
     - one stage-7 register moved by 0.054 um; one register renamed
     - the moved register and the missing one are reported, FAIL
   * - ``scripts/check_slvt.tcl``
     - every RVT cell swapped to SLVT
     - 75.6% and 81.8% against 35%, FAIL
   * - ``scripts/check_outline.tcl``
     - a die of 180 um by 138.24 um
     - aspect 1.30 and utilization 64.3%, FAIL
   * - ``scripts/check_clock.tcl``
     - the placed database without a tree; a skew limit lowered to 0.3 ps;
       a clock-path slew limit of 40 ps, and of 50 ps on ``route-4``; a
       corrupt database
     - FAIL in each case (no tree; pclk skew 0.4 ps; 47 pins over 40 ps,
       6 over 50 ps; no verdict)
   * - ``scripts/check_exceptions.tcl``
     - the functional SDC with a false path between two ``clk`` registers
       (``tests/faults/exceptions_clk_false_path.patch``)
     - the covered same-clock path is reported, FAIL
   * - ``flow/check_flow.tcl``, ``scripts/check_floorplan.tcl``
     - the placed database of ``spares-1`` before the checks knew spare
       flip-flops
     - 46 unclocked flip-flops and 46 non-scan flip-flops reported, FAIL
   * - ``make scan-sim``
     - two scan connections swapped within chain 0, between chains 0 and 1,
       and between chains 0 and 7; a missing database
     - balance, coverage and pattern mismatches reported, SCAN FAIL
   * - hand-off read-back checks
     - a corrupted LEF, pin order, SDC and SPEF, and the SS view given as FF
     - the matching check fails

The result lines, verdict, settings, library and parasitic reading and
session runner that the checks share stand in ``scripts/check_common.tcl``,
and the net tracing of the floorplan check and the scan chain extraction in
``scripts/net_trace.tcl``. After they were moved there, every own check
was run again on the database of ``eco-6``: the result lines of the clock,
SLVT, slot, outline and exception checks and of the three hand-off
read-back checks equal those of ``eco-6`` line by line apart from the
database's folder; the floorplan and flow checks on its placed database
and ``make scan-sim`` pass. The bad inputs were run again: a skew limit of
0.3 ps, the patched functional SDC, a missing database for the SLVT, slot
and outline checks, and a truncated LEF, the SS view given as FF and a
missing FF SPEF for the hand-off checks. Each failed.
