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

The model also flags every output pixel that the headroom limiter scaled,
and the generator writes these pixels as runs into ``limited.hex`` of
every case (wuc Test Vectors, section 5). Six of the model checks cover
the flag and a core reset after the output has drained. A model that
flagged every pixel with a largest channel of 4095 or more failed two of
them.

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
                         ``apb_pslverr`` zero outside a completion
Resets                   port timing of the interface description, section 7
                         (section 2.1)
STATUS                   every read against the bench's own record of errors,
                         limited pixels, clears and resets
Run watchdog             a run that does not end in its time limit fails
=======================  ======================================================

The bench marks LIMITED as set when a pixel that ``limited.hex`` lists
leaves the output, back-dated by the five cycles from limiter stage 6 to
the output register. While output pixels leave uncompared, before the
first frame after a core reset, the bit is taken as unknown until the next
clear. A read with CORE_RESET at 1 must show LIMITED at 0.

A run passes when its last line is ``BENCH PASS``. Runs are started with
``make bench``, one run or test with ``make bench-NAME``, and sign-off runs
the same list from ``design.json``. The 1.1 GHz grade runs the same bench
and list on its own RTL with a ``clk`` period of 0.909 ns, from
``grade/design.json``, with ``make grade-bench`` and in sign-off with
``signoff/wuc_1100mhz.toml``. The bench drives ``clk`` in two phases of
whole picoseconds that add up to the period (455 ps and 454 ps at
0.909 ns), because the ``limited`` run places its pixels and STATUS writes
on multiples of the period. Releases 1.0 and 1.1 are checked with the
bench of their own commits, ``16e09ea`` and ``25617e5`` (run record
``release-3``).

2 Runs
======

The twelve runs are listed below with their stimulus and what they check
beyond the items of section 1. Sign-off accepts at most twelve runs, so
``gaps`` sends its case twice and ``resets_both`` runs its sweep twice,
each within one run. The times are wall-clock times of one ``make bench``
on the shared machine, 15.6 s in all against the limit of 40 s.

=================  ======================================  ===========================================  ============
Run                Stimulus                                Checks                                       Time
=================  ======================================  ===========================================  ============
``workload``       one gapless frame of 130 lines,         line time, latency and BLEND_CYCLES          1.16 s
                   realistic maps and image, weights       figures, limiter and dither activity,
                   1638, 1229, 819, 410                    activity for power
``frames``         16 frames of 2 lines, full-range maps,  blend arithmetic (section 4), weight latch   0.30 s
                   a weight set each, early ``tuser`` in   against a commit in the window, map write
                   line 2 during its blend job             to the unused row 15 in the window, frame
                                                           start in each phase of a node (section 2.3)
``dda``            node differences of +1, -1, +64, -64    pixel interpolation in every column,         0.08 s
                   and the largest, row-fraction ties      node-row rounding
                   on line 1
``extremes``       saturating blend, matrix maxima in      matrix limits, every limiter bin, dither     0.09 s
                   every limiter bin, dark runs            top clamp and negative errors at zero
``gaps``           3 lines with input gaps of fixed and    gaps pass to the output, next-line errors    0.12 s
                   random patterns, sent twice with the    kept in place across gaps
                   gaps of seeds 1 and 2
``stream_errors``  mid-frame start, spurious and missing   DISCARD, LINE_ERROR, EARLY_FRAME set, and    0.09 s
                   ``tlast``, early ``tuser``              cleared by W1C while the stream runs,
                                                           LIMITED cleared when seen
``reset_core``     ``rst_n`` during a map commit at        no OKAY after the core entered reset,        0.15 s
                   column 700, source continues, then      accesses in the first cycle after it,
                   ``rst_n`` at four phases in a frame     next frame with the committed weights,
                   and in 31 BLEND_CYCLES reads            no pixel transfer at the clearing edge,
                                                           reads cut by the reset (section 2.1)
