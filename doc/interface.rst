.. ===========================================================================
.. interface.rst
.. Ports, registers and access outcomes of wuc
.. ===========================================================================

======================================
Sumbawa-WUC Interface Description
======================================

1 Overview
==========

The block ``wuc`` has a pixel input stream, a pixel output stream, an
APB3 slave and the scan ports. This document gives what is seen at the
ports and in the registers of release 1.2, which release 2.0 shares, with
the outcome wherever two requests can meet on one address or resource.
The arithmetic is in the specification, sections 4 and 5. Section 9 gives
what differs from releases 1.0 and 1.1.

2 Pixel input
=============

2.1 Transfers
-------------

The input is an AXI4-Stream slave on ``clk``. A pixel transfers at a
rising edge of ``clk`` at which ``s_axis_tvalid`` and ``s_axis_tready``
are both high. ``s_axis_tready`` comes from a flip-flop. The source must
hold a pixel and its tags stable from the cycle in which it raises
``s_axis_tvalid`` until the pixel transfers.

The channel fields of ``s_axis_tdata`` are given below.

=========  =======  ============================
Channel    Bits     Format
=========  =======  ============================
red        35:24    unsigned, full scale 4095
green      23:12    unsigned, full scale 4095
blue       11:0     unsigned, full scale 4095
=========  =======  ============================

2.2 States
----------

The states of the input are given in the specification, section 5.1. The
cycle-level rules follow.

- Between frames, ``s_axis_tready`` is low except for single-cycle
  pulses. If in cycle n ``s_axis_tready`` is low and a pixel with
  ``s_axis_tuser`` low is presented, ``s_axis_tready`` is high in cycle
  n + 1 and low in cycle n + 2. The pixel transferred in cycle n + 1 is
  discarded and DISCARD is set.
- If in cycle n ``s_axis_tready`` is low and a pixel with ``s_axis_tuser``
  high is presented, cycle n is window cycle 0, and ``s_axis_tready`` is
  low in window cycles 0 to 249 and high from window cycle 250. The pixel
  transfers in cycle 250 as pixel (0, 0).
- In frame, ``s_axis_tready`` is high in every cycle. Columns count from
  0 to 1919 and lines from 0 to 1919. After the transfer of pixel
  (1919, 1919) ``s_axis_tready`` is low in the next cycle.
- A stream error ends the frame as given in the specification, section
  5.2. After a line error ``s_axis_tready`` is low in the next cycle.
  After an early ``tuser`` the next cycle is window cycle 0, the held
  pixel enters the pixel path at the end of window cycle 250, and
  ``s_axis_tready`` is high from window cycle 251.

The longest time for which ``s_axis_tvalid`` can be high with
``s_axis_tready`` low is 251 cycles, in a window after an early ``tuser``.
One case is longer. A held pixel that carries ``tlast`` as well as
``tuser`` ends its own line at column 0, so the frame ends again at its
release. The next pixel then waits 252 cycles, or 501 if it carries
``tuser`` and opens another window.

3 Pixel output
==============

The output is an AXI4-Stream master without ``tready``. A pixel leaves in
each cycle in which ``m_axis_tvalid`` is high. Each input pixel that
enters the pixel path leaves the output exactly 11 cycles after its
transfer, in the same order, with its own ``tuser`` and ``tlast``. A gap
in the input leaves a gap in the output.

The channel fields of ``m_axis_tdata`` are given below.

=========  =======  ============================
Channel    Bits     Format
=========  =======  ============================
red        29:20    unsigned, full scale 1023
green      19:10    unsigned, full scale 1023
blue       9:0      unsigned, full scale 1023
=========  =======  ============================

In every cycle in which ``m_axis_tvalid`` is low, ``m_axis_tdata``,
``m_axis_tuser`` and ``m_axis_tlast`` are zero.

4 APB slave
===========

4.1 Protocol
------------

The slave is APB3 on ``pclk``. It starts an access in any cycle in which
``apb_psel`` is high, it is neither in an access nor completing one, and
no APB reset stops it, whatever ``apb_penable`` is. It decodes the access
in that cycle and loads ``apb_prdata``, ``apb_pready`` and
``apb_pslverr`` into flip-flops at the next edge, so an access to an APB
register completes with no wait state. No path runs from an APB input to
an APB output.

``apb_pready`` is high for exactly one cycle at the end of each access.
``apb_prdata`` is zero except in the cycle in which a read completes, and
``apb_pslverr`` is zero except in the cycle in which a failed access
completes.

