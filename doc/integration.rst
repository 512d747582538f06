.. ===========================================================================
.. integration.rst
.. Integration notes of the wuc hardened block
.. ===========================================================================

==========================================
Sumbawa-WUC Integration Notes
==========================================

1 Design
========

The block ``wuc`` is one flat hardened macro on ASAP7, closed at 1.0 GHz
at the SS corner (0.63 V, 100 C). It holds about 47,600 standard cells and
eight SRAM macros, and one instance serves each eye of the display
processor. Its function, ports and registers are given in the
specification and the interface description. This document gives what
the top level needs to place, connect and time the block.

``make handoff`` writes every view from the final database into
``build/handoff`` and reads each one back before it is handed over.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is rectangular, with its long side east-west. It was derived
from the synthesized area at 52% utilization and frozen at RTL freeze,
and the LEF abstract of the delivered database gives the binding size.

=======================  ================================
Item                     Value
=======================  ================================
Die                      216.108 um x 136.080 um
Core                     213.948 um x 133.920 um
Core inset               1.080 um on every side
Aspect ratio (core)      1.598:1
Origin, orientation      lower left corner, R0
LEF class                ``BLOCK``
=======================  ================================

2.2 Pin edges
-------------

Every signal pin lies on the die edge, 0.024 um wide and 0.192 um deep.
The 176 pins are placed by interface, as given below. Positions run from
south to north on the west and east edges and from west to east on the
north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 8 8 6 52 26

   * - Edge
     - Layer
     - Pins
     - Order
     - Span (current floorplan)
   * - west
     - M4
     - 42
     - ``clk``, ``rst_n``, then ``s_axis_tdata`` red, green and blue from bit 0 of each, ``tvalid``, ``tuser``, ``tlast``, ``tready``
     - y = 2.076 to 40.764 um
   * - east
     - M4
     - 33
     - ``m_axis_tdata`` red, green and blue from bit 0 of each, ``tvalid``, ``tuser``, ``tlast``
     - y = 7.068 to 34.716 um
   * - north
     - M5
     - 83
     - ``pclk``, ``presetn``, ``apb_paddr``, ``psel``, ``penable``, ``pwrite``, ``apb_pwdata``, ``apb_prdata``, ``pready``, ``pslverr``, buses from bit 0
     - x = 174.828 to 194.508 um
   * - south
     - M5
     - 18
     - ``test_mode``, ``scan_en``, then one ``scan_in``, ``scan_out`` pair a chain
     - x = 9.084 to 185.772 um

The pixel pins stand 0.864 um apart, the APB pins 0.240 um and the scan
pairs 24.24 um. The pin order file (section 6) gives the name, direction,
edge, layer and center of every pin of the delivered database.

3 Clocks and resets
===================

3.1 Clocks
----------

The two clocks are asynchronous to each other. The top must bring ``clk``
from the display PLL's spine to the west pin near the southwest corner,
and ``pclk`` to the north pin at the APB group.

=========  ============  ============  ==============  =============  ======================
Clock      func period   shift period  Setup uncert.   Hold uncert.   Pin
=========  ============  ============  ==============  =============  ======================
``clk``    1.0 ns        10 ns         30 ps           8 ps           west, y = 2.076 um
``pclk``   5.0 ns        10 ns         150 ps          8 ps           north, x = 174.828 um
=========  ============  ============  ==============  =============  ======================

The insertion delay from each clock pin to the block's registers and SRAM
clock pins is held to at most 350 ps, with at most 80 ps of skew, at every
corner. The figures of the delivered database (run ``eco-6``) are given
below, from the project's clock check with the sign-off parasitics.

=========  ======  ==============  ==========  ===================
Clock      Corner  Insertion, ps   Skew, ps    Slowest clock slew
=========  ======  ==============  ==========  ===================
``clk``    SS      317.5           70.7        58.5 ps
``clk``    TT      250.3           56.5        49.9 ps
``clk``    FF      215.8           48.8        46.2 ps
``pclk``   SS      102.7           40.1        32.5 ps
``pclk``   TT      78.8            31.3        28.3 ps
``pclk``   FF      66.5            26.6        27.5 ps
=========  ======  ==============  ==========  ===================

The timing views carry the insertion as the clock pins' minimum and
maximum clock-tree arcs, so the top's tree builder can balance the block
against its own registers. The top must time the views with propagated
clocks, because with ideal clocks OpenSTA takes the block's insertion
delay out of its clock-to-output arcs. The clock-path slew inside the
block is limited to 70 ps (specification, section 12.1), and the top must
bring each clock to its pin with no slower edge than that.

3.2 Resets
----------

Both resets are active low and may be asserted at any time. Each enters
its domain through a two-stage synchronizer and a third register inside
the block, so the top needs no reset synchronizer of its own. Each reset
must be held low for the minimum time given below, with both clocks
running.

=============  =======  =================================================
Reset          Minimum  Effect of this reset alone
=============  =======  =================================================
``rst_n``      25 ns    clears the core, while the SRAMs keep their
                        contents
``presetn``    20 ns    clears the APB registers, while the pixel stream
                        goes on
=============  =======  =================================================

In functional operation the raw reset paths inside the block are bounded
by one core period (1,000 ps) and have no hold check. The views give each
reset a setup arc only. The full behaviour is given in the interface
description, section 7.

4 Port budgets
==============

The block was closed against the budgets below, counted from the clock
edge at the mean arrival of the block's own registers. The delay at an
input is the time that the top's path may take, and the delay at an
output is the time that the block leaves to the top's path outside, its
setup included.

