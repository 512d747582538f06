.. ===========================================================================
.. specification.rst
.. Sumbawa-WUC block specification
.. ===========================================================================

==================================================
Sumbawa-WUC Waveguide Uniformity Compensator
==================================================

1 Design
========

The Sumbawa-WUC waveguide uniformity compensator is the per-eye color
correction block of the AR display processor. One instance drives a
1920x1920 micro-LED panel at up to 200 Hz. Every pixel is multiplied by a
3x3 color matrix that is interpolated from four calibration grids, scaled
back under full scale by the headroom limiter, and dithered from 12 to 10
bits by Floyd-Steinberg error diffusion.

The block is one flat macro named ``wuc`` on ASAP7, closed at 1.0 GHz at
the SS corner (0.63 V, 100 C). It holds about 47,600 standard cells and
eight SRAM macros (section 8.5). The ports, registers and every outcome that can be seen
from outside are given in the interface description.
This document gives the function, the arithmetic, the pipeline, the
floorplan, the clocking and the budgets of release 1.2 (section 13).
Section 14 gives the 1.1 GHz grade, release 2.0.

The data flow is as follows. Calibration maps are written over APB into
four map SRAMs. At each frame start the blend engine weights the four grids
by the pupil position and writes node rows of blended coefficients. For
every line it interpolates a line strip between two node rows. The pixel
path interpolates nine coefficients for each pixel along the strip, applies
the color matrix, limits the result to full scale and dithers it to the
10-bit output.

2 Ports
=======

The signal ports are listed in the next table. The output stream has no
``tready``, because the display controller accepts a pixel in every cycle.

=====================  =====  =====  ====================================
Port                   Dir    Width  Function
=====================  =====  =====  ====================================
``clk``                in     1      core clock, 1.0 GHz
``rst_n``              in     1      core reset, active low
``s_axis_tdata``       in     36     input pixel, red 35:24, green 23:12,
                                     blue 11:0
``s_axis_tvalid``      in     1      input pixel valid
``s_axis_tuser``       in     1      first pixel of a frame
``s_axis_tlast``       in     1      last pixel of a line
``s_axis_tready``      out    1      input pixel accepted
``m_axis_tdata``       out    30     output pixel, red 29:20, green 19:10,
                                     blue 9:0
``m_axis_tvalid``      out    1      output pixel valid
``m_axis_tuser``       out    1      first pixel of a frame
``m_axis_tlast``       out    1      last pixel of a line
``pclk``               in     1      APB clock, 200 MHz
``presetn``            in     1      APB reset, active low
``apb_paddr``          in     12     byte address
``apb_psel``           in     1      select
``apb_penable``        in     1      access phase
``apb_pwrite``         in     1      write
``apb_pwdata``         in     32     write data
``apb_prdata``         out    32     read data
``apb_pready``         out    1      access complete
``apb_pslverr``        out    1      access failed
``test_mode``          in     1      scan test mode
``scan_en``            in     1      scan shift enable
``scan_in``            in     8      scan chain inputs
``scan_out``           out    8      scan chain outputs
=====================  =====  =====  ====================================

The block has 176 signal pins.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The two clocks are asynchronous to each other. Their periods and
uncertainties are given below.

=========  =============  ==============  ===============  ================
Clock      func period    shift period    Setup uncert.    Hold uncert.
=========  =============  ==============  ===============  ================
``clk``    1.0 ns         10 ns           30 ps            8 ps
``pclk``   5.0 ns         10 ns           150 ps           8 ps
=========  =============  ==============  ===============  ================

Every register of the pixel path, the blend engine and the map store is on
``clk``. The APB slave is on ``pclk``. All traffic between the domains
passes through the crossing unit (section 8.2).

3.2 Resets
----------

Every flip-flop has a synchronous reset or none, because the ASAP7 scan
flip-flops have no asynchronous reset. Each reset port can fall at any
time and enters its domain through a two-stage synchronizer of plain
flip-flops and a third register, whose output is the domain's
synchronized reset. A stop taken from the second synchronizer stage and
the third register holds the register of ``s_axis_tready`` and the APB
response registers at zero, and keeps the APB slave from starting an
access, from one edge before the synchronized reset is asserted until it
is released. No port therefore accepts a transfer while its domain is in
reset (interface description, section 7). In test mode the synchronizers
and the third register are bypassed and the port drives the domain reset
directly, so that scan patterns control it.

Each reset must be held low for a minimum time, given below. The need is
three cycles of the other domain's clock, which lets the other domain see
the reset and clear a withdrawn handshake, plus the two synchronizer
stages of the own domain. The minimum adds a margin of one cycle of the
slower clock. Both clocks must run while a reset is low.

===========  =================================  ========  ============
Reset        Derivation                         Need      Minimum
===========  =================================  ========  ============
``rst_n``    3 x 5 ns (pclk) + 2 x 1 ns (clk)   17 ns     25 ns
``presetn``  3 x 1 ns (clk) + 2 x 5 ns (pclk)   13 ns     20 ns
===========  =================================  ========  ============

A core reset alone (``rst_n``) clears the pixel path, the blend engine, the
stream state and the core half of the crossing. The block then waits
between frames. The map SRAMs and the next-line error SRAM keep their
contents, and the committed pupil weights return to their reset values.
The APB slave keeps running. While the core is in reset, every access
that needs the core ends with ``apb_pslverr`` (interface description,
section 5).

An APB reset alone (``presetn``) clears the APB registers and the APB half
of the crossing. A core-bound request that is in flight is withdrawn.
The core still performs a request that it has already taken, once, even
a map write that waits behind blend reads. The pixel stream continues
without a break.

3.3 Modes
---------

The two modes are given below. In the shift mode only ``test_mode`` is
held constant. The inputs ``scan_en``, ``rst_n`` and ``presetn`` are
timed on both 100 MHz clocks, so that the scan enable network, the clock
gates' test enables, the reset logic and every shift hop are timed and
repaired for hold.

=========  =============  ===========  ===========================================
Mode       ``test_mode``  ``scan_en``  Purpose
=========  =============  ===========  ===========================================
func       0              0            functional operation, clocks asynchronous
shift      1              timed        scan shift and capture at 100 MHz
=========  =============  ===========  ===========================================

4 Number formats and arithmetic
===============================

4.1 Formats
-----------

The formats of the main buses are given below. A signed value is in two's
complement.

==========================  =====  ==========================================
Signal                      Bits   Format
==========================  =====  ==========================================
Input channel               12     unsigned, full scale 4095
Map coefficient             12     signed, 10 fraction bits
Pupil weight                13     unsigned, 12 fraction bits (4096 = 1.0)
Blended coefficient         14     signed, 12 fraction bits
Node-row fraction           7      (line mod 128) / 128
Interpolation step          15     signed, node difference b - a
Interpolation accumulator   22     signed, k x step
Matrix output               13     unsigned, saturated to 0 and 8191
Limiter output              12     unsigned
Reciprocal                  16     unsigned, 16 fraction bits
Dither value                17     signed, 3 fraction bits
Next-line error             5      signed, 3 fraction bits, per channel
Output channel              10     unsigned
==========================  =====  ==========================================

4.2 Rounding and saturation
---------------------------

Every rounded result is rounded half up, toward plus infinity on a tie.
For a signed or unsigned integer x and a shift of n bits the result is
``rnd(x, n) = floor((x + 2^(n-1)) / 2^n)``, computed at full width as
``(x + 2^(n-1)) >>> n``. Every sum is formed at full width before it is
rounded, and a result that can leave its format is saturated to the
format's limits. A result that cannot leave its format by construction
has no saturation, and the sections below say which.