An APB reset stops the slave for the cycles given in section 7, in which
it starts no access and gives no response. An access that is still in
progress when the reset stops the slave, or whose setup phase falls in
that time, therefore gets no response until the reset ends. A master that
keeps such an access on the bus through the reset holds it, and the slave
starts this held access after the reset with ``apb_penable`` already
high. In normal operation the slave starts every access in its setup
phase, so an access that it first sees with ``apb_penable`` high is a
held one.

A held read is answered as usual, and so is a held STATUS write or write
to a register, whose data comes from the bus. A held MAP_COMMIT or
WEIGHT_COMMIT ends at once with ``apb_pslverr`` and is not performed,
because the reset has cleared the registers that it would send. Software
writes those registers again and repeats the commit. The block thus never
writes reset values that software did not ask for. What a held
core-bound access does in the core is given in section 5.2.

4.2 Register map
----------------

The registers are listed below. Addresses are byte addresses, and bits
1:0 of ``apb_paddr`` are ignored. An access to any other address ends
with ``apb_pslverr`` high, reads zero and changes nothing. Bits that are
not listed read zero and ignore writes. A write to ID or BLEND_CYCLES
changes nothing and ends without ``apb_pslverr``.

=======  ==============  ======  ============  ==============================================
Offset   Name            Access  Reset         Function
=======  ==============  ======  ============  ==============================================
0x000    ID              RO      0x5755_4302   block identifier, revision in bits 7:0
0x004    STATUS          RO/W1C  see 4.3       core-reset flag, frame state, sticky bits
0x008    BLEND_CYCLES    RO      0             cycles from weight latch to last frame-start
                                               write, bits 8:0 (core)
0x010    WEIGHT0         RW      0x1000        pupil weight of grid 0, bits 12:0
0x014    WEIGHT1         RW      0             pupil weight of grid 1, bits 12:0
0x018    WEIGHT2         RW      0             pupil weight of grid 2, bits 12:0
0x01C    WEIGHT3         RW      0             pupil weight of grid 3, bits 12:0
0x020    WEIGHT_COMMIT   WO      none          copies WEIGHT0 to WEIGHT3 into the core
0x030    MAP_ADDR        RW      0             node in bits 7:0, grid in bits 9:8
0x034    MAP_DATA0       RW      0             map word bits 31:0
0x038    MAP_DATA1       RW      0             map word bits 63:32
0x03C    MAP_DATA2       RW      0             map word bits 95:64
0x040    MAP_DATA3       RW      0             map word bits 107:96, in bits 11:0
0x044    MAP_COMMIT      WO      none          writes MAP_DATA0 to MAP_DATA3 into the map
=======  ==============  ======  ============  ==============================================

WEIGHT_COMMIT and MAP_COMMIT read zero. A map word holds coefficient n of
the node in bits ``12n+11 : 12n`` (specification, section 6).

4.3 STATUS
----------

The STATUS bits are given below. The sticky bits are set in the core and
seen through two-stage synchronizers. Writing 1 to a sticky bit clears
it in the core, and writing 0 leaves it. A STATUS read that starts after
a STATUS write has completed shows the bits that the write cleared as 0,
unless they were set again.

=====  ============  ======  =====================================================
Bit    Name          Access  Meaning
=====  ============  ======  =====================================================
0      CORE_RESET    RO      the core-reset flag: 1 from the second ``pclk``
                             edge after ``rst_n`` falls until the second edge
                             after it rises
1      IN_FRAME      RO      the input is in a window or in frame
2      DISCARD       W1C     a pixel without ``tuser`` was discarded between
                             frames
3      LINE_ERROR    W1C     a line ended on a column other than 1919
4      EARLY_FRAME   W1C     a pixel with ``tuser`` came inside a frame
5      LIMITED       W1C     the headroom limiter scaled a pixel
=====  ============  ======  =====================================================

LIMITED is set at the end of the cycle in which a valid pixel with a
matrix output above 4095 is in limiter stage 6 (specification, sections
4.7 and 7.1), five ``clk`` cycles before the cycle in which the pixel is
on the output. A single such pixel sets it, and a pixel whose largest
channel is exactly 4095 does not.

A set of a sticky bit in the cycle in which the core performs a clear of
the same bit wins, and the bit stays 1. A core reset clears the sticky
bits and IN_FRAME, and an APB reset leaves them as they are. While
CORE_RESET reads 1, bits 5 to 1 read 0. Because the flag and the core
reset pass through separate synchronizers, STATUS can show CORE_RESET at
0 with the old sticky and IN_FRAME bits for up to two ``pclk`` cycles
after the core has entered reset.

5 Core-bound accesses
=====================

5.1 Handshake
-------------