``reset_apb``      ``presetn`` against a WEIGHT1 write     the read is served, reset values, eight      0.08 s
                   and six held commits before the         accesses set up around the first edge
                   stream, ``presetn`` during a            after the rise, held writes and commits
                   core-bound read, then eight             (section 2.1)
                   ``presetn`` pulses
``resets_both``    two passes of 78 trials of one or both  outcome of every interrupted commit, no      0.31 s
                   resets swept over a map write or        withdrawn write lands, then a frame cut by
                   weight commit from a random state       both resets, no pixel transfer at the
                                                           clearing edge
``apb``            register traffic before and during a    reset values, ID 0x5755_4302, read-only      0.11 s
                   frame                                   and unmapped addresses, every RW bit,
                                                           zero-wait reads, core-bound accesses in
                                                           core reset
``frame_end``      one whole gapless frame and 4 lines of  frame end after pixel (1919, 1919) with      12.36 s
                   the next, maps of all 16 node rows,     ``tready`` low in the next cycle, the next
                   weights changed between the frames;     window and BLEND_CYCLES after a whole
                   images on lines 0, 1, 1918, 1919 and    frame, next-line errors cleared at the
                   in the next frame, one flat color a     frame start, node rows 2 to 15 and every
                   line on lines 2 to 1917                 strip through the flat lines
``limited``        frames with and without limited         LIMITED set, kept and cleared by W1C, in     0.78 s
                   pixels, W1C sweeps and reset trials     resets and against the other sticky bits
                   (section 2.2)
=================  ======================================  ===========================================  ============

The second pass of ``gaps`` sends the case again at once, with the gaps of
seed 2. Its ``tuser`` pixel comes inside the open frame, so it sets
EARLY_FRAME and restarts the frame, whose output equals that of the first
pass.

The grade's runs of the same list at 0.909 ns pass with ``make
grade-bench``, and every bench, coverage and mutant item passed in the
grade's sign-off function checks (``--only design,bench,coverage,mutants``).
The verdict of that sign-off run was FAIL only because ``signoff/pending``
still held rows for these three checks, which fail when nothing fails under
them. The rows are no longer in the file.

2.1 Resets
----------

The bench checks the reset timing of the interface description, section
7, at the ports. ``s_axis_tready`` is compared with its expected value in
the two cycles after ``rst_n`` falls and must be low from the third
``clk`` edge, and ``m_axis_tvalid`` must be low from the fourth. The APB
outputs must be low from the third ``pclk`` edge after ``presetn`` falls up
to the fourth edge after it rises. The first pixel missing from the output
after ``rst_n`` falls marks the edge at which the output register clears.
That edge must be the fourth, and no pixel may transfer at it or later.

The tests of the reset faults are given below, each with the failure that
it gives on the RTL of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 16 14 44 26

   * - Test
     - Run
     - Check
     - Release 1.1
   * - Held commit
     - ``reset_apb``
     - Six MAP_COMMIT and WEIGHT_COMMIT accesses are held through
       ``presetn`` by a master that is not reset. ``presetn`` falls in the
       first access cycle, after the core has taken the request, or two
       cycles ahead of the setup phase, which then lies in the reset. Each
       must end with ``apb_pslverr`` at the fourth ``pclk`` edge after the
       rise. The APB registers must hold their reset values, and the next
       frame must show the words and weights that software wrote, with no
       commit of the reset values after them.
     - "ended OKAY", MAP_ADDR 0x001, 3,715 pixel mismatches
   * - Write at the fall
     - ``reset_apb``
     - A WEIGHT1 write is set up on one of the first four ``pclk`` edges
       after ``presetn`` falls. Set up on the first or second, it must
       complete before the reset clears the register, and otherwise it must
       be held off and served with its data at the fourth edge after the
       rise.
     - not seen at the ports (section 7)
   * - Transfer at the clearing edge
     - ``reset_core``, ``resets_both``
     - ``rst_n`` falls at four phases against ``clk`` in a streaming frame
       (``reset_core``) and in the trials of ``resets_both``. No pixel may
       transfer at or after the edge at which the output register clears.
     - "pixel transferred at clk edge 3 ... at which the core reset
       cleared the output register"
   * - BLEND_CYCLES read
     - ``reset_core``
     - 31 reads in a frame, with ``rst_n`` falling 0.1 to 15.1 ns in steps
       of 0.5 ns ahead of the ``pclk`` edge at which the read completes when
       left alone. Each must return the count of the read before it or end
       with ``apb_pslverr``, and both outcomes must occur.
     - OKAY with 0 for leads of 2.6 to 9.6 ns
   * - Stale request at power-up
     - ``make xcheck``
     - The four-state check of section 9.
     - "stale command 1 taken by the core"