4.3 Blend
---------

Each map holds nine 12-bit coefficients ``m[g][n]`` for every node, where
g is the grid (0 to 3) and n the coefficient index. Index n = 3i + j
multiplies input channel j into output channel i, with channels in the
order red, green, blue. With the four latched pupil weights ``w[g]``, the
blended coefficient of a node is::

    c = sat14( rnd( w[0] m[0][n] + w[1] m[1][n] + w[2] m[2][n] + w[3] m[3][n], 10 ) )

where sat14 limits to -8192 and 8191.

4.4 Node-row interpolation
--------------------------

Line y lies between node rows ``r = y >> 7`` and ``r + 1``, with the
fraction ``f = y & 127``. The strip coefficient of node column c is::

    s = a + rnd( f (b - a), 7 )

where a is the blended coefficient of row r and b that of row r + 1. The
difference b - a needs 15 bits and the product f (b - a) 22 bits. The
result lies between a and b, so it needs no saturation. For f = 0 the
strip equals row r.

4.5 Pixel interpolation
-----------------------

Pixel column x lies in interval ``c = x >> 7`` between node columns c and
c + 1, at ``k = x & 127``. With a and b the strip coefficients of those
nodes, the pixel's coefficient is::

    p = a + rnd( k (b - a), 7 )

The interpolator forms the result exactly as a running sum. The step
``b - a`` is 15 bits signed, and the accumulator is 22 bits signed. At
k = 0 the accumulator is preset to ``128 a + 64``, and it adds the step
once for each column, so it holds ``128 a + 64 + k (b - a)`` and its bits
20:7 are p with no rounding adder. The result lies between a and b and
needs no saturation. Note that an accumulator that holds k (b - a) alone
needs 22 bits for 127 x 16383 = 2,080,641, and one of 21 bits overflows
for any step whose magnitude exceeds 8256.

4.6 Color matrix
----------------

With the 12-bit input channels ``v[j]`` and the nine pixel coefficients
``p[n]``, each output channel of the matrix is::

    u[i] = sat13u( rnd( p[3i] v[0] + p[3i+1] v[1] + p[3i+2] v[2], 12 ) )

where sat13u limits to 0 and 8191. Each product is 26 bits signed, and
the sum of three is 28 bits. Values above 4095 are headroom, which the
limiter removes.

4.7 Headroom limiter
--------------------

The limiter finds ``M = max(u[0], u[1], u[2])``. When M is at most 4095
the three channels pass unchanged. When M exceeds 4095 all three channels
are scaled by the same tabulated reciprocal, so that their ratios, and
thus the hue, are kept. The table has 128 entries, indexed by
``t = (M >> 5) & 127``, and each entry is::

    R[t] = floor( 4095 x 65536 / (4096 + 32 t + 31) )

The limited channel is::

    l[i] = rnd( u[i] R[t], 16 )

R[t] is the reciprocal of the largest M in its bin, so that l[i] never
exceeds 4095 and needs no saturation. R[0] is 65027 and R[127] is 32763.

Each valid pixel with M above 4095 sets the sticky status bit LIMITED as
it leaves stage 6 (section 7.1). The stage holds a scale of 65536 for a
pixel that passes unchanged and a table entry below 65536 for a scaled
one, so bit 16 of the registered scale, inverted and qualified by the
stage's valid bit, is the set term.

4.8 Error diffusion
-------------------

Floyd-Steinberg error diffusion reduces each 12-bit channel to 10 bits,
line by line from column 0 to 1919. Each channel is processed alone. The
working value and the error carry 3 fraction bits, that is, units of one
eighth of an input step.

For pixel (x, y) the incoming error is::

    E = rnd( 7 e(x-1, y) + e(x-1, y-1) + 5 e(x, y-1) + 3 e(x+1, y-1), 4 )

where e is the stored error of a pixel. An error outside the line (x = -1
or x = 1920) and every error of the line above line 0 count as zero. The
working value, the output and the new error are::

    d = 8 l + E
    q = min( floor((d + 16) / 32), 1023 )
    e(x, y) = min( d - 32 q, 15 )

E lies in -16 to 15, and d in -16 to 32775, so q is never negative and
needs no lower clamp. Unless q is clamped at 1023, ``d - 32 q`` lies in
-16 to 15 by construction. The error is limited to 15 only where q is
clamped, at the top of the range. Below zero, q is 0 and the error is d
itself.

The error of the left neighbour reaches the next pixel of the line in one
cycle (section 7). The errors of the line above come from the next-line
error SRAM, which holds one 5-bit error for each channel and column.

5 Frame and line timing
=======================

5.1 Stream states
-----------------

The input side is in one of three states, given below.

==============  =================  ============================================
State           ``s_axis_tready``  Behaviour
==============  =================  ============================================
Between frames  low, pulsed        waits for a pixel with ``tuser`` and
                                   discards every other pixel
Window          low                250-cycle frame-start window, in which the
                                   blend engine prepares the first rows and
                                   strip
In frame        high               one pixel a cycle, 1920 lines of 1920
                                   pixels
==============  =================  ============================================

Between frames, ``s_axis_tready`` is low. A pixel with ``tuser`` low that
is presented in a cycle with ``tready`` low raises ``tready`` for the next
cycle alone. The source holds the pixel, as AXI4-Stream requires, so the
pixel transfers in that cycle and is discarded, and the sticky status bit
DISCARD is set. A source that is mid-frame after a reset therefore never
stalls, and its pixels are discarded at one in two cycles.

A pixel with ``tuser`` high, presented between frames, is not accepted at
once. The cycle in which it is first seen is cycle 0 of the frame-start
window. The committed pupil weights latch in cycle 0, so that the whole
frame uses one set. ``s_axis_tready`` rises in window cycle 250, the
pixel transfers in that cycle as pixel (0, 0), and the block is in frame.
Its latency is then that of every other pixel.

In frame, ``s_axis_tready`` is high. The source may insert gaps, which pass
through to the output. The block counts columns and lines. After the
transfer of pixel (1919, 1919) ``s_axis_tready`` falls in the next cycle
and the block is between frames.

5.2 Stream errors and recovery
------------------------------

The block recovers from every stream error by itself, as given below.
Each error sets a sticky status bit. Pixels that were accepted before the
error are processed and leave the output as usual.

========================  ===============  ====================================
Error                     Status bit       Recovery
========================  ===============  ====================================
Pixel without ``tuser``   DISCARD          discarded, as in section 5.1
between frames
``tlast`` on a column     LINE_ERROR       the pixel is processed; the frame
below 1919                                 ends and the block is between frames
No ``tlast`` on           LINE_ERROR       the pixel is processed; the frame
column 1919                                ends and the block is between frames
``tuser`` in frame, on    EARLY_FRAME      the pixel is accepted and held; the
any pixel but (0, 0)                       frame ends and a window starts, the
                                           line that it ends is not checked,
                                           and the held pixel's own line is
                                           checked at its release, as pixel
                                           (0, 0)
========================  ===============  ====================================

An early ``tuser`` transfers, because ``tready`` is high in frame. The
pixel is held in the input register, and the cycle after its transfer is
window cycle 0. At the end of window cycle 250 the held pixel enters the
pixel path as pixel (0, 0), and ``s_axis_tready`` rises in window cycle
251. The held pixel's latency is therefore about 262 cycles, and the
latency limit applies to conforming streams only.