==========================================  ======  ====================  ====================
Ports                                       Clock   Input delay max, min  Output delay max, min
==========================================  ======  ====================  ====================
``s_axis_tdata``, ``tvalid``, ``tuser``,    clk     400 ps, 0
``tlast``
``s_axis_tready``                           clk                           500 ps, 0
``m_axis_tdata``, ``tvalid``, ``tuser``,    clk                           500 ps, 0
``tlast``
``apb_paddr``, ``psel``, ``penable``,       pclk    2,500 ps, 0
``pwrite``, ``apb_pwdata``
``apb_prdata``, ``pready``, ``pslverr``     pclk                          2,500 ps, 0
``scan_in[6:0]``, ``scan_out[6:0]``         clk     400 ps, 0             400 ps, 0
``scan_in[7]``, ``scan_out[7]``             pclk    2,000 ps, 0           2,000 ps, 0
==========================================  ======  ====================  ====================

Each budget is the top's share of the period. The block uses the rest,
1,000 ps less 400 ps at a ``clk`` input and less 500 ps at a ``clk``
output, and meets it at SS with the setup uncertainty and 5% derate in.

The minimum delays are zero. An input must therefore not change before
the clock edge at the block, and the path from an output to the register
outside that captures it must be at least as long as that register's
hold time. Every input was driven by ``BUFx4_ASAP7_75t_R`` and every
output loaded with 4 fF, so the top must drive each input at least as
strongly and load each output no more heavily, or time the difference
itself. Every output comes straight from a flip-flop, and no path runs
from an input to an output.

5 Power
=======

5.1 Supply pins and grid
------------------------

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps. They are
0.6 um wide and run north-south over the height of the core, one of each
net every 3.24 um, alternating 1.62 um apart (65 ``VDD`` and 66 ``VSS``
straps). The LEF abstract gives each strap's place. Via stacks join them
to the M1 and M2 rails and to the SRAMs' M4 supply pins. M8 straps 0.12
um wide lie on every rail of the logic band south of the macro row and
join the M9 straps above them. They are internal to the block and are no
pins, and M3 to M7 carry no straps.

The top must feed every M9 strap of both nets from the ``Pad`` layer
through V9, at points no more than 12 um apart along each strap, each
point a V9 array at least 4 um long. ``Pad`` straps 4 um wide, running
east-west across the block, meet this: ``VDD`` centred at y = 7.5 + 12k um
and ``VSS`` at y = 13.5 + 12k um (k = 0 to 10), 2 um apart. Where a
``Pad`` strap crosses an M9 strap of its own net it carries an array of 6
by 41 V9 cuts, 0.04 um square at a pitch of 0.097 um, enclosed by at least
0.02 um in M9 and in ``Pad``. The technology LEF's ``Pad_M9`` rule and its
``VIA9Pad`` via break the V9 width and spacing rules of the kit's DRC
deck, so the arrays must be drawn with fixed cuts. The block's LEF
obstructs M9 over its whole area, so the top cannot reach the straps from
its own M9.

The drops of the two levels add. With this feed the block's own drop is
0.83% on ``VDD`` and 1.15% on ``VSS`` (run ``ir-3``), against 0.77% and
1.07% with each strap fed over its whole length, as in sign-off. Both
worst points lie at the register files, which draw up to 6.3 mW each.
Feed points 50 um apart would raise the block's drop to 2.66% and 3.83%.
The block is given 1.2% a rail, so the top's grid, its ``Pad`` straps and
the V9 arrays must hold every feed point within 0.8% of the supply, or
5.0 mV at 0.63 V.

5.2 SRAM power
--------------

The power that the specification counts for the eight SRAMs is given
below. Sign-off adds it to the internal power of the SRAM views, which
charge every clock edge, and so counts 4.3 to 6.3 mW for each SRAM, 38.5
mW of the block's 50.6 mW in the workload (run ``signoff-3``).

=====================  =========  ==================================  ============
Macro                  Instances  Use                                 Power
=====================  =========  ==================================  ============
``fakeram_256x128``    5          ``map0`` to ``map3``, ``errline``   1.5 mW each
``fakeram7_64x256``    1          ``strip``                           1.5 mW
``fakeregfile_64x64``  2          ``rows_even``, ``rows_odd``         0.8 mW each
Total                  8                                              10.6 mW
=====================  =========  ==================================  ============

6 Views
=======

The views delivered and the way each is made are given below. All come
from the final database of the ECO stage, which is the routed database of
the flow after the hold repair, and are written by ``make handoff``. The
timing views are written one corner a session, since with both corners
loaded the fast view would get the slow clock-to-output. The views are
committed under ``handoff/`` with a manifest that names the run, the
commit and each file's checksum, and the GDS and SPEF are compressed
there. Every sign-off run compares the committed views with those built
from its own layout, so a layout that no longer matches them fails it.

.. list-table::
   :header-rows: 1
   :widths: 18 14 48 20

   * - File
     - View
     - Made by
     - Corner
   * - ``wuc.gds.gz``
     - layout
     - the final GDS, streamed by KLayout with the kit's cell layouts and written again without time stamps
     - none
   * - ``wuc.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers``, with pins on their own layers and shapes
     - none
   * - ``wuc_ss.lib``
     - timing
     - ``write_timing_model`` with propagated clocks and ``wuc_ss.spef``, from the functional constraints read without their input driving cells
     - SS, 0.63 V, 100 C
   * - ``wuc_ff.lib``
     - timing
     - as ``wuc_ss.lib``, with ``wuc_ff.spef``
     - FF, 0.77 V, 0 C
   * - ``wuc.v``
     - netlist
     - ``write_verilog``, without the cells that have no signal pins (taps, fillers, decaps)
     - none
   * - ``wuc_ss.spef.gz``, ``wuc_ff.spef.gz``
     - parasitics
     - ``extract_parasitics`` with the kit's extraction rules, equal to sign-off's, with an empty date in the header
     - one rule set, equal files
   * - ``wuc.sdc``
     - constraints
     - ``write_sdc`` of the functional constraints with ideal clocks, in ps and fF as the Liberty views
     - func
   * - ``wuc_pins.csv``
     - pin order
     - every signal pin's name, direction, edge, layer and center in um, sorted west, north, east, south and by position along each edge
     - none

