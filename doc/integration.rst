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
at the SS corner (0.63 V, 100 C). It holds about 49,000 standard cells and
eight SRAM macros, and one instance serves each eye of the display
processor. Its function, ports and registers are given in the
specification and the interface description. This document gives what
the top level needs to place, connect and time the block.

``make handoff`` writes every view from the final database of the flow
into ``build/handoff`` and reads each one back before it is handed over.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is rectangular, with its long side east-west. It is derived
from the synthesized area at 52% utilization until RTL freeze, so the
figures below are those of the current floorplan, and the LEF abstract of
the delivered database gives the binding size.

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
corner. In ``route-4`` it is 315.9 ps for ``clk`` with 40.8 ps of skew, and
106.6 ps for ``pclk`` with 40.1 ps, at SS. The timing views carry it as
the clock pins' minimum and maximum
clock-tree arcs, so the top's tree builder can balance the block against
its own registers. The top must time the views with propagated clocks,
because with ideal clocks OpenSTA takes the block's insertion delay out of
its clock-to-output arcs.

3.2 Resets
----------

Both resets are active low and may be asserted at any time. Each enters
its domain through a two-stage synchronizer inside the block, so the top
needs no reset synchronizer of its own. Each reset must be held low for
the minimum time given below, with both clocks running.

=============  =======  =================================================
Reset          Minimum  Effect of this reset alone
=============  =======  =================================================
``rst_n``      25 ns    clears the core, while the SRAMs keep their
                        contents
``presetn``    20 ns    clears the APB registers, while the pixel stream
                        goes on
=============  =======  =================================================

The raw reset paths inside the block are bounded by one core period
(1,000 ps) and have no hold check. The views give each reset a setup arc
only. The full behaviour is given in the interface description, section 7.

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
from the final database of the flow, ``6_final.odb``. The timing views are
written one corner a session, since with both corners loaded the fast
view would get the slow clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 18 14 48 20

   * - File
     - View
     - Made by
     - Corner
   * - ``wuc.gds``
     - layout
     - copy of the flow's final GDS, streamed by KLayout with the kit's cell layouts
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
   * - ``wuc_ss.spef``, ``wuc_ff.spef``
     - parasitics
     - ``extract_parasitics`` with the kit's extraction rules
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
M1 and M2, and the power mesh uses M8 and M9. The LEF obstructs M1 to M9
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
of odd length returns its data inverted. The length and inversion of each
chain are given in the specification, section 11, and the scan shift
simulation reads them again from the database that it simulates.

In shift mode the top holds ``test_mode`` at 1, which also bypasses the
reset synchronizers, and shifts at 100 MHz on both clocks. ``scan_en`` then
has a 4 ns budget on both clocks, and every scan port 4 ns, 40% of the
shift period. While ``scan_en`` is high every clock gate is open and every
SRAM is disabled. In functional operation ``test_mode`` and ``scan_en``
must be held at 0.

9 Known limits
==============

The views are written from the final database of ``route-4``, whose
sign-off is recorded as ``signoff-5``, and each view is read back by
``make handoff``. The SPEF views hold the flow's own extraction, one rules
file for both corners. The limits of the
views themselves are listed below.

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