A frame start aborts any blend work in progress. The output tags pass
through with each pixel: ``m_axis_tuser`` and ``m_axis_tlast`` are the
input's ``tuser`` and ``tlast`` of the same pixel.

5.3 Blend schedule
------------------

The blend work is counted in lane operations. A blend is one coefficient
summed over the four grids (section 4.3), and an interpolation is one
coefficient between two node rows (section 4.4). A node row has 16 nodes
of nine coefficients, 144 in all. The blend engine has ``LANES`` lanes
(2 to 4), and each lane issues one operation a cycle. The lanes take the
nine coefficients of one node together, so a node takes ceil(9 / LANES)
cycles. The work and its issue cycles are given below.

====================================  ==========  =======  =======  =======
Work                                  Operations  2 lanes  3 lanes  4 lanes
====================================  ==========  =======  =======  =======
Frame start: rows 0 and 1             288         160      96       96
Each line y below 1919: strip y + 1   144         80       48       48
Lines 0, 128, ..., 1664: row r + 2    144         80       48       48
====================================  ==========  =======  =======  =======

The strip of line 0 has a fraction of 0, so it equals row 0. The blend
tail writes it from the row-0 results as they leave the lanes, with no
interpolation. Rows 0 and 1 and the strip of line 0 are written within
216 cycles of the weight latch at two lanes, and within 108 at four,
pipeline fill included. The blend pipeline from the map read to the
row-store write is eight cycles, so the last write comes
``32 ceil(9 / LANES) + 8`` cycles after the latch: 168 at two lanes and 104
at three or four. The status register BLEND_CYCLES gives the number of
cycles from the weight latch (cycle 0) to the cycle of the last of these
writes. Until that write it counts up from the latch, so an earlier read
returns the cycles so far. ``LANES`` is 3, set from the first synthesis
(``runs/``).

Each line's work starts when pixel (0, y) transfers. The engine first
writes the strip of line y + 1, which needs rows r and r + 1 of that line,
and then, on lines 0, 128 and so on up to 1664, node row
``(y >> 7) + 2``. Line 1919 starts no work. With a gapless source a line
lasts 1920 cycles, against at most 2 x 80 cycles of work and its fill.
The panel's 250-cycle line blanking makes a line 2170 cycles, so a frame
takes 4.17 ms (240 Hz), and 200 Hz leaves vertical blanking.

6 Memories
==========

The eight SRAMs are the kit's fakeram macros. Their simulation models are
the project's own (``tb/macros``), because the kit ships none for
``fakeram7_64x256`` and one with other ports for ``fakeregfile_64x64``.
Their Liberty is typical only, so timing through them carries a 10%
derate and is marked as an estimate. The instances are listed below.

==============  =====================  ========  ===========  ===================================
Instance        Macro                  Words x   Ports        Content
                                       bits
==============  =====================  ========  ===========  ===================================
``map0`` to     ``fakeram_256x128``    256x128   one          grid g, node ``row*16+col``, nine
``map3``                                                      coefficients in bits 107:0
``rows_even``,  ``fakeregfile_64x64``  64x64     read, write  blended node rows, two slots of
``rows_odd``                                                  32 words, two words a node
``strip``       ``fakeram7_64x256``    64x256    one          line strips, four slots of 16
                                                              words, one word an interval
``errline``     ``fakeram_256x128``    256x128   one          next-line errors, eight columns a
                                                              word, 240 words a line
==============  =====================  ========  ===========  ===================================

The word layouts are as follows.

- Map word: coefficient n in bits ``12n+11 : 12n``, bits 127:108 zero.
- Node value: coefficient n of a blended or strip node in bits
  ``14n+13 : 14n`` of a 126-bit value.
- Row word: node c of row r is at address ``{slot, c, h}``, where the slot
  is ``(r >> 1) & 1`` and h selects the half. Half 0 holds bits 63:0 of
  the node value and half 1 bits 125:64. Even rows are in ``rows_even``
  and odd rows in ``rows_odd``, so row r + 2 is written while rows r and
  r + 1 are read.
- Strip word: interval c of line y is at address ``{y & 3, c}``. Bits
  125:0 hold node c and bits 251:126 node c + 1. Words 15 of each slot and
  bits 255:252 are unused.
- Error word: columns 8w to 8w + 7 are at address w (0 to 239). Column
  8w + m holds its red, green and blue errors in bits ``15m+14 : 15m+10``,
  ``15m+9 : 15m+5`` and ``15m+4 : 15m``. Bits 127:120 are zero.

The errors are read and written in place. For each group of eight
columns the dither reads the word of the next group and writes the word
of its own group, in slots keyed to the column (section 7.2).

Every SRAM wrapper holds chip enable low while ``scan_en`` is high.

7 Pixel path
============

7.1 Pipeline
------------

The pixel path moves one stage a cycle and never stalls. A cycle without
an input pixel leaves an empty slot that passes to the output. The stages
are given below, numbered as the cycle after the input transfer in which
the pixel's value is held in that stage's registers.

=====  ================  =====================================================
Stage  Unit              Content
=====  ================  =====================================================
1      input, interp.    input register; nine pixel coefficients
2      matrix            partial products of the nine multipliers as sum and carry words
3      matrix            nine products
4      matrix            sums of three products
5      matrix            rounding and saturation, 13-bit channels
6      limiter           channels, maximum, reciprocal
7      limiter           the three limiter products as sum and carry words
8      limiter           scaled channels before rounding
9      dither            levels and the error sum of the line above, precomputed
10     dither            quantized channels and new errors (one-cycle loop)
11     output            output register
=====  ================  =====================================================

The latency from the input transfer to the output pixel is 11 cycles,
against the limit of 14. Register names keep the stage number as a prefix
(``s5_``, for example), and a register that holds one channel ends in
``_r``, ``_g`` or ``_b`` before its ``_q``. The floorplan script finds the
matrix, limiter and dither registers by these names.

7.2 Dither and next-line errors
-------------------------------

The error loop of section 4.8 closes in stage 10. For each channel the
stage-9 registers hold the sum ``e(x-1, y-1) + 5 e(x, y-1) + 3 e(x+1, y-1)``
of the line above with the rounding offsets already added, the level and
the level plus one, and a clamp flag. Stage 10 adds ``7 e(x-1, y)`` from
its own register, chooses the output level, and forms the new error, all
in one cycle. The incoming error is zero at column 0.

The error SRAM is accessed when a pixel is in the output stage (stage
11), keyed to its column. A pixel in column ``8w + 3`` reads word
``(w + 1) mod 240``, which holds the line above for the next group; a
pixel in column ``8w + 7`` writes word w with the errors of its group.
Two pixels never hold one stage in one cycle, so a read and a write never
meet. The read of word ``w + 1`` comes at least two cycles before pixel
``8w + 7`` needs it in stage 9, and the word for column 0 of a line is
read by column 1915 of the line before. On line 0 the read data is
replaced by zeros.

8 Units
=======

8.1 Unit list
-------------

The units are listed below in the order of the data flow. Each is one
module in its own file under ``rtl/``.

=====================  ======  ===========================================================
Module                 Clock   Function
=====================  ======  ===========================================================
``wuc``                both    top level
``wuc_apb``            pclk    APB3 slave, registers, weight and map-write staging
``wuc_cdc``            both    request and acknowledge handshake, status synchronizers,
                               reset synchronizers