The driving cells are left out of the timing views because
``write_timing_model`` would count the driver of ``clk`` and ``pclk`` into
every arc. The clocks in ``wuc.sdc`` are ideal, so its
budgets name no pin inside the block.

Synthesis names the result nets of a Verilog function after its source
file with the file's absolute path. The views give those 772 nets under
the file name alone (``compress$func$wuc_blend_lane.v:68$16668`` and so
on) in the netlist, both SPEF files and the GDS's net properties, so
that every clone builds the same views (``release-1``). The flow's own
database and netlist keep the names as synthesis wrote them. The
derates in ``wuc.sdc`` are written in a fixed order.

Each view is read back before hand-off, as listed below. A view that
cannot be read, or a check that cannot run, fails ``make handoff``.

=================  ===========  ===============================================================
View               Tool         Check
=================  ===========  ===============================================================
LEF abstract       OpenROAD     size equals the die, every signal pin has the database's
                                direction, layer and shape, ``VDD`` and ``VSS`` are M9 straps,
                                obstructions on M1 to M9
Pin order          OpenROAD     one row a signal pin, matching the database, on its edge and
                                in order
Netlist            OpenROAD     links against the cell and SRAM LEFs with every instance that
                                has signal pins and every port
SDC                OpenROAD     reads onto the netlist, periods 1,000 ps and 5,000 ps
Liberty            OpenSTA      both views read, every signal pin with its direction, a clock
                                arc at every output, checks at every timed input, and the FF
                                clock-to-output faster than SS
SPEF               OpenROAD     each file read onto the netlist under its own name, every
                                connected driver annotated
GDS                KLayout      one top cell ``wuc``, extent equal to the LEF size, eight
                                SRAM instances
=================  ===========  ===============================================================

7 Layers and keep-outs
======================

Signals route on M2 to M7 inside the block, with cell pins and rails on
M1 and M2. The power mesh uses M9 over the whole block and M8 over the
logic band, and M8 carries the via stacks' landings everywhere else. The LEF obstructs M1 to M9
over the whole outline, so the top must route no wire and place no cell
over the block. The pins are reached from outside the die edge on M4 to
the west and east and on M5 to the north and south. Only the ``Pad``
layer and V9 may cross the block, for the supply feeds. The SRAM halos
(2 um) and the map channel keep-outs lie inside the block and need nothing
from the top.

8 Scan
======

Full scan has eight chains, each running from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 shift on ``clk`` and chain 7 on ``pclk``,
so no chain crosses clocks. The scan flip-flops have only QN, so a chain
of odd length returns its data inverted. The chains of the delivered
netlist are given below, as the scan shift simulation traced them in run
``eco-6``.

=========  ===============  ================  ========  =======  =========
Chain      Scan input       Scan output       Clock     Length   Inverts
=========  ===============  ================  ========  =======  =========
0          ``scan_in[0]``   ``scan_out[0]``   ``clk``   729      yes
1          ``scan_in[1]``   ``scan_out[1]``   ``clk``   729      yes
2          ``scan_in[2]``   ``scan_out[2]``   ``clk``   729      yes
3          ``scan_in[3]``   ``scan_out[3]``   ``clk``   728      no
4          ``scan_in[4]``   ``scan_out[4]``   ``clk``   728      no
5          ``scan_in[5]``   ``scan_out[5]``   ``clk``   728      no
6          ``scan_in[6]``   ``scan_out[6]``   ``clk``   728      no
7          ``scan_in[7]``   ``scan_out[7]``   ``pclk``  345      yes
=========  ===============  ================  ========  =======  =========

The chains are stitched by place after global placement, so the order of
the flip-flops follows the layout and is given only by the netlist
``wuc.v``: each flip-flop's SI is driven by the QN of the one before it,
through buffers and inverters only. No scan DEF or chain file is
delivered, and the top's pattern generation traces the chains in that
netlist from the scan ports. The 46 spare flip-flops (section 10) are on
no chain.

In shift and capture the top holds ``test_mode`` at 1, and both clocks
run at 100 MHz. Test mode bypasses the reset synchronizers, so ``rst_n``
and ``presetn`` drive both domain resets straight from the ports and are
scan-controlled inputs of the registers' reset logic. They are timed as
``scan_en`` is, and each of the three has 4 ns of input delay against
both clocks, 40% of the shift period, with hold checked. Every scan port
also has 4 ns. While ``scan_en`` is high every clock gate is open and
every SRAM is disabled. In functional operation ``test_mode`` and
``scan_en`` must be held at 0.

``clk`` and ``pclk`` are asynchronous, and the paths between them carry
no hold check in test mode either. The tester must therefore pulse at
most one of ``clk`` and ``pclk`` in each capture cycle, so that each
capture takes one clock domain. Shift pulses both clocks, which is safe
because every scan flip-flop then takes its scan input.

9 Known limits
==============

The views are written from the final database of run ``eco-6``, whose
sign-off is recorded as ``signoff-9``, and each view is read back by
``make handoff``. The SPEF views hold the same extraction as sign-off,
one rules file for both corners. The limits of the views themselves are
listed below.