The run with the default seed prints::

    BENCH reset_core: BLEND_CYCLES reads with rst_n falling 0.1 to 15.1 ns ahead of their completion: 20 OKAY with the count, 11 PSLVERR

2.2 Run ``limited``
-------------------

The ``limited`` case blends one diagonal matrix of gain 4400/4096, so an
input channel of 3812 reaches 4095 at the matrix and 3813 reaches 4096
(wuc Test Vectors, section 6). Every frame but the one of step 6 ends by
a line error after at most 2,020 pixels. The bench holds the input at
each kind 5 or 6 event, waits until the output has drained and 22 ns
more, and takes the next step. The steps are given below.

====  ========================================  ==================================================
Step  Stimulus                                  Check
====  ========================================  ==================================================
1     ID read after the power-up reset          0x5755_4302
2     a frame without a limited pixel, with     LIMITED 0
      channels of 3812 (matrix 4095)
3     a frame with one pixel of 3813            LIMITED 1
      (matrix 4096)
4     STATUS write of 0 to bit 5 and 1 to       LIMITED 1 after each write of 0, 0 after the
      bits 4 to 2, then writes of 0 and of 1    write of 1. The writes behind the read start while
      to bit 5, each right behind a             the core is still busy, so their request is raised
      BLEND_CYCLES read                         later from the staged clear bits.
5     36 sweep trials, in which one pixel and   LIMITED equal to DISCARD in every trial, cleared
      the discarded pixel after the frame set   in the first trial and kept in the last, with one
      LIMITED and DISCARD in one cycle, from    change between. In the trial whose set falls on
      3.35 ns before the setup edge of a        the cycle of the clear (4.65 ns after the setup
      STATUS write that clears both to 31.65    edge) both are kept, since a set wins over a
      ns after it, one cycle later a trial      clear.
6     a frame of 1,000 limited pixels, then     LIMITED and IN_FRAME 1 before the reset.
      ``rst_n`` alone, falling 1 ns before a    00000001 in a read loaded at the third pclk edge
      pclk edge and held for at least 25 ns     after the fall, while the cleared sticky bits
                                                have not yet reached the slave, and in a read in
                                                the first cycle after the rise. A STATUS write
                                                right behind that read may fail only if it was
                                                decoded while the flag was high, and LIMITED is 0
                                                once the flag has fallen.
7     a frame with five limited pixels, then    LIMITED 1 before. A STATUS read and an ID read set
      ``presetn`` alone for 20 ns               up in the first cycle after the rise are held off
                                                and served, LIMITED is still 1 and the ID reads
                                                back. The APB registers hold their reset values,
                                                and a write of 1 clears LIMITED.
8     a last frame without a limited pixel      LIMITED 0 once the output has drained
====  ========================================  ==================================================

The bench checks that each trial's LIMITED and DISCARD notes fall on the
planned edge, so a case in which the pixel and the discard do not meet
fails. The run prints where the sweep changed::

    BENCH limited: sweep of 36 trials, sets -3.35 to 31.65 ns from the write's setup edge; LIMITED and DISCARD kept from 4.65 ns (trial 8)