``wuc_map_store``      clk     four map SRAMs, APB map writes against blend reads
``wuc_blend``          clk     sequencer, ``LANES`` lanes, blend tail, row store, strip
``wuc_blend_lane``     clk     one lane: four weight multipliers and their sum
``wuc_blend_tail``     clk     node-row interpolation, strip and row writes
``wuc_axis_in``        clk     stream states, input register, column and line counters
``wuc_interp``         clk     nine pixel coefficients by running sums along the strip
``wuc_matrix``         clk     nine 14x12 multipliers and three sums
``wuc_limiter``        clk     maximum of three, reciprocal table, three multipliers
``wuc_dither``         clk     error diffusion to 10 bits, next-line error SRAM
``wuc_axis_out``       clk     output register
``wuc_sync``           any     two-stage synchronizer
``wuc_icg``            any     clock gate with test enable
``wuc_ram_256x128``    clk     wrapper of ``fakeram_256x128``
``wuc_ram_64x256``     clk     wrapper of ``fakeram7_64x256``
``wuc_rf_64x64``       clk     wrapper of ``fakeregfile_64x64``
=====================  ======  ===========================================================

8.2 Crossing
------------

All traffic from the APB side to the core uses one four-phase request and
acknowledge handshake. The APB side raises the request with a command
(map write, weight commit, status clear, counter read). The command and
its data are held in APB registers that do not change until the access
ends. The core synchronizes the request in two stages, captures the
command and data, performs it and raises the acknowledge. The APB side
synchronizes the acknowledge, ends the access and drops the request, and
the core drops the acknowledge. After its own reset the core captures a
request only once it has seen the synchronized request low (interface
description, section 5.2).

The acknowledge of a BLEND_CYCLES read carries the counter in a core
register that is loaded when the core takes the read and is held until
the core takes the next read. The register has no reset, so a core reset
never changes the word while the APB side can still take the
acknowledge, and a read that ends with ``apb_pslverr`` low returns the
count that the core took for it.

The core also returns a busy level, which is high from the capture of a
request until the acknowledge falls, through its own two-stage
synchronizer. The APB side raises a new request only while busy is low.
After an APB reset the core may still be finishing a withdrawn map write
that waits behind blend reads, with the acknowledge still low, and busy
keeps a new request from being completed by that late acknowledge.

Status crosses from the core as levels through one two-stage
synchronizer of five bits: DISCARD, LINE_ERROR and EARLY_FRAME in bits 2
to 0, IN_FRAME in bit 3 and LIMITED in bit 4. The core reset state
crosses as the level of ``rst_n`` through a two-stage synchronizer on
``pclk``, named the core-reset flag.

8.3 Blend engine
----------------

The sequencer issues one node at a time, for ceil(9 / LANES) cycles. For
a blend it reads the node from all four maps in each of these cycles, so
that the map read register needs no hold, and the lanes take the node's
nine coefficients ``LANES`` at a time from that register. The maps are
thus read in every cycle of a blend job. For an interpolation it reads
the node's two halves from ``rows_even`` and ``rows_odd`` and hands
``LANES`` coefficients a cycle to the tail's interpolators. Results are
gathered into 126-bit node values and written to the row store in two
halves, and to the strip as interval words once both of an interval's
nodes are complete.

The strip has one port. A read for the interpolator takes priority, and a
strip write that meets one waits a cycle in the tail. The interpolator
reads at most one word in 128 columns.

The lanes' pipeline registers sit behind a clock gate that opens while
the engine has work in flight.

8.4 Unit connections
--------------------

The signals between the core units are given below. All are on ``clk``
and active high, and a pulse lasts one cycle. A read port returns its data
in the cycle after the request, straight from the SRAM.

===================  =====  ======================  =============================================================
Signal               Width  From, to                Meaning
===================  =====  ======================  =============================================================
``core_rst``         1      cdc, all core units     synchronous core reset
``frame_start``      1      axis_in, blend, interp  window cycle 0: weights latch, frame work starts
``line_start``       1      axis_in, blend          cycle after pixel (0, y) enters stage 1
``line_index``       11     axis_in, blend          y, valid with ``line_start``
``status_clear``     4      cdc, axis_in            pulse, clears DISCARD, LINE_ERROR, EARLY_FRAME, LIMITED (bits 0 to 3)
``status_sticky``    4      axis_in, cdc            DISCARD, LINE_ERROR, EARLY_FRAME, LIMITED levels
``limited``          1      limiter, axis_in        a valid pixel in stage 6 is scaled, sets LIMITED
``status_in_frame``  1      axis_in, cdc            IN_FRAME level
``weight_commit``    1      cdc, blend              pulse, loads the committed weights
``weight_data``      52     cdc, blend              weight g in bits ``13g+12 : 13g``
``blend_cycles``     9      blend, cdc              BLEND_CYCLES counter
``map_rd_en``        1      blend, map_store        read one node from all four maps
``map_rd_node``      8      blend, map_store        node address
``map_rd_data``      432    map_store, blend        grid g in bits ``108g+107 : 108g``
``map_wr_req``       1      cdc, map_store          level, held until ``map_wr_done``
``map_wr_grid``      2      cdc, map_store          grid, stable while requested
``map_wr_node``      8      cdc, map_store          node, stable while requested
``map_wr_data``      108    cdc, map_store          word, stable while requested
``map_wr_done``      1      map_store, cdc          pulse, the write is performed in this cycle
``strip_rd_en``      1      interp, blend           read one strip word, always granted
``strip_rd_addr``    6      interp, blend           ``{slot, interval}``
``strip_rd_data``    252    blend, interp           the strip word
===================  =====  ======================  =============================================================

The SRAM wrappers have the ports given below. Each drives its macro's
chip enable low while ``scan_en`` is high, and names the macro instance
``ram``.

=====================  ==============================================================
Wrapper                Ports
=====================  ==============================================================
``wuc_ram_256x128``    ``clk``, ``scan_en``, ``ce``, ``we``, ``addr[7:0]``,
                       ``wdata[127:0]``, ``rdata[127:0]``
``wuc_ram_64x256``     ``clk``, ``scan_en``, ``ce``, ``we``, ``addr[5:0]``,
                       ``wdata[255:0]``, ``rdata[255:0]``
``wuc_rf_64x64``       ``clk``, ``scan_en``, ``ren``, ``raddr[5:0]``, ``rdata[63:0]``,
                       ``wen``, ``waddr[5:0]``, ``wdata[63:0]``, ``wmask[63:0]``
``wuc_icg``            ``clk``, ``en``, ``scan_en``, ``gclk``
``wuc_sync``           ``clk``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``
=====================  ==============================================================

8.5 Size
--------

The plan put the block at about 49,000 standard cells. Three lanes
synthesize to 44,259 cells, and the routed block of ``route-4`` held
45,710, about 7% under that estimate. The delivered block (``eco-6``)
holds 47,606, since the spare and tie cells add 506 and the larger hold
margin about 1,300 hold buffers. The first synthesis (``synth-1``) was
made at two lanes, and the carry-save pixel path that followed it removed
about 4,000 cells. A fourth lane would add about 4,800 cells and no
throughput, because the frame-start blend takes ``32 ceil(9 / LANES) + 8``
cycles, which is 104 at three lanes and at four (section 5.3). ``LANES``
therefore stays at 3, and the block's planned size is the measured one.
The spare cells of the integration notes come on top of it.

9 Floorplan
===========

9.1 Outline
-----------

The outline follows from 52% starting utilization. The macros cover
9,047 um2 and the cells are estimated at 7,000 um2, so the core is about
30,900 um2, or 222 um by 139 um at 1.6:1. Synthesis gave 5,852 um2 of
cells, and the core was set from it at 213.948 um by 133.920 um (1.598:1,
52.0%). This outline was frozen at RTL freeze.