- The SRAMs have a typical Liberty only. The block's sign-off derates them
  by 10% each way, and every figure through them is an estimate. No
  boundary arc passes through an SRAM, since every port meets a
  flip-flop.
- The kit's SRAMs have no layout, so their cells in ``wuc.gds`` are empty.
  DRC and LVS of the top see them as black boxes.
- The timing views carry no on-chip variation derate, because
  ``write_timing_model`` sets the derates aside. The top applies its own
  5% to the block's arcs.
- The setup and hold arcs of the views are single values, taken at a zero
  slew at the pin. They hold for inputs driven as section 4 requires.
- ``write_timing_model`` lists ``VDD`` and ``VSS`` as inputs of zero
  capacitance. The top connects them through the LEF only.
- The views are functional only. ``test_mode`` and ``scan_en`` have no arcs,
  since the functional mode holds them, and the top times them in shift
  mode against the budgets of section 8.
- The two SPEF files are equal, because ASAP7 has one set of extraction
  rules.
- The LEF abstract obstructs M1 to M9 over the whole outline, the supply
  straps on M9 included, so a tool that will not connect to a pin under
  an obstruction must take the straps from the ``Pad`` layer through V9
  (section 5.1).
- No scan DEF or chain order file is delivered (section 8).

10 Spare cells
==============

The block carries spare cells for metal-only changes after tape-out. They
are added after global placement, in clusters of ten with one tie cell
each, and detailed placement legalizes them with every other cell. In run
``spares-1`` there were 460 spares in 46 clusters, about 1% of the
block's cells, and every one of them was kept, unchanged, through repair,
the clock tree, routing and fill.

The cells of one cluster and of the block are given below. The gates are
RVT, as most of the block's logic, and the flip-flop is LVT, as every
other register.

==============  ========================  ===========  =====
Kind            Cell                      Per cluster  Block
==============  ========================  ===========  =====
Inverter        ``INVx1_ASAP7_75t_R``     2            92
Buffer          ``BUFx2_ASAP7_75t_R``     1            46
NAND            ``NAND2x1_ASAP7_75t_R``   2            92
NOR             ``NOR2x1_ASAP7_75t_R``    2            92
AOI             ``AOI21x1_ASAP7_75t_R``   1            46
OAI             ``OAI21x1_ASAP7_75t_R``   1            46
Flip-flop       ``DFFHQNx1_ASAP7_75t_L``  1            46
Total spares                              10           460
Tie             ``TIELOx1_ASAP7_75t_R``   1            46
==============  ========================  ===========  =====

The clusters are spread over the standard-cell area as listed below.
Their centers are set from the floorplan's own coordinates, and detailed
placement moved their cells by 0.64 um on average and 3.6 um at most in
``spares-1``, so that no cluster spans more than 3.5 um.

==========================  ========  ======================================
Area                        Clusters  Centers
==========================  ========  ======================================
Pixel band                  36        9 columns 23.8 um apart by 4 rows
                                      12.0 um apart, from (13.0, 7.1) um
Map channels                6         3 in each channel, at x = 88.4 and
                                      145.9 um, y = 65, 93 and 121 um
Blend tail channel          2         x = 41.8 um, y = 72 and 114 um
APB area                    2         x = 185.4 um, y = 72 and 114 um
==========================  ========  ======================================

Cluster ``N`` holds ``spare_N_tie`` and the spares
``spare_N_KIND_I`` (``KIND`` one of ``inv``, ``buf``, ``nand``, ``nor``,
``aoi``, ``oai``, ``flop``, and ``I`` from 0). Every input of a cluster,
the flip-flop's ``CLK`` and ``D`` included, is held low by its tie cell
through the net ``spare_N_low``, and every output is left open. An ECO
takes the spare inputs off that net, and an ECO that uses a spare
flip-flop must route a clock leaf to its ``CLK``.

The gates, tie cells and tie nets are ``dont_touch``, so repair, buffer
removal and sizing leave them as they are. The flip-flops are not,
because the tree builder stops on a ``dont_touch`` register (ODB-0370).
With their clocks tied they are no sinks of the clock tree and no members
of a scan chain. The flow, floorplan, clock and scan chain checks accept
a spare flip-flop only while its clock is on its cluster's tie net, so a
flip-flop taken into use by an ECO is judged as any other register. In
``spares-1`` sign-off's constraint, crossing and structure checks passed
with the spares and needed no entry for them. The top needs nothing for
the spares.

11 Timing at the top
====================

11.1 Abstracted timing
----------------------

For timing with the block as a cell, the top reads ``wuc.lef`` and the
Liberty view of each corner, ``wuc_ss.lib`` in the SS session and
``wuc_ff.lib`` in the FF session, with propagated clocks. The views hold
the block's boundary paths only, measured with the sign-off parasitics.
They carry no on-chip variation derate (section 9), so the top applies
its own 5% to the block's arcs, as the block's sign-off does inside.

11.2 Flat timing
----------------

For flat timing the top links ``wuc.v`` under the block's instance and
reads ``wuc_ss.spef`` or ``wuc_ff.spef`` onto it with
``read_spef -path`` in the session of that corner. The block's own
constraints are not read again. The top's SDC times the block's internal
paths with the top's clocks, which must have the block's periods and
uncertainties (section 3.1). The SRAM views must be derated by 10% each
way, as the block's sign-off does, because they are typical only.

11.3 Hold margin
----------------

Flat timing at a top reads a block's internal hold some 4 to 6 ps worse
than the block timed alone, because the top's clock arrives through its
own tree and its variation is counted across the boundary. The block
therefore keeps at least 10 ps of hold at FF at every endpoint in both
modes, with its 8 ps of hold uncertainty in. In run ``eco-6`` the worst is
+12.3 ps in both modes, which leaves the top 2.3 ps beyond that allowance.