A core reset with pixels in flight is covered by ``reset_core`` and
``resets_both``, in which LIMITED must read 0 after the reset.

After the case's stream has drained, the run sends pixels of its own under
the same maps and does not compare their output. Under the case's matrix
an input channel of 3813 or more is over full scale, so the bench marks
LIMITED for such a pixel from its input. Four pixels set every sticky bit
within about 510 cycles: a pixel discarded between frames, a ``tuser``
pixel of 4095 that becomes the limited pixel (0, 0), an early ``tuser``
and a ``tlast`` in column 1. The two steps that use them are given below.

====  ========================================  ==================================================
Step  Stimulus                                  Check
====  ========================================  ==================================================
9     every sticky bit set, then a STATUS       bits 4 to 2 kept after the write to bit 5, and
      write of 1 to bit 5 alone and, with the   LIMITED kept after the write to bits 4 to 2
      bits set again, one of 1 to bits 4 to 2
      alone, first directly and then right
      behind a BLEND_CYCLES read
10    186 reset trials, each with every         the outcomes of the next table
      sticky bit set and a STATUS write that
      clears bits 5 to 2
====  ========================================  ==================================================

In step 10, ``rst_n`` alone, ``presetn`` alone or both fall, each held
for its minimum length (25 ns and 20 ns), at a time from 1.8 ns before the
setup edge of the write to 59.5 ns after it. Each kind gets one trial in
every ``clk`` cycle of that span, with the fraction of the cycle drawn, so
the falls cover the raise of the request, its capture, the acknowledge,
the completion and the return of the handshake. Each trial also draws its
start state: the input between frames, in a window or in a frame of
pixels below full scale, up to two APB register accesses, and in one trial
of three a BLEND_CYCLES read right ahead of the write, so that the write
starts while the core is busy and raises its request later from the
staged clear bits. The outcomes that the bench accepts are taken from the
interface description (sections 4.3, 5.2 and 7) and are given below.

=============  ================================================================================
Reset          Accepted outcome
=============  ================================================================================
``rst_n``      The write ends OKAY only if it completes by the second ``pclk`` edge after the
               fall, and otherwise with ``apb_pslverr``. A STATUS read loaded from 15 ns after
               the fall until the rise, and one set up in the first cycle after the rise, read
               00000001.
``presetn``    The write ends OKAY or, cut by the reset, without a response, never with
               ``apb_pslverr``. A request raised before the APB reset is captured and performed,
               so a write that started alone has cleared bits 5 to 2 even when it ended without
               a response. Behind the read its request may not yet have been raised when the
               reset withdraws it, so the bits must then be either all clear or all kept.
Both           Bits 5 to 2 are clear after the core reset, whatever the write's end.
=============  ================================================================================

From the first cycle after the reset, after ``rst_n`` where both fell, a
STATUS read and BLEND_CYCLES reads follow. The STATUS read is served and
reads 00000001 whenever CORE_RESET is 1. A BLEND_CYCLES read may fail only
if it was decoded while the core-reset flag was high, and never after
``presetn`` alone. Once the flag has fallen, bits 5 to 2 must read alike,
and clear wherever the table gives one outcome, and a STATUS write of 0
to them must leave them as they are. The tracking of section 1 checks
every read besides. The outcomes of the writes in the run are given
below.

=============  ======  ========  ====================
Reset          OKAY    PSLVERR   Without a response
=============  ======  ========  ====================
``rst_n``      54      8         0
``presetn``    43      0         19
Both           44      0         18
=============  ======  ========  ====================