9.2 Macro row
-------------

The macros stand in one row along the north edge, flush with it, and the
pixel path runs west to east in the southern band of about 53 um. The
arrangement from west to east is given below.

==================  =========================================  ===============
Place               Content                                    Orientation
==================  =========================================  ===============
northwest corner    ``strip``                                  MY, pins east
channel, 15 um      blend tail                                 
column              ``rows_even`` above ``rows_odd``           R0, pins west
pair A              ``map0``, channel of 20 um, ``map1``       R180 and MX
pair B              ``map2``, channel of 20 um, ``map3``       R180 and MX
northeast           APB registers and crossing                 
northeast corner    ``errline``                                MX, pins west
==================  =========================================  ===============

MX and R180 put each 84 um map's clock and address pins at its south end,
next to the clock trunk. The map channels hold the map read registers, the
lanes' coefficient selects and the hold buffers of the SRAM inputs. The
lanes' multipliers sit in the northern part of the pixel band, under the
maps. The southern band holds, from west to east, the input registers,
the interpolator, the matrix, the limiter, the dither under ``errline``
and the output registers at the east edge. Macro halos are 2 um.

9.3 Bit-sliced columns
----------------------

The floorplan script places the matrix, limiter and dither registers in
bit-ordered columns, one column for each pipeline stage, least
significant bit to the south and channels stacked red, green, blue from
the south. It finds them by name (section 7.1), places them before
global placement and fixes their slots. Sizing is allowed and moves are
not, and a slot check on the routed database proves it.

9.4 Pins
--------

Pins are on M4 on the west and east edges and on M5 on the north and
south edges. ``clk`` and ``rst_n`` are on the west edge within 5 um of the
southwest corner. Pixels enter west and leave east, APB is north and scan
south. Signals route on M1 to M7.

10 Clock and power
==================

10.1 Clock tree
---------------

The clock enters at the southwest corner. A placed trunk of large buffers
runs east along the boundary between the macro row and the pixel band on
M6, with branches north on M7, and the tree builder builds the leaves
under it. The SRAM clock pins hang on the register tree. The farthest
core sinks lie about 290 um from the clock pin. The targets are 350 ps of
insertion delay and 80 ps of skew at every corner, measured from the port
to every register and SRAM clock pin by the project's own script. The
``pclk`` tree is measured the same way.

10.2 Power grid
---------------

The standard-cell rails are on M1 and M2. The straps are on M9, reached
by via stacks to the rails and to the SRAMs' M4 power pins, and on M8 over
the logic band south of the macro row. M3 to M7 hold no straps. Static IR drop
must stay within 2% per rail, counting 1.5 mW for each 256x128 and 64x256 macro and 0.8 mW for each
64x64, 10.6 mW in all. The cell library is LVT and RVT, with SLVT only on
paths that need it, at most 35% of cells.

The grid is sized for 100 mW: the 10.6 mW of the SRAMs, 83 mW that the
placed cells draw at the timer's default switching activity, which
overstates a real workload, and a margin for the clock tree. At 0.63 V
this is 160 mA, or 5.5 uA per um2 of the core. The M9 straps
are 0.6 um wide, with a VDD and a VSS strap every 3.24 um. The block's
supply pins are its M9 straps, and the drop is taken with the parent
feeding each strap at points 50 um apart. The parts of the drop on one
rail are given in the next table, with the resistances of the kit (0.4
ohm a square on M9).

==========================  ===============================================  =======
Part                        Model                                            Drop
==========================  ===============================================  =======
M1 and M2 rails             one row (0.27 um) of current on 28 ohm/um, fed   0.1 mV
                            from stacks 3.24 um apart
Via stacks, M2 to M9        4.8 uA through two cut columns of 81 ohm         0.2 mV
M9 straps                   current of a 3.24 um strip, fed every 50 um      3.7 mV
Total                                                                        4.0 mV
==========================  ===============================================  =======

The total is 0.6% of the supply, which leaves the rest of the 2% for
activity above the estimate and for a sparser feed from the parent.

The SRAMs set the local drop. The sign-off power adds the figures above to
the internal power of the SRAM views, which charge every clock edge, so
each SRAM draws 4.3 to 6.3 mW in the workload. A register file is 8.36 um
wide and brings each supply out on 18 M4 pins 0.096 um wide, which the
stacks join where an M9 strap of the same net crosses them. The straps
are spaced so that at least two of each net cross every register file,
and its stacks are four cuts wide. The drops at the register files are
given below.

================================  ===============  ===============  ==========
Grid                              ``VDD``          ``VSS``          Run
================================  ===============  ===============  ==========
1.2 um straps every 6.48 um,      2.90%            2.74%            signoff-3
two-cut stacks
0.6 um straps every 3.24 um,      0.77%            1.07%            signoff-5
four-cut stacks
The same with M8 straps over      0.77%            1.07%            signoff-9
the logic band
================================  ===============  ===============  ==========

The M8 straps are 0.12 um wide and lie on every rail of the logic band,
each on a rail of its own net, so that a strap covers its rail's stack
landings and stays 0.15 um clear of the other net's straps. They join the
M9 straps through V8 cuts that fall on the stacks' own cuts. They stop 2
um below the macro row: in the channels between the macros a strap would
end inside an M9 strap, where the shifted cuts overlap the stack's
(V8.W.1). Over the SRAMs and the channels, M8 holds the stacks' landings
only. The straps leave the drop of the workload as it was, since the
SRAMs set it, and lower the drop in the band with a sparse feed by a
fifth (``ir-2``). Two earlier layouts of M8 straps failed. A grid of
their own across the whole core left 1,362 shorts between a strap and the
other net's landings, and straps in the rails' grid made pdngen remove
the rail stacks that they crossed (PDN-0179).

11 Test
=======

Full scan has eight chains: chains 0 to 6 on ``clk`` and chain 7 on
``pclk``, so that no chain crosses clocks. Core chains are balanced within
one flip-flop. The ASAP7 scan flip-flops have only QN, so chains invert.
No chain ends on a synchronizer's first stage. Every clock gate opens
while ``scan_en`` is high.

The chains of the placed design of release 1.2 (run ``route-6``) are
given below. A chain of odd length
returns its scan input inverted. The lengths follow the netlist, so the
scan shift simulation (``make scan-sim``) reads them from the database it
simulates. It holds ``test_mode`` and ``scan_en`` high, shifts a 0011
pattern and a walking one through every chain at the shift period, with
both clocks and with each clock alone, and checks the length, inversion,
clock and balance of each chain.

=========  ========  ==========  ===========
Chain      Clock     Length      Inverts
=========  ========  ==========  ===========
0 to 6     ``clk``   729         yes
7          ``pclk``  349         yes
=========  ========  ==========  ===========

12 Budgets
==========

The main budgets are given below. The port budgets count from the mean
clock arrival at the registers.