12 Release 1.1
==============

12.1 What changes for the top
-----------------------------

Release 1.1 adds STATUS bit 5, LIMITED, and reads the ID as 0x5755_4302
(interface description, section 9). The figures of this section come
from the views of run ``eco-14``, committed under ``handoff/1.1``. It is
a metal-only change on the released layout of 1.0: no cell was added,
removed, moved or resized, and the outline, pins, pin order and ports are
those of 1.0. The 1.1 views stand beside the 1.0 views under
``handoff/``, which stay. They compare with the 1.0 views as follows.

=================  ===========================================================
View               Against 1.0
=================  ===========================================================
``wuc.lef``        equal, so the top's floorplan and pin access stand
``wuc_pins.csv``   equal
``wuc.sdc``        equal
``wuc_ss.lib``,    the same pins and arcs; the APB arcs through the
``wuc_ff.lib``     changed logic move, as the next table gives
``wuc.v``          28 spare cells wired into the logic, 28 new nets
``wuc_*.spef.gz``  the touched nets and their coupling
``wuc.gds.gz``     M1 to M5 and V1 to V4 where the touched nets run; M6 to
                   M9 and V5 to V9 unchanged
=================  ===========================================================

The boundary arcs that move by more than 1 ps at SS are given below, each
as the largest entry of its tables in the SS and FF views of 1.0 and 1.1;
every other arc, the clock-to-output arcs of ``apb_prdata`` among them,
moves by less than 1 ps. The setup arcs grow where an address or write
input now also feeds the new read and write-1-to-clear logic. Every port
still meets its budget of section 4, which the sign-off run of 1.1 checks.
A top that was timed on the 1.0 views must be timed again on the 1.1
views, or on the 1.1 netlist and parasitics.

===============================  =======  ============  ============  ============  ============
Pin                              Arc      1.0 SS, ps    1.1 SS, ps    1.0 FF, ps    1.1 FF, ps
===============================  =======  ============  ============  ============  ============
``apb_pwdata[5]``                setup    73.4          270.3         28.4          115.2
``apb_paddr[2]``                 setup    554.2         652.2         281.9         317.8
``apb_paddr[6]``                 setup    555.4         653.5         283.4         317.8
``apb_paddr[5]``                 setup    582.7         634.2         291.8         314.3
``apb_paddr[4]``                 setup    583.6         618.8         290.1         302.4
``apb_psel``                     setup    588.1         624.5         279.8         302.2
``apb_pwrite``                   setup    489.6         525.5         243.0         257.6
``apb_paddr[11:7]``              setup    up to 639.4   up to 660.6   up to 326.2   up to 332.8
``apb_paddr[3]``                 setup    570.6         573.0         291.9         293.0
``apb_pwdata[4:2]``              setup    up to 136.3   up to 138.1   \-            \-
``apb_psel``                     hold     -49.7         -71.9         -13.1         -20.4
``apb_pwdata[5]``                hold     -8.4          -23.1         12.2          4.4
``apb_paddr[6]``                 hold     \-            \-            -49.3         -43.7
===============================  =======  ============  ============  ============  ============

A dash stands for a move of less than 1 ps. The hold arc of
``apb_paddr[6]`` at FF asks 5.6 ps more of the top; the others ask less.


12.2 Spares used and remaining
------------------------------

The change uses 28 spare cells of clusters 14, 33, 39, 40, 44 and 45
(release 1.1 change plan, section 3). The spares that remain for later
changes are given below. Each used cluster keeps its tie cell and tie net.

==============  =====  ====  ======
Kind            1.0    Used  Remain
==============  =====  ====  ======
Inverter        92     8     84
Buffer          46     0     46
NAND            92     4     88
NOR             92     6     86
AOI             46     2     44
OAI             46     3     43
Flip-flop       46     5     41
Total           460    28    432
==============  =====  ====  ======

12.3 Flip-flops without scan
----------------------------

The five spare flip-flops taken into use have no scan input, so they are
on no chain, and the chains are those of 1.0 (section 8). A pattern
generator must take them as sources of unknown values in capture. They
are ``spare_39_flop_0`` (``u_axis_in.sticky_q[3]``, ``clk``),
``spare_33_flop_0`` (``u_cdc.status_clear_q[3]``, ``clk``),
``spare_40_flop_0`` and ``spare_44_flop_0`` (the two synchronizer stages
of LIMITED, ``pclk``) and ``spare_45_flop_0`` (``u_apb.clear_q[3]``,
``pclk``). About 86 stuck-at faults on their pins and on the gates that
only they drive or read cannot be tested by scan (release 1.1 change
plan, section 7). The LIMITED flag, its clear and the synchronizer are
covered by the functional tests of the bench instead.


13 Release 1.2
==============

13.1 What changes for the top
-----------------------------

Release 1.2 has the function of release 1.1 with the reset repair of the
interface description (sections 4.1, 5.2 and 7). It is a new synthesis
and layout at 1.0 GHz, made with the flow, floorplan, pins and limits of
release 1.0. Its layout is that of run ``route-6`` with its ECO stage
``eco-15``, which added 17 hold buffers. ``make signoff`` wrote its views
and checked it in run ``signoff-17``, and the sign-off command passed on
the committed views in run ``signoff-18``. The views are committed under
``handoff/1.2`` with their manifest, beside those of 1.0 under
``handoff/`` and of 1.1 under ``handoff/1.1``. Sections 2 to 11 describe
release 1.0 and hold for 1.2 except where this section differs.

The 1.2 views compare with the 1.1 views as follows.