Four accesses need the core: a write of STATUS, a read of BLEND_CYCLES, a
write of WEIGHT_COMMIT and a write of MAP_COMMIT. They are never posted.
The slave raises the request, holds ``apb_pready`` low until the core
acknowledges, and then completes the access. The request falls when the
access completes, and a later core-bound access waits until the core has
dropped its acknowledge. A core-bound access usually takes 4 to 6
``pclk`` cycles.

5.2 Outcomes
------------

The outcome of a core-bound access depends on the core's reset, as given
below.

===========================================  ======================================
Case                                         Outcome
===========================================  ======================================
Core-reset flag high when the access starts  ends at once with ``apb_pslverr``;
                                             no request is raised
Core-reset flag rises while the access       ends with ``apb_pslverr``; the request
waits                                        is withdrawn
Core acknowledges first                      ends with ``apb_pslverr`` low; the
                                             command has been performed
===========================================  ======================================

An access that ends with ``apb_pslverr`` because of a core reset may
still have been performed, if the core acted on it in the cycles just
before its reset began. Software repeats such a write. After its own
reset the core takes a request only once it has seen the synchronized
request low. A withdrawn request, a request raised before the core reset
and a request left in the APB side's request register at power-up are
therefore not performed after the reset, in whatever order the two
resets overlap.

An APB reset while a request waits withdraws the request. Counting
``pclk`` edges as in section 7, a request is raised at the second edge
after ``presetn`` falls at the latest and withdrawn at the fourth, and
the core captures a request within four ``clk`` cycles of seeing it. A
request that is out of the core's reset is therefore always captured and
performed, once, with the data that software wrote. Its acknowledge then
falls by itself once the request is low. An access that has not raised
its request by the second edge raises none.

If the access has not completed by the third edge and the master holds
it through the reset, it ends after the reset by the rule of section
4.1. A held commit ends with ``apb_pslverr`` and is not performed after
the reset, a held BLEND_CYCLES read raises a new request and returns a
new count, and a held STATUS write is performed again, which is
harmless. The first core-bound access after an APB reset waits until the
core's busy level has fallen (specification, section 8.2), and only then
raises its request.

5.3 Commands
------------

The four commands act in the core as given below.

================  ===============================================================
Command           Action in the core
================  ===============================================================
STATUS write      clears the sticky bits written as 1
BLEND_CYCLES      returns the counter as the core took it for the read
                  (specification, section 8.2)
WEIGHT_COMMIT     copies the four weights into the committed weights
MAP_COMMIT        writes the 108-bit word to map GRID at NODE, then the slave
                  adds one to NODE, from 255 back to 0, in the same grid
================  ===============================================================

The committed weights reset to 4096, 0, 0, 0 with the core. MAP_ADDR
advances only on a map commit that ends with ``apb_pslverr`` low.

6 Requests on one resource
==========================

The outcomes where two requests can meet on one address or resource are
given below.

=========================================  =====================================================
Requests                                   Outcome
=========================================  =====================================================
Map write against a blend read of the      The blend read takes the cycle, and the write is
same map                                   performed in the first cycle in which the blend
                                           engine reads no map. A blend job reads the maps in
                                           each of its cycles (window cycles 1 to
                                           32 ceil(9 / LANES) at a frame start), so a write
                                           that meets it is performed after the job, and no
                                           node of that job sees it. Blend reads after the
                                           write return the new word. Which rows of a frame see
                                           a write made in frame is free, so software writes
                                           the maps between frames or accepts a mixed frame.
Weight commit against the frame-start      The latch takes the committed weights held at the
latch                                      start of window cycle 0. A commit performed in
                                           window cycle 0 or later takes effect at the next
                                           frame start.
Strip write against an interpolator read   The read takes the cycle and the write waits one
                                           cycle. The two never address the same slot, so the
                                           order of their data is free.
Error-line read against write              They are keyed to different columns and never meet
                                           in one cycle. The read of a word for line y comes
                                           before its write for line y.
Row-store write against read               Two ports; a row is written while other rows are
                                           read, never the same word.
Handshake against ``rst_n``                Section 5.2.
Handshake against ``presetn``              Section 5.2.
STATUS write against a set of the same     The set wins and the bit stays 1 (section 4.3).
sticky bit in the cycle of the clear
APB access in progress when ``presetn``    Completed if it ends by the third ``pclk`` edge
falls                                      (section 7). Otherwise it gets no response while the
                                           reset stops the slave, and a held access ends after
                                           the reset as sections 4.1 and 5.2 give.