=================  ====================================  ==================================================
Item               Budget                                Plan
=================  ====================================  ==================================================
Core path          1000 ps                               30 ps uncertainty and 5% derate leave about 920 ps
Pixel input        400 ps input delay                    input register next to the west pins
Pixel output       500 ps output delay                   output register next to the east pins
``s_axis_tready``  500 ps output delay                   from a flip-flop
APB                2.5 ns input and output delay         decode in the setup phase, outputs from flip-flops
Latency            14 cycles                             11 cycles
Frame-start blend  216 cycles at two lanes, 108 at four  104 cycles at three lanes
Insertion, skew    350 ps, 80 ps                         trunk and tree, own script
Clock slew         70 ps on both clocks                  20 to 25 ps at the leaves at SS, section 12.1
SLVT               35% of cells                          own script
IR drop            2% per rail                           M8 and M9 mesh
Scan ports         40% of the clock period               4 ns at 100 MHz shift, chains 0 to 6 on ``clk``
``scan_en``        4 ns input delay on both clocks       shift mode only, held at 0 in func
Resets in shift    4 ns input delay on both clocks       hold checked, as ``scan_en``
Crossings, resets  one core period, no hold check        ``set_max_delay``, both directions, resets in func
Input driver       ``BUFx4_ASAP7_75t_R``                 every input, clocks included
Output load        4 fF                                  every output
OCV derate         5% early and late                     10% on the SRAMs, typical view only
=================  ====================================  ==================================================

12.1 Clock slew
---------------

The SDC limits the slew on the clock paths of ``clk`` and ``pclk`` to
70 ps (``set_max_transition -clock_path``) at every corner and in both
modes. The leaves of the tree are BUFx8 SLVT buffers, each driving a
cluster of at most 16 flip-flops within 25 um, which is 7.4 fF of SDFHx1
clock pins and the cluster's wire. At SS such a leaf gives 20 to 25 ps at
the clock pins.

The kit characterizes its cells for input slews of 5 to 320 ps, and the
SRAM views for clock slews of 9 to 227 ps, so the limit lies well inside
every table. The flip-flop's sensitivity to a slow clock edge sets the
upper end. The next table gives the SS figures of SDFHx1 (LVT) against
its clock slew, for a data slew of 20 ps and a load of 2.88 fF, from the
tables that apply in every state of the scan multiplexer.

==========================  =========  =========  =========  =========
Clock slew                  20 ps      40 ps      70 ps      80 ps
==========================  =========  =========  =========  =========
Clock to QN, rising         72.9 ps    77.5 ps    82.0 ps    83.5 ps
Hold of D, falling data     3.4 ps     9.0 ps     11.9 ps    12.8 ps
Hold of SI, falling data    6.0 ps     10.9 ps    17.2 ps    19.3 ps
==========================  =========  =========  =========  =========

The limit must lie above the worst clock pin of the built tree, 59.8 ps
at SS, with room for the next build. Any higher limit lets the
flip-flop's hold requirement grow further past the 8 ps of hold
uncertainty. Over the leaves' 20 ps it grows by 8.5 ps on D and 11 ps on
SI at 70 ps, and by 9 and 13 ps at 80 ps. 70 ps is therefore the lowest
limit in steps of 10 ps that the built tree meets with room, and a clock
pin slower than that marks a leaf that no longer follows the cluster
rule.

The limit was checked on route-4 with the parasitics of signoff-5. The
worst clock pin is ``u_matrix.s4_sum_r_q[15]`` on leaf
``clkbuf_leaf_8_clk_tap_3``, whose 17 flip-flops span 82 um of height
instead of 25 um. Every other ``clk`` leaf stays under 42 ps, and the
levels above the leaves under 51 ps. The worst slews are given below.

=========  ==========  ==========  ==========
Clock      SS          TT          FF
=========  ==========  ==========  ==========
``clk``    59.8 ps     51.3 ps     47.7 ps
``pclk``   43.5 ps     40.3 ps     40.3 ps
=========  ==========  ==========  ==========

The limit leaves 10 ps at SS. OpenSTA reads the limit but does not apply
it in its slew report (a trial limit of 55 ps gave no violation on
route-4), so sign-off's electrical check does not judge it. The
project's clock check (``make check-clock``) therefore reads the slew at
every pin of both trees, from the port through buffers and clock gates to
the flip-flop and SRAM clock pins, in both modes at SS, FF and TT, and
fails where one is over the limit or where the SDC sets none.

12.2 Timing exceptions
----------------------

Both modes share four path exceptions, which bound the crossings by one
core period with ``set_max_delay -ignore_clock_latency`` and cut their
hold checks. The functional mode adds two more for the reset ports, a
bound of one core period and a hold cut, as the budget table states. In
shift the reset ports are timed like ``scan_en`` instead, with an input
delay on both clocks and a hold check. Case analysis sets each mode
(section 3.3). The next table gives the endpoints that each exception
covers in each mode. An endpoint counts when at least one of its paths
matches. The counts were taken on the final database of route-6 with its
own extraction at SS by the project's exception check (``make
check-exceptions``).

=============================  ========================  ========  ========
Exception                      Paths                     func      shift
=============================  ========================  ========  ========
``set_max_delay``, one period  from ``rst_n``,           3         \-
                               ``presetn``
``set_false_path -hold``       from ``rst_n``,           3         \-
                               ``presetn``
``set_max_delay``, one period  ``pclk`` to ``clk``       121       5,518
``set_false_path -hold``       ``pclk`` to ``clk``       121       5,518
``set_max_delay``, one period  ``clk`` to ``pclk``       17        688
``set_false_path -hold``       ``clk`` to ``pclk``       17        688
``set_case_analysis``          ``test_mode``             0         0
``set_case_analysis``          ``scan_en``               0         \-
=============================  ========================  ========  ========

In func the reset bounds reach only the first stages of the three reset
synchronizers. The ``clk`` to ``pclk`` exceptions also cover the path
from ``rst_n`` into its ``pclk`` synchronizer, since ``rst_n`` has its
zero input delay on ``clk``. In shift ``test_mode`` bypasses the
synchronizers, and each test input (``scan_en``, ``rst_n`` and
``presetn``) has an input delay on both clocks. The copy on the other
clock is a crossing, and the crossing exceptions bound it and cut its
hold, while the copy on the endpoint's own clock keeps its setup and hold
checks. Of the shift counts, 5,110 and 349 endpoints are reached from an
input port on the other clock, and 287 and 332 from the reset ports. The
remaining endpoints are the handshake, status and counter paths between
the crossing unit and the APB slave (section 8.2). Case analysis removes
no timed endpoint in either mode, because a test input that is held has
no input delay, so its paths are not timed either way.

Every path that the exceptions cover crosses between the clocks or
starts at ``rst_n`` or ``presetn``. No register-to-register path within
one clock is under an exception. The check finds the same 11,216
register endpoints on ``clk`` paths and 688 on ``pclk`` paths with and
without the exceptions, for setup and for hold in both modes, and none of
them is timed by a delay bound. They keep the single-cycle check at
their clock's period (1 ns and 5 ns in func, 10 ns in shift).

13 Releases 1.1 and 1.2
=======================

Release 1.1 adds the sticky status bit LIMITED (STATUS bit 5) and changes
the revision in the ID register from 0x01 to 0x02. Nothing else changes
in function, and the differences at the registers are given in the
interface description, section 9. The RTL change is given below.

=================  ==========================================================
Module             Change from release 1.0
=================  ==========================================================
``wuc_limiter``    new output ``limited`` (section 4.7)
``wuc_axis_in``    fourth sticky bit, set by ``limited``
``wuc_cdc``        fourth clear bit, status synchronizer of five bits
                   (section 8.2)
``wuc_apb``        fourth staged clear bit from ``apb_pwdata[5]``, STATUS
                   bit 5, ID 0x5755_4302
``wuc``            wiring of ``limited`` and of the wider status buses
=================  ==========================================================