Of the 19 writes that ``presetn`` cut, 11 had started alone and 8 behind
a BLEND_CYCLES read, and every one of them had cleared bits 5 to 2. The
outcome in which the bits are kept did not occur, so that branch of the
check was not exercised. In 62 trials a read in the core reset, and in 32
a read in the first cycle after it, read 00000001. The run fails unless
each kind has writes that ended OKAY and writes that the reset cut, and
unless at least one write that started alone was withdrawn by ``presetn``
and both kinds of read were checked. The run prints::

    BENCH limited: reset sweep of 186 trials, -1.8 to 59.5 ns from the setup edge of a STATUS write that clears bits 5 to 2
    BENCH limited: rst_n: 54 OKAY, 8 PSLVERR, 0 without a response
    BENCH limited: presetn: 43 OKAY, 0 PSLVERR, 19 without a response
    BENCH limited: both resets: 44 OKAY, 0 PSLVERR, 18 without a response
    BENCH limited: presetn withdrew 11 writes and cleared bits 5 to 2 in each; behind a read 8 withdrawn writes cleared them and 0 kept them
    BENCH limited: 62 STATUS reads in the core reset and 32 in the first cycle after rst_n read 00000001

Steps 9 and 10 were each seen to fail on a fault of their own, in scratch
copies of the RTL of release 1.1. The results are given below. The other
runs of release 1.1's bench pass with the first and third fault.

==========================================  ====================================
Fault                                       ``limited``
==========================================  ====================================
A write of 1 to bit 5 also clears DISCARD   fails in step 9, STATUS 00000018
(``status_clear_q[0]`` takes ``data_q[3]``  after the write of 1 to bit 5
as well)
``sticky_q[3]`` kept through the core       fails in step 10, STATUS 00000020
reset (``reset_core`` and ``resets_both``   after ``rst_n`` at -1.75 ns
fail as well)
The core's request synchronizer fed with    fails in step 10, STATUS 0000003e
``req & presetn``, so ``presetn``           after ``presetn`` at -0.61 ns that
withdraws a request before its capture      ended without a response
==========================================  ====================================

2.3 Frame start in a blend job
------------------------------

A frame start aborts the blend work in progress (specification, section
5.2), and the frame-start job starts from phase 0 of node 0 in row 0. In
the ``frames`` run, frames 1 to 15 each end with the first 2 to 46 pixels
of line 2, and the next frame's early ``tuser`` comes on the pixel after
them, while the engine issues the strip job that line 2 started. The cut
columns are three apart plus the frame's index modulo three (wuc Test
Vectors, section 6). A scratch copy of the RTL that printed the sequencer
state at each frame start, run with ``make bench-frames``, showed every one
of the 15 aborts with the engine busy on that job, at nodes 0 to 15, and
five of them in each of phases 0, 1 and 2.

A frame start that left the phase as it was would start node 0 of row 0
in that phase. The row-0 words of the skipped phases, and the strip of
line 0 that is written from them, would then hold the aborted job's
values, and since each frame has its own weights these reach the next
frame's output. With ``phase_q <= 3'd0`` removed from the frame-start
branch of ``wuc_blend`` in a scratch copy of the RTL, the ``frames`` run
passed on the vectors without line 2 and failed on the current vectors at
the first frame after an abort in phase 1::

    BENCH FAIL frames: cycle 17171, 17171.00 ns: output pixel 3850 (line 0, column 8 of the output): expected 05700000, got 00000000

3 Figures
=========

The figures measured by the testbench are given below. The grade's runs
at 0.909 ns give the same cycle counts.

========================  ======================  ============  =============
Figure                    Limit                   Result        Run
========================  ======================  ============  =============
Line time, gapless        1920 cycles             1920 cycles   ``workload``
Pixel latency             14 cycles               11 cycles     every run
Frame-start blend         216 cycles              104 cycles    ``workload``,
(BLEND_CYCLES)                                                  ``frames``, ``apb``
Bench time, 12 runs       40 s                    15.6 s        all
========================  ======================  ============  =============

The wall-clock times of the function checks on the sources of release 1.0
were measured on the shared machine with four jobs, before and after
``frame_end`` was added, and are given below. The ``frame_end`` run is the
costliest part of them.