=================  ===========================================================
View               Against 1.1
=================  ===========================================================
``wuc.lef``        equal, so the top's floorplan, pin access and supply feed
                   stand
``wuc_pins.csv``   equal
``wuc.sdc``        equal
``wuc_ss.lib``,    the same pins, with new setup and hold checks at
``wuc_ff.lib``     ``apb_penable``, and every arc measured on the new layout
``wuc.v``          a new netlist from the new synthesis and layout
``wuc_*.spef.gz``  a new extraction
``wuc.gds.gz``     a new layout on every layer, in the same outline
=================  ===========================================================

The boundary arcs that move by more than 5 ps at SS are given below, each
as the largest entry of its tables in the SS and FF views of 1.1 and 1.2.
A row for a bus gives the largest entry over its bits. Every other arc
moves by less than 5 ps at SS, the clock-to-output arcs of the APB
outputs among them.

===============================  =====================  ============  ============  ============  ============
Pin                              Arc                    1.1 SS, ps    1.2 SS, ps    1.1 FF, ps    1.2 FF, ps
===============================  =====================  ============  ============  ============  ============
``apb_penable``                  setup                  \-            306.9         \-            166.3
``apb_penable``                  hold                   \-            -74.9         \-            -24.1
``apb_psel``                     setup                  624.5         376.1         302.2         198.3
``apb_pwrite``                   setup                  525.5         333.4         257.6         184.5
``apb_pwrite``                   hold                   -70.1         -19.8         -21.4         -1.1
``apb_paddr[6:2]``               setup                  up to 653.5   up to 445.2   up to 317.8   up to 236.2
``apb_paddr[11:7]``              setup                  up to 660.6   up to 508.7   up to 332.8   up to 264.5
``apb_paddr[11:2]``              hold                   up to -76.2   up to -48.1   up to -25.8   up to -13.9
``apb_pwdata[5]``                setup                  270.3         140.8         115.2         60.0
``apb_pwdata[0]``                setup                  69.0          112.7         26.6          45.8
``apb_pwdata[16]``               setup                  50.7          24.9          8.6           1.1
``apb_pwdata``, other bits       setup                  up to 138.1   up to 142.5   up to 62.8    up to 59.0
``apb_pwdata``                   hold                   up to 14.0    up to 11.1    up to 25.6    up to 23.7
``rst_n``                        setup                  25.4          101.7         18.1          52.2
``presetn``                      setup                  -4.3          41.7          -12.9         10.4
``s_axis_tvalid``                setup                  177.0         205.8         79.8          60.7
``s_axis_tvalid``                hold                   129.7         165.1         103.2         127.8
``s_axis_tlast``                 setup                  199.9         123.1         55.6          10.0
``s_axis_tlast``                 hold                   136.7         160.9         122.8         131.5
``s_axis_tuser``                 setup                  164.5         158.6         73.5          49.0
``s_axis_tuser``                 hold                   176.6         155.2         130.4         129.5
``s_axis_tdata``                 setup                  up to -75.4   up to -53.4   up to -89.8   up to -81.3
``s_axis_tdata``                 hold                   up to 150.8   up to 153.9   up to 130.5   up to 128.7
``scan_in[6]``                   setup                  -96.1         -114.6        -97.3         -106.2
``scan_in[6]``                   hold                   140.1         153.0         121.0         131.0
``scan_in[7]``                   setup                  15.6          39.6          -3.8          5.3
``scan_in[7]``                   hold                   15.2          -9.0          24.3          16.0
``m_axis_tvalid``                clock to output        603.0         638.6         338.8         358.1
``m_axis_tlast``                 clock to output        606.9         626.5         340.5         353.3
``m_axis_tdata``                 clock to output        up to 645.8   up to 625.8   up to 360.0   up to 351.4
``s_axis_tready``                clock to output        686.2         661.6         389.6         371.2
``scan_out[6:0]``                clock to output        up to 806.2   up to 820.6   up to 444.4   up to 445.0
``clk``                          minimum clock tree     228.3         255.2         151.7         165.0
===============================  =====================  ============  ============  ============  ============

A dash stands for an arc that 1.1 does not have. The slave now reads
``apb_penable`` to tell a held access from a new one (interface
description, section 4.1), so the pin loads the bus with 0.6 fF and is
checked against ``pclk``. Within a bus the bits move apart. At SS the
setup arcs of ``apb_paddr`` fall by 128 to 253 ps and its hold arcs rise
by 22 to 50 ps. The bits of ``s_axis_tdata`` move by -25 to +50 ps in
setup and by -30 to +29 ps in hold, those of ``m_axis_tdata`` by -20 to
+9 ps, and the arcs of ``apb_pwdata`` that the table does not list singly
by up to 16 ps. The maximum clock-tree arc of ``clk`` moves by less
than 5 ps, so the spread between the block's earliest and latest
``clk`` sinks narrows.

The input capacitances change with the layout as well. The largest is
now that of ``test_mode``, 11.4 fF at SS against 0.8 fF in 1.1, while
that of ``rst_n`` falls from 16.3 fF to 0.7 fF. No input exceeds the
16.3 fF of 1.1.

A top that was timed on the 1.0 or 1.1 views must be timed again on the
1.2 views, or on the 1.2 netlist and parasitics, and must balance its
clock tree again against the new clock-tree arcs. Every port still meets
its budget of section 4, which ``signoff-17`` checks.

13.2 Resets
-----------

The reset ports and their minimum lengths (section 3.2) are unchanged.
In shift mode the resets are now timed as ``scan_en`` is, with 4 ns of
input delay on both clocks and hold checked (section 8). ``wuc.sdc``
holds the functional constraints only and does not show this.