LIMITED follows the rules of the other sticky bits: a set wins over a
clear in the same cycle, a core reset clears it, and it reads 0 while the
core-reset flag is high. Its new registers are one flip-flop on ``clk``
for the sticky bit, one for the clear pulse, two synchronizer stages on
``pclk`` and one staged clear bit on ``pclk``, 5 in all.

Release 1.1 was made in metal only on the released routed database of
1.0, with spare cells that release 1.0 placed for this purpose (wuc
Release 1.1 Change Plan, sections 3 to 6). Release 1.2 is the 1.1
function with the reset rules of sections 3.2 and 8.2, laid out anew
from the RTL with the flow of release 1.0. The RTL and testbench of the
block are those of release 1.2.

14 1.1 GHz grade
================

Release 2.0 is the 1.1 GHz grade of ``wuc``. It is the block of release 1.2
with its function unchanged (ID 0x5755_4302, STATUS bit 5 LIMITED and the
reset rules of sections 3.2 and 8.2), closed at a core period of 909 ps
at SS (0.63 V, 100 C) with the margins of section 3.1, 5% OCV and 10% on
the SRAMs' typical views. It keeps the die
of release 1.0 (216.108 um by 136.080 um, 29,408 um2), its core, its pins
and pin order and its M9 supply pins, so that the top can take either grade
in the same place. ``pclk`` stays at 200 MHz, and both clocks shift at
100 MHz. The latency stays at 11 cycles, and the error feedback of the
dither stays a one-cycle loop (section 7.2).

The block's RTL is synthesized for the grade, so every flip-flop is a
scan flip-flop in a chain. The RTL changes of the grade are a patch that
make applies to a copy of the block's sources. Its period and its clock and flow settings sit in a build variant
of its own or behind switches whose default is that of release 1.0, and
its flow, func, shift and view constraints in a folder of their own.

14.1 Budgets
------------

The port budgets stay absolute, those of the scan ports included, as the
neighbouring blocks, the channel to the display controller and the scan
wiring of the tester and the top do not get faster with the core clock.
The budgets of section 12 at 909 ps are given below beside those of
release 1.0. Setup is timed with 5% OCV, late on the data path and the
launch clock and early on the capture clock. The share of a pixel port is
therefore the period less the port delay, the uncertainty and 5% of the
mean clock arrival at the port registers (286.6 ps, section 14.2).
Divided by 1.05 for the late derate of the data path, it gives the
nominal delay that the logic may take. The nominal delay of a core path
is the period less the uncertainty, divided by 1.05, less the derate on
the part of the clock paths that launch and capture do not share.

=================  ==================  ==================  ===========================================================
Item               1.0 GHz             1.1 GHz grade       Derivation or plan
=================  ==================  ==================  ===========================================================
Core path          924 ps nominal      837 ps nominal      (909 - 30) / 1.05, less the derate on the uncommon clock path
Pixel input        556 ps derated      465 ps derated      909 - 400 - 30 - 0.05 x 286.6, about 443 ps nominal
Pixel output       456 ps derated      365 ps derated      909 - 500 - 30 - 14.3, (379 - 14.3) / 1.05 = 347 ps nominal,
                                                           also for ``s_axis_tready``
APB                2.5 ns              2.5 ns              ``pclk`` at 5 ns, unchanged
Scan ports, func   400 ps              400 ps              absolute, where 40% of the period would give 364 ps
Scan ports, shift  4 ns                4 ns                40% of 10 ns at 100 MHz
Crossings, resets  1,000 ps            909 ps              one core period (section 12.2)
Reset minimum      25 ns, 20 ns        25 ns, 20 ns        need 3 x 5 + 2 x 0.909 = 16.8 ns, 3 x 0.909 + 2 x 5 = 12.7 ns
Insertion, skew    350 ps, 80 ps       350 ps, 80 ps       absolute at every corner, skew aimed at 40 ps
Clock slew         70 ps               70 ps               every clock pin (section 12.1)
Hold               8 ps, +10 ps at FF  8 ps, +10 ps at FF  uncertainty, and slack left for flat timing at the top
SLVT               35% of cells        35% of cells        6.7% in release 1.0
Macro power        10.6 mW             11.66 mW            1.1 times the figures of section 10.2
IR drop            2%, share 1.2%      2%, share 1.2%      per rail in sign-off, and the share under the top's feed
Latency            11 cycles, 11.0 ns  11 cycles, 10.0 ns  limit 14 cycles
Frame-start blend  104 cycles          104 cycles          three lanes, against 216 cycles at two lanes
=================  ==================  ==================  ===========================================================

The pixel inputs have a minimum input delay of zero, so the hold delay
that an input path needs grows with the clock arrival at its port
register. Bringing a port register from an early arrival to the mean
therefore raises that delay and does not lower it.

14.2 Trial at 909 ps
--------------------

Release 1.0's netlist was timed at 909 ps at SS by class of path (run
``trial-1``), once on its placement with ideal clocks and placement
parasitics, and once on its routed and extracted layout with propagated
clocks. The worst slack of each class is given below in ps, with the
number of failing endpoints in parentheses.

=========================================  ===========  ===========
Class of path                              Placement    Routed
=========================================  ===========  ===========
Pixel inputs                               -10.7 (21)   -44.4 (26)
``errline`` read into dither stage 9       -66.7 (13)   -56.2 (10)
Dither stage 9 select                      -22.4 (1)    -62.4 (5)
Matrix adder trees and coefficient buses   +35.4        -25.6 (1)
Blend lanes                                +33.3        -18.4 (2)
Limiter, reciprocal and products           +16.8        +14.2
Interpolator                               +34.4        +43.5
Pixel outputs and ``s_axis_tready``        over +100    over +100
=========================================  ===========  ===========

The read paths of the other seven SRAMs have more than 100 ps, the paths
inside the input stage +87.3 ps and those of the blend engine +89.6 ps.
The APB paths are those of release 1.0, and the one-cycle loop of stage 10
has more than 100 ps. The worst routed paths of the failing classes are:

- ``s_axis_tlast`` passes seven levels into ``u_axis_in.line_wrap_q``,
  whose clock arrives at 243.9 ps, 43 ps ahead of the mean of 286.6 ps,
  and the path carries two hold buffers of 84 ps.
- ``u_dither.errline.ram/rd_out[4]`` reaches ``u_dither.s9_offset_b_q[8]``.
- ``u_dither.slot_q[0]`` (fanout 20, 157 ps from clock to output) passes 14
  levels into ``u_dither.s9_offset_r_q[6]``. The last net drives 21 fF with
  a slew of 185 ps, and the capture clock arrives 36 ps before the launch.
- ``u_axis_in.s1_pixel_r_q[3]`` reaches ``u_matrix.s2_sum0_r_q[6]``, and
  ``u_blend.weight_active_q[1]`` reaches the lane register ``product_q[21]``.

The flow constraints leave ``test_mode`` and ``scan_en`` free for hold
repair (section 3.3). With the 200 ps input delay of release 1.0 they fail
by 49.2 ps on 243 scan-enable endpoints at 909 ps. Sign-off times
``scan_en`` in shift mode at 100 MHz, so the flow constraints of the grade
give both test inputs 100 ps, which leaves +50.8 ps.

14.3 Timing plan
----------------