==================================================  ============  ============
Step                                                Before        After
==================================================  ============  ============
``python3 model/gen_cases.py``                      19.7 s        108 s
``make -j 4 bench``, build and runs                 28.8 s        47.5 s
Runs within it                                      3.9 s         22.0 s
Sign-off, ``--only bench,coverage,mutants -j 4``    3 min 6 s     3 min 50 s
RTL simulation reported by sign-off                 3.8 s         21.6 s
==================================================  ============  ============

On those sources the model computed ``frame_end`` in 97 s, about 38 ms a
line, and held 1.1 GB while it did. On the current sources the runs of one
``make bench`` took 15.6 s, and the block's sign-off function checks
(``--only lock,design,bench,coverage,mutants -j 6``) took 2 min 42 s of
wall-clock time with 16.9 s of RTL simulation. In CI the model
checks, the vector regeneration and the function and four-state checks of
the block and of the grade run one after another beside the grade's flow
through placement. The length of the whole CI job on the current sources
was not measured.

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
output. It was measured before the pixels of line 2 (section 2.3) were
added and has not been measured again; lines 0 and 1 are unchanged. The
result is given below.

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

Line and branch coverage are measured by sign-off over all runs, on the
block's RTL and on the grade's. The results are given below.

==========  ======  ===================  ===================
Measure     Limit   Block                1.1 GHz grade
==========  ======  ===================  ===================
Lines       90%     99.6% (758 of 761)   100% (785 of 785)
Branches    90%     98.4% (303 of 308)   98.7% (303 of 307)
==========  ======  ===================  ===================

The lines and branches that no run reaches are listed below.

=====================  ===================================================
Place                  Reason
=====================  ===================================================
``wuc_cdc``, the       the ``test_mode`` arm of each select, used only in
selects of             scan test (four branches)
``core_rst``,
``apb_rst``,
``core_stop`` and
``apb_stop``
``wuc_axis_in``        a held pixel that carries ``tuser`` and ``tlast``
``release_held &``     and ends its own line at release (interface
``frame_stop``         description, section 2.2), one branch and its
                       three lines
=====================  ===================================================

The grade's input stage holds its states one-hot and has no branch of its
own for the held pixel that ends its line, which no run reaches there
either. Its only unreached branches are the four ``test_mode`` arms.

6 Mutants
=========

6.1 Default draw
----------------

Sign-off draws 30 mutants over all modules and 20 in control logic and
counts those that make a run fail. A mutant that sign-off proves
equivalent to the RTL is not counted, and each draw below had one. The
results on the block's RTL and on the grade's are given below.

=====================  =================  =================  ========
Draw                   Block              1.1 GHz grade      Bar
=====================  =================  =================  ========
All modules            28 of 30 (93.3%)   28 of 30 (93.3%)   85%
Control logic          20 of 20 (100%)    20 of 20 (100%)    70%
=====================  =================  =================  ========

Both draws have the same two survivors, which are given below.

========  ==============================================  ===========================
Mutant    Change                                          Outcome
========  ==============================================  ===========================
2         ``armed_q`` loaded with 1 in the core reset     passes the bench, caught by
          (``wuc_cdc``)                                   the four-state check, 6.3
7         ``blend_flight[3]`` inverted in the lane clock  unreachable, section 6.2
          gate's enable (``wuc_blend``)
========  ==============================================  ===========================

Three mutants of the block's draw are caught in the ``frames`` run. Mutant 0
inverts bit 2 of the carry word in the final add of lane 0
(``wuc_blend_lane``, ``total``), which changes the sum by plus or minus
4 and needs a sum within 4 of a tie (section 4.2). Mutants 23 and 24
stick bit 14 of ``a & b`` (lane 1) and of ``a & c`` (lane 0) at 0 in the
grid-3 term ``level3a``. They change the sum by 2^15 and need a grid-3
weight with several bits set.

6.2 Lane clock gate enable
--------------------------