Each domain's synchronized reset is now asserted at the third edge after
its port falls, one edge later than in 1.1, and no port of that domain
accepts a transfer from then until the fourth edge after the port rises
(interface description, section 7). A MAP_COMMIT or WEIGHT_COMMIT that
the master holds through ``presetn`` ends with ``apb_pslverr`` and is not
performed, so software writes its registers again and repeats it
(interface description, section 4.1).

13.3 Clocks and hold margin
---------------------------

The clock figures of the 1.2 layout are given below, from the project's
clock check in ``signoff-17`` with the sign-off parasitics. The limits of
section 3.1 hold.

=========  ======  ==============  ==========  ===================
Clock      Corner  Insertion, ps   Skew, ps    Slowest clock slew
=========  ======  ==============  ==========  ===================
``clk``    SS      312.2           38.3        55.2 ps
``clk``    TT      245.3           32.0        53.5 ps
``clk``    FF      211.2           29.9        53.9 ps
``pclk``   SS      107.2           43.4        36.0 ps
``pclk``   TT      82.8            35.2        31.4 ps
``pclk``   FF      70.4            30.9        30.1 ps
=========  ======  ==============  ==========  ===================

The worst hold at FF is +13.5 ps in both modes, with the 8 ps of hold
uncertainty in. This leaves the top 3.5 ps beyond the allowance of
section 11.3.

13.4 Power
----------

The top's feed of section 5.1 stands, because the M9 straps and the LEF
are unchanged. Sign-off's drop, with every strap fed over its whole
length, is 1.07% as in 1.0, and the workload draws 50.8 mW
(``signoff-17``). The drop under the top's feed was not measured on the
1.2 layout, and the figures of section 5.1 are those of 1.0.

13.5 Scan
---------

Release 1.2 has full scan again. Every flip-flop of the function is a
scan flip-flop in one of the eight chains of section 8, with their
ports, clocks and rules. The five flip-flops without scan of release 1.1
(section 12.3) no longer occur, so pattern generation needs no sources
of unknown values. The chains of the 1.2 netlist are given below, as the
scan shift simulation of ``signoff-17`` traced them.

=========  ========  =======  =======
Chains     Clock     Length   Inverts
=========  ========  =======  =======
0 to 6     ``clk``   729      yes
7          ``pclk``  349      yes
=========  ========  =======  =======

The chains hold 5,103 flip-flops on ``clk`` and 349 on ``pclk``. As in
1.0, the spare flip-flops are on no chain. The order of each chain
follows the new placement, so the top's pattern generation must trace
the chains again in the 1.2 netlist.

13.6 Spare cells
----------------

The flow places the spare cells afresh, as in 1.0, with 460 spares in the
46 clusters of section 10. None of them is used, and every input of each
cluster is on its tie net in the 1.2 netlist. A metal change on 1.2 thus
has all 460 spares, and the table of section 12.2 applies to 1.1 only.


14 Release 2.0, the 1.1 GHz Grade
=================================

Release 2.0 is the 1.1 GHz grade of the block. It has the function of
release 1.2 (ID 0x5755_4302, STATUS bit 5 LIMITED and the reset rules of
section 13.2), so software sees no difference from 1.2, and it is closed
at a core period of 909 ps. It keeps the die, core, pins, pin order and
M9 supply pins of 1.0, so that the top can take it in the same place as
1.0, 1.1 or 1.2. This section gives what differs for the top.

The grade's layout is that of run ``route-g3`` with its ECO stage
``eco-g3``, which added 41 cells and resized one. The grade is signed
off (``signoff-g2``, ``signoff-g3``), and its views are committed under
``handoff/2.0`` with their manifest, which names the run ``signoff-g2``.

14.1 Outline, pins and views
----------------------------

The die (216.108 um x 136.080 um), the core and the pins are those of
section 2. The grade's ``wuc.lef`` and ``wuc_pins.csv`` are equal to
those of 1.1 and 1.2 byte for byte. Below M9 the grade's register-file
stacks have four V5 cuts in place of one (section 14.5), and no strap or
obstruction of the LEF changes.

The grade's views are the GDS, LEF, SS and FF Liberty, netlist, SPEF,
SDC and pin order, made as in section 6. ``make grade-handoff`` builds
them into a folder of their own, ``build/handoff2``, and reads each one
back, the SDC against the grade's period of 909 ps. The grade's
``wuc.sdc`` differs from that of 1.1 and 1.2 only in the period of
``clk`` and in the bounds of the crossings and reset paths, all 909 ps.
Its Liberty views have the pins and arcs of 1.2, the checks at
``apb_penable`` included. Because the grade is a new layout, a top that
was timed on the 1.0, 1.1 or 1.2 views must be timed again on the
grade's views, or on its netlist and parasitics.

14.2 Clocks and port budgets
----------------------------

The clocks of the grade are given below. Only the functional period of
``clk`` differs from section 3.1, and both clocks still shift at 100 MHz.

=========  ==================  ============  ==============  =============
Clock      func period         shift period  Setup uncert.   Hold uncert.
=========  ==================  ============  ==============  =============
``clk``    909 ps (1.1 GHz)    10 ns         30 ps           8 ps
``pclk``   5.0 ns              10 ns         150 ps          8 ps
=========  ==================  ============  ==============  =============

The port budgets stay absolute and are counted, as in section 4, from
the mean clock arrival at the block's registers. The budgets of the grade
are given below beside those of 1.0 to 1.2, with the bounds of the
crossings and reset paths, which are one core period.