The pixel inputs (design review, finding G3) fail on the logic depth after
the pins, on the early arrival of the capture clock and on the hold
buffers. The input stage registers the pixel inputs at the pins and
computes a cycle ahead every flag that does not depend on the current
input, that is, last column, last line and the next state on an accepted
pixel. An input then reaches a flip-flop through four gate levels, where
release 1.0 had six (the stream state is one-hot and the line count takes
its clear a cycle late, as the column count does). The tree holds the port registers near the mean arrival (section
14.4), which costs hold delay on the input paths (section 14.1) and does
not remove the early arrival, since that is the spread of the clock under
OCV. The interface does not change. ``s_axis_tready`` in cycle n + 1
still follows the input of cycle n, which the locked bench checks.

In dither stage 9 the errors of the line above are selected a cycle ahead,
from the next cycle's slot, into registers (``above_left_q``,
``above_center_q``, ``above_right_q``), so that only the right error of
slot 7 still comes from the ``errline`` word in the same cycle, through one
AND-OR ahead of the adder. That path is the grade's worst, +9.6 ps at SS
on ``route-g3`` after the ECO stage's setup repair. Issuing the read one
column earlier and loading the word into registers (design review,
finding R2-1) would remove it. The column
registers keep their slots (section 9.3), and repair buffers the long net
into them. The SRAM delays rest on a typical view with a 10% derate, so
the slack of this class is an estimate.

The matrix adder trees with the nine coefficient buses, the limiter and
the blend lanes keep their RTL. Synthesis at 909 ps, repair with SLVT
within its share and sizing must recover the worst routed miss of 25.6 ps,
2.8% of the period. The bit-sliced columns stay in their 1.0 slots. The
common constraints would give the core chains' scan ports 40% of the
period, 364 ps, so the grade sets their 400 ps in its own constraints and
holds it in its sign-off configuration (section 14.1).

14.4 Clock tree
---------------

The 1.0 tree hangs eleven lane registers under the lanes' clock gate one
level above the leaves, and these set its skew of 70.7 ps at SS. At 909 ps
that is 8% of the period. In the trial the capture clock of the worst
input arrived 43 ps ahead of the mean, and that of stage 9 36 ps ahead of
the launch. This difference of about 40 ps is the spread between the early and late
arrival that the 5% OCV puts on the clock, about 14% of insertion, and
not a register hung early. The tree can narrow it only by lowering
insertion.

The tree of the grade splits each tap at the clock spine, so that the
registers south of the spine get a tap buffer of their own, and halves any
part of more than 500 registers, which gives four taps. The lanes' clock
gate is an x8 cell, registers hung above the leaf level are moved onto a
leaf, and the balancing pads sit below the tap buffers. At the clock stage
at SS the tree reached 298.9 ps of insertion and 23.1 ps of skew, with the
port registers within 12 ps of the mean arrival. Release 1.0's scripts
gave 324.4 ps of insertion on the same placement. The targets are those
of release 1.0, that is, insertion delay at most 350 ps and skew at most
80 ps at every corner, and a clock slew of at most 70 ps. The tree aims at
a skew of 40 ps.

14.5 Area and threshold voltage
-------------------------------

The outline binds (design review, finding G2). The core of 213.948 um by
133.920 um holds 28,652 um2, so one point of utilization is about 286 um2
of cells. The RTL changes of the grade have a budget of 100 um2, about a
third of a point or some 50 flip-flops, and Vt changes and sizing are
preferred to added logic. The starting utilization is the floorplan's
effective utilization of the grade's netlist in the 1.0 core. The grade's
RTL synthesized at 909 ps gives 14,773 um2, of which 9,047 um2 are the
SRAMs, and an effective utilization of 52.2%, against 52.0% for release
1.0 (section 9.1).

SLVT cells must stay at most 35% of the cells, against 6.7% in release
1.0. The repair at 909 ps will raise the share, and the SLVT check of the
project judges it on the routed database.

14.6 Power
----------

The macro power scales with the clock to 1.65 mW for each 256x128 and
64x256 macro and 0.88 mW for each 64x64, 11.66 mW in all. The grid was
sized for 100 mW (section 10.2). At 1.1 GHz the block draws about
(10.6 + 83) x 1.1 = 103 mW before the clock tree, and 110 mW with the
clock margin of section 10.2 scaled in the same way. The static drop grows
with the current. Under the top's feed (integration notes, section 5.1)
the drop at the register files would grow from 0.83% to 0.91% on ``VDD``
and from 1.15% to about 1.27% on ``VSS``, over the block's share of 1.2%
a rail (design review, finding G1). With each strap fed over its whole
length, as in sign-off, it would be 0.85% and 1.18%, within 2%.
The recomputed sizing of the grid is given in section 14.7.

14.7 Power grid
---------------

At 0.63 V the 110 mW are 175 mA on each rail, or 6.1 uA per um2 of the
core, against 160 mA and 5.5 uA per um2 for release 1.0, and the drop
in the logic band (section 10.2) grows from 4.0 mV to 4.4 mV (0.70%). The
register files set the worst point. Each draws up to 6.3 mW in the
workload at 1.0 GHz and 6.9 mW (11 mA) at 1.1 GHz, carried by 18 M4 pins
of each net and the four-cut stacks where the M9 straps cross them.

The M9 straps are the block's supply pins and stay as the LEF abstract
gives them, so the grid is strengthened below M9 at the register files.
The platform's M5-to-M6 rule gives each of their stacks a single V5 cut,
which carries most of a stack's resistance. The grade's register-file
stacks take four V5 cuts instead, as wide as the other levels, and no
strap is added. The grid must bring the ``VSS`` drop under the top's
feed within 1.2% at the grade's power. The drop is measured by the
project's feed check at 0.63 V, first on release 1.0's database with its
power scaled by 1.1 (``ir-4``), and then on the routed grade with its own
workload power. The figures are given below.

================================  ==============  ==============  ==========================
Grid and power                    ``VDD``         ``VSS``         Run
================================  ==============  ==============  ==========================
1.0 grid, 1.0 power, 0.7 V        0.83%           1.15%           ``ir-3``, ``ir-4``
1.0 grid, 1.0 power x 1.1         1.13%           1.56%           ``ir-4``
1.0 layout, four V5 cuts, x 1.1   0.79%           1.10%           ``ir-4``
Grade, its own power              0.79%           1.10%           ``route-g2``, ``route-g3``
================================  ==============  ==============  ==========================

14.8 Scan and spare cells
-------------------------

Every flip-flop of the grade is a scan flip-flop in one of the eight chains
of section 11, which keep their ports, clocks and rules. The spare cells
are placed as in release 1.0, in 46 clusters (integration notes, section
10). Their flip-flops are scan flip-flops, stitched into the chains, with
their data input tied low by the cluster's tie cell. Each is clocked from
the tree of its clock and sits in a chain of that clock. The two clusters
in the APB area hold three ``pclk`` flip-flops each, since the change of
release 1.1 took three on ``pclk``, and the cluster amid the ``pclk``
logic holds one. Every other cluster holds one ``clk`` flip-flop. The
grade therefore has 43 spare flip-flops on ``clk`` and 7 on ``pclk``, the
latter in chain 7, and no chain ends on a spare. A later metal change that
takes one rewires its data input and output only and keeps full scan
without a new chain, which answers finding R11-1 of the design review.
The cost is 50 clock sinks and 50 scan positions, and the core chains stay
balanced within one flip-flop.

14.9 Build and verification
---------------------------

The grade passes the block's testbench unchanged at 0.909 ns. Its
sign-off configuration holds the limits of release 1.0 at 909 ps, with
the 1.0 die area as a goal. In CI the flow of the grade through
placement, its floorplan and scan check and its early sign-off take the
place of those of the block (design review, finding G5). CI keeps its aim
of 20 minutes.