APB access in the first cycle after an     Started and completed normally (section 7).
APB reset
Pixel in the first cycle after ``rst_n``   Treated as between frames: a pixel with ``tuser``
                                           starts a window, any other is discarded.
=========================================  =====================================================

7 Resets
========

Each reset port passes a two-stage synchronizer on the clock of its
domain and then a third register, which gives the domain's synchronized
reset. The edges of the domain's clock are counted from the fall of the
port, which lies between edge 0 and edge 1. The synchronized reset is
asserted from the third edge, and the domain's registers clear at the
fourth. From the third edge ``s_axis_tready`` (core) and ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` (APB) are low, and no APB access
starts after the second edge. An access whose setup phase ends at the
second edge still starts there, and it completes at the third if it is
to an APB register. In every cycle in which a domain's synchronized reset
is asserted, no port of that domain accepts a transfer, and no transfer
completes at the edge at which the registers clear.

After the port rises, with its edges counted in the same way, the
synchronized reset is released after the third edge. The registers stay
clear through the third edge, and from the fourth edge the logic runs.
The earliest APB access starts at the fourth ``pclk`` edge, at which its
setup phase ends. The APB reset therefore stops the slave from the third
edge after ``presetn`` falls until the fourth edge after it rises. Every
output comes from a flip-flop in reset as well.

What each reset alone does is given below.

=============  ===============================================================================
Reset          Effect
=============  ===============================================================================
``rst_n``      ``s_axis_tready`` and ``m_axis_tvalid`` are low, and the output tags and data
               are zero. Pixels in the pipeline are lost. The map and error SRAMs keep their
               contents. The APB side sees the core-reset flag and fails core-bound accesses.
               After the reset the block is between frames.
``presetn``    The APB registers hold their reset values, and a waiting request is withdrawn.
               The pixel stream continues, and the committed weights, the maps and the sticky
               STATUS bits are kept.
=============  ===============================================================================

The minimum lengths are 25 ns for ``rst_n`` and 20 ns for ``presetn``,
with both clocks running (specification, section 3.2).

8 Scan
======

In test mode (``test_mode`` high) both domain resets come straight from
the ports. While ``scan_en`` is high every clock gate is open and every
SRAM's chip enable is low. Chains 0 to 6 are on ``clk`` and chain 7 on
``pclk``. Each chain runs from ``scan_in[i]`` to ``scan_out[i]``, and its
data is inverted an odd or even number of times, as the chain's length
gives (``runs/``). In the RTL the scan outputs are tied low. The chains
are added after synthesis.

9 Differences between releases
==============================

Release 1.1 changes two registers. Release 1.2, whose function release
2.0 shares, keeps them and changes what is seen at the ports around a
reset. The differences are given below, with the edges of each domain's
clock counted as in section 7.

=====================  ============================  ====================  ================================================
Item                   Release 1.0                   Release 1.1           Releases 1.2 and 2.0
=====================  ============================  ====================  ================================================
ID                     0x5755_4301                   0x5755_4302           0x5755_4302
STATUS bit 5           reads 0, writes ignored       LIMITED, W1C          LIMITED, W1C (section 4.3)
Synchronized reset     asserted at the second edge   as 1.0                asserted at the third edge after the port falls,
                       after the port falls,                               registers clear at the fourth, logic runs from
                       registers clear at the                              the fourth edge after the port rises (section 7)
                       third, logic runs from the
                       third edge after the port
                       rises
Ports in reset         a transfer can complete at    as 1.0                ``s_axis_tready`` and the APB response low and
                       the edge at which the                               no APB access started in every cycle in which
                       registers clear                                     the synchronized reset is asserted; no transfer
                                                                           completes at the clearing edge (section 7)
Commit held through    ends with ``apb_pslverr``     as 1.0                ends with ``apb_pslverr``, not performed
``presetn``            low and is performed with                           (section 4.1)
                       the reset values of the
                       registers that it sends
Request after a core   a request left in the APB     as 1.0                taken only once the core has seen it low, so
reset                  side's request register at                          a request from before the reset or from
                       power-up can be performed                           power-up is never performed (section 5.2)
                       when the core's reset ends
``apb_penable``        not read                      not read              read, to tell a held access (section 4.1)
=====================  ============================  ====================  ================================================

Software written for release 1.0 that writes STATUS with bit 5 set also
clears LIMITED in the later releases. Software that keeps a MAP_COMMIT
or WEIGHT_COMMIT on the bus through an APB reset sees ``apb_pslverr`` in
releases 1.2 and 2.0, writes the commit's registers again and repeats
it. The port list, the other registers, the pixel output and its latency
are the same in all three releases.