==========================================  ======  ================  ================
Ports or paths                              Clock   1.0 to 1.2        1.1 GHz grade
==========================================  ======  ================  ================
``s_axis_tdata``, ``tvalid``, ``tuser``,    clk     400 ps input      400 ps input
``tlast``
``s_axis_tready``, ``m_axis_tdata``,        clk     500 ps output     500 ps output
``tvalid``, ``tuser``, ``tlast``
APB inputs and outputs                      pclk    2,500 ps          2,500 ps
``scan_in[6:0]``, ``scan_out[6:0]``, func   clk     400 ps            400 ps
``scan_in[7]``, ``scan_out[7]``, func       pclk    2,000 ps          2,000 ps
Crossing bounds, reset paths                        1,000 ps          909 ps
==========================================  ======  ================  ================

The block's share of a ``clk`` port therefore falls with the period, to
909 ps less 400 ps at an input and less 500 ps at an output. The common
constraints would give the core chains' scan ports 40% of the period,
364 ps, but the grade keeps their 400 ps in func mode. In shift mode the
scan ports, ``scan_en`` and the resets keep the 4 ns of section 8, and
the reset minimums of section 3.2 stand.

14.3 Clock tree
---------------

The grade has a clock tree of its own. Each tap is split at the clock
spine, which gives four taps. The lanes' clock gate is an ICGx8 cell,
single registers that hung above the leaf level are moved onto leaves,
and the balancing pads sit below the tap buffers.

The limits of section 3.1 hold for the grade at every corner. The
figures of the delivered layout are given below, from the project's
clock check in ``signoff-g2`` with the sign-off parasitics.

====================  ============  ==========  ==========  ===================
Clock                 Corner        Insertion   Skew        Slowest clock slew
====================  ============  ==========  ==========  ===================
``clk``, ``pclk``     every, limit  350 ps      80 ps       70 ps
``clk``               SS            278.1 ps    29.2 ps     45.6 ps
``clk``               TT            220.0 ps    23.0 ps     41.5 ps
``clk``               FF            190.7 ps    23.4 ps     41.3 ps
``pclk``              SS            105.8 ps    11.7 ps     34.2 ps
``pclk``              TT            81.1 ps     10.1 ps     28.8 ps
``pclk``              FF            68.5 ps     9.7 ps      27.0 ps
====================  ============  ==========  ==========  ===================

14.4 Hold margin
----------------

The grade keeps the allowance of section 11.3 for flat timing at the
top. Its worst hold at FF is +12.4 ps in both modes, with its 8 ps of
hold uncertainty in (``signoff-g2``). This leaves the top 2.4 ps beyond
the allowance.

14.5 Power
----------

The top's feed of section 5.1 does not change, and the block's share of
the drop under it stays 1.2% a rail. To carry the larger current of the
register files at 1.1 GHz, the grade's register-file stacks have four V5
cuts in place of one. The project's feed check read the drops below,
first on release 1.0's database with these cuts and the power of 1.1 GHz
and then on the grade's own layout, beside those of section 5.1.

=====================================  ========  ========  ==============
Database, grid and power               ``VDD``   ``VSS``   Run
=====================================  ========  ========  ==============
1.0, 1.0 grid, 1.0 GHz power, 0.7 V    0.83%     1.15%     ``ir-3``
1.0, four V5 cuts, 1.1 GHz, 0.63 V     0.79%     1.10%     ``ir-4``
Grade, four V5 cuts, 1.1 GHz, 0.63 V   0.79%     1.10%     ``signoff-g2``
=====================================  ========  ========  ==============

The grade therefore stays within its share of 1.2% a rail. Sign-off's own
drop, with every strap fed over its whole length, is 0.81%, and the
workload draws 56.2 mW. The SRAM power that the grade counts scales with
the clock, as given below.

=====================  =========  ================  ============
Macro                  Instances  1.0 to 1.2        1.1 GHz grade
=====================  =========  ================  ============
``fakeram_256x128``    5          1.5 mW each       1.65 mW each
``fakeram7_64x256``    1          1.5 mW            1.65 mW
``fakeregfile_64x64``  2          0.8 mW each       0.88 mW each
Total                  8          10.6 mW           11.66 mW
=====================  =========  ================  ============

14.6 Spare cells
----------------

The spare cells are placed as in 1.0, in the 46 clusters of section 10.
Their flip-flops differ. Each is a scan flip-flop
(``SDFHx1_ASAP7_75t_L``) already on a chain, clocked from the tree of its
clock, with its ``D`` held low by the cluster's tie cell. The spare
flip-flops of the grade are given below.

=========  ========================================  ==========  =======
Clock      Clusters                                  Flip-flops  Chains
=========  ========================================  ==========  =======
``clk``    every cluster but 40, 44 and 45           43          0 to 6
``pclk``   44 and 45 in the APB area, three each,    7           7
           and 40 amid the ``pclk`` logic, one
=========  ========================================  ==========  =======

A metal change that takes a spare flip-flop rewires its ``D`` and the
load of its ``QN`` only, and the flip-flop keeps its place in its chain.
No chain ends on a spare. The five flip-flops without scan of release 1.1
(section 12.3) occur neither in 1.2 nor in the grade.

14.7 Scan
---------

The grade has full scan, with the eight chains of section 8 and their
ports, clocks and rules. Every flip-flop is a scan flip-flop, 5,206 on
``clk`` and 356 on ``pclk`` with the spares. The chains of the grade's
netlist are given below, as the scan shift simulation of ``signoff-g2``
traced them.

=========  ========  =======  =======
Chains     Clock     Length   Inverts
=========  ========  =======  =======
0 to 4     ``clk``   744      no
5 and 6    ``clk``   743      yes
7          ``pclk``  356      no
=========  ========  =======  =======