The lane pipeline runs on a gated clock whose enable is the OR of
``blend_flight[6:1]``, the blend operations (not interpolations) in
stages 1 to 6. Mutant 7 inverts bit 3 in that OR, which gives a
different enable only when no blend operation is in flight, where the
mutant opens the gate, or when stage 3 holds the only one, where the
mutant closes it. Neither changes an output for any legal input.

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
mutant thus changes power, not function. Sign-off's equivalence proof
does not show it equivalent, so the mutant stays on the list of
survivors.

6.3 Reset of ``armed_q``
------------------------

Mutant 2 loads ``u_cdc.armed_q`` with 1 in the core reset in place of 0,
so that the core takes a request that is already high when its reset
ends. The only state that gives such a request is the power-up state of
the APB side with ``u_apb.req_q`` at 1 and ``u_apb.wait_q`` at 0, in which
the core-reset flag never withdraws the request. The bench's ports cannot
make that state, so every run passes with the mutant and it stays a
survivor of sign-off's count. Sign-off's equivalence proof does not show
it equivalent either.

The four-state check of section 9 deposits that state and catches the
mutant outside sign-off. In a scratch copy of the RTL with the mutant it
failed in all six of its stale-request trials, at each of the four
``presetn`` times and with each of the three commands.

6.4 Second draw
---------------

A second draw (``--seed 2``) was run on the sources of release 1.0, three
times as the case set grew (the check of mutant 104 below in the ``apb``
run, then ``frame_end``), and once on those of release 1.1. It has not
been run on the current sources. The results are given below.

=====================  =================  =================  =================  =================  ========
Draw                   1.0, first run     With the check     With frame_end     Release 1.1        Bar
=====================  =================  =================  =================  =================  ========
All modules            29 of 30 (96.7%)   29 of 30 (96.7%)   29 of 30 (96.7%)   29 of 30 (96.7%)   85%
Control logic          18 of 20 (90%)     19 of 20 (95%)     20 of 20 (100%)    20 of 20 (100%)    70%
=====================  =================  =================  =================  =================  ========

Its survivors are given below. On release 1.1 only mutant 14 survived.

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

6.5 Mutants of the LIMITED logic
--------------------------------

The default draw has no mutant in the LIMITED logic, so 40 mutants of it
were made by hand on the RTL of release 1.1, in the manner of
sign-off's: each bit of its terms inverted or stuck, and each of its
registers stuck or without its reset. They were placed in a scratch copy,
selected one at a time, and run through the runs of release 1.1's bench
without steps 9 and 10 of the ``limited`` run until one failed. They have
not been run on the current sources. The results are given below.

=================  ========  ======  ============================================
Module             Mutants   Caught  First failing run
=================  ========  ======  ============================================
``wuc_limiter``    5         5       ``limited``
``wuc_axis_in``    10        10      ``limited``, ``reset_core`` for the lost
                                     reset of ``sticky_q[3]``
``wuc_cdc``        9         8       ``limited``
``wuc_apb``        16        16      ``limited``
=================  ========  ======  ============================================

The clear-wins form of bit 3, ``(sticky | set) & ~clear``, fails sweep
trial 8 with LIMITED 0 and DISCARD 1.

The one survivor is ``u_cdc.status_clear_q[3]`` without its reset, which
changes no output. While the core is in reset, ``sticky_q`` is held at 0.
In the first cycle after it, the stale clear bit acts on a sticky bit of
0 whose set term is 0, because stage 6 was reset too, and the register
takes its normal value at the end of that cycle.

7 Not covered
=============

The ``frame_end`` run covers one whole frame, so the frame end after
line 1919 and the window that follows are simulated, and node rows 3 to
15 reach the output on its lines of flat color. A scratch copy of the RTL
that reads map row 4 in place of row 3 passed every other run and failed
``frame_end`` by CRC from output line 258 on. The flat lines are checked
by CRC only, so a failure there names the line and not the pixel.

Scan test mode is not run by the testbench. The runs of release 1.0,
``frame_end`` included, passed at gate level on the synthesized and the
final netlist from three random starts and from all ones in the sign-off
runs ``signoff-4`` and ``signoff-5``, and ``frame_end`` takes about two
and a half minutes for each start there. The current bench has not been
run at gate level, on the block's netlists or on the grade's.

The reset checks of section 2.1 and section 9 have the following limits:

- After ``presetn`` falls, an APB transfer at the edge at which the
  registers clear cannot be seen at the ports. An access whose setup
  phase ends by the second edge completes at the third in the RTL of
  release 1.1 and in the current RTL alike. Only the edge at which the
  registers clear moved, so the WEIGHT1 sweep of ``reset_apb`` checks
  the outcome and not that fault.
- Whether a held commit is performed once or not at all is seen for map
  commits only in the final map contents, through the next frame, and for
  weight commits only through the last held commit, on whose weights the
  frame runs.
  The other held commits are judged by ``apb_pslverr``, their completion
  time and register reads.
- The BLEND_CYCLES read sweep of ``reset_core`` shows a cleared
  acknowledge word only as a read of 0. The mixed word that gate timing
  can give does not arise in zero-delay RTL simulation.
- The four-state check deposits the stale request 4.8 ns after ``rst_n``
  falls, once the core is in reset, and not from time zero as at
  power-up.
- With ``+seed=3`` or ``+seed=5``, ``reset_core`` fails with ``bench:
  commit set up at 15652.85 ns, planned 15647.85 ns``, because Verilator
  drops one ``pclk`` falling edge at 15645.35 ns and the master sets the
  commit up one cycle late. The runs of ``design.json`` use the default
  seed and do not meet it. The bench without the tests of section 2.1
  fails in the same way. This fault of the bench is open.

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

9 Four-state check
==================

``make xcheck`` runs ``tb/wuc_xcheck_tb.v`` on the block's RTL in Icarus,
with unknown initial values, and ``make grade-xcheck`` runs it on the
grade's. CI runs both, and ``make signoff`` runs the block's. Each domain
is checked once its synchronized reset has acted: ``s_axis_tready`` and
the APB outputs from the third edge of the domain's clock after its reset
falls, and the pixel output, which the reset clears, from the fourth.
After the reset the check reads ID, STATUS, BLEND_CYCLES, WEIGHT0,
MAP_ADDR and MAP_COMMIT through APB. It checks ``apb_prdata`` in every
cycle in which ``apb_pready`` is low, and each read task checks it in the
completion cycle, in which ``apb_pready`` is high, so the data of a STATUS
read and of an ID read must be known as they are.

The check then makes the stale request of section 6.3 six times. ``rst_n``
falls, and 4.8 ns later, with the core in reset, ``u_apb.req_q`` is set
with ``wait_q`` at 0 and a command and data that no access wrote.
``presetn`` falls 12 to 22 ns after ``rst_n`` and rises after it, so that
the core leaves reset ahead of the APB side. The trials use the weight
command at four ``presetn`` times and the map and STATUS commands at one.
In each the core must never take the request, and the committed weights
must stay at their reset values 4096, 0, 0, 0. On the RTL of release 1.1
the check fails with "stale command 1 taken by the core". On the current
RTL ``make xcheck`` passes.

The check of release 1.1 failed on three further bad inputs on the RTL
of that release: a scratch copy in which ``sticky_q[3]`` keeps its value through the
core reset, and scratch copies of the check that force an X into
``u_cdc.u_status_sync.stage2_q[4]`` and into bit 0 of the APB read mux
(``u_apb.read_data[0]``) from 100 ns on. The first two failed at the
STATUS read, and the third at every read whose data passes that mux, the
ID read first::

    XCHECK FAIL: apb_prdata of a read unknown at 285.35 ns (apb_paddr 004)
    XCHECK FAIL: apb_prdata of a read unknown at 270.35 ns (apb_paddr 000)
