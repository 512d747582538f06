.. ===========================================================================
.. change_1_1.rst
.. Release 1.1 change plan, metal only
.. ===========================================================================

=====================================
wuc Release 1.1 Change Plan
=====================================

1 Change
========

Release 1.1 adds one status flag and a new revision in the ID register, and
changes nothing else.

- STATUS bit 5, LIMITED, write 1 to clear. The core sets it in each cycle in
  which the headroom limiter scales a valid pixel, that is, when a pixel
  leaves limiter stage 6 with a channel over full scale. It follows the rules
  of the other sticky bits (bits 4 to 2): a set wins over a clear in the same
  cycle, a core reset clears it, the APB side sees it through a two-stage
  synchronizer, and it reads as 0 while the core-reset flag is high.
- ID reads 0x5755_4302. The low byte is the revision, 0x01 in release 1.0.

The change is made in metal only on the released routed database, with
spare cells that release 1.0 placed for this purpose. No cell is added,
removed, moved or resized.

2 RTL Change
============

The RTL change is kept as a patch to the 1.0 sources, so that the 1.0 RTL
still builds the released database. Every new register and every new term
below is written so that it maps one to one onto the spare-cell logic of
section 3.

=================  ==========================================================
Module             Change
=================  ==========================================================
``wuc_limiter``    New output ``limited = s6_valid_q & ~s6_scale_q[16]``. A
                   scale below 65536 in stage 6 means that a channel was
                   over full scale.
``wuc_axis_in``    ``sticky_q``, ``status_clear`` and ``status_sticky`` grow
                   to 4 bits. Bit 3 is set by ``limited`` and follows the
                   same rule as bits 2 to 0.
``wuc_cdc``        ``status_clear_q`` grows to 4 bits and takes
                   ``data_q[3]`` on a status command. The status
                   synchronizer grows to 5 bits, with LIMITED as bit 4, so
                   that the 1.0 register names keep their bits.
``wuc_apb``        ``clear_q`` grows to 4 bits from ``apb_pwdata[5:2]``, and a
                   status or read request carries ``raise_clear[3]`` in
                   ``req_data_q[3]``. The read mux gains STATUS bit 5 and the
                   ID becomes 0x5755_4302.
``wuc``            Wiring of ``limited`` and the wider status buses.
=================  ==========================================================

The new registers are ``u_apb.clear_q[3]`` (pclk), ``u_cdc.status_clear_q[3]``
(clk), ``u_axis_in.sticky_q[3]`` (clk) and
``u_cdc.u_status_sync.stage1_q[4]`` and ``stage2_q[4]`` (pclk).

3 Spare-Cell Logic
==================

Release 1.0 placed 46 spare clusters, each of two INVx1, one BUFx2, two
NAND2x1, two NOR2x1, one AOI21x1, one OAI21x1, one DFFHQNx1 and a tie cell.
The change uses 28 cells of six clusters, and 32 cells of those clusters
stay unused. The flip-flops have only an
inverted output (QN), so each register keeps the RTL polarity and an
inverter follows QN where the true value is needed, as the synthesized 1.0
logic does.

The nets tapped below were found in the 1.0 netlist by their cones. Their
functions are the following.

==============================  =============================================
Net                             Function
==============================  =============================================
``_00474_``                     ``~u_limiter.s6_valid_q`` (QN)
``_00475_``                     ``~u_limiter.s6_scale_q[16]`` (QN)
``_02177_``                     ``~u_cdc.data_q[3]`` (QN)
``_14542_``                     ``~(issue_q & cmd_q == STATUS & ~core_rst)``,
                                shared by status_clear_q[2:0]
``net2983``                     ``~core_rst``, a leaf of its buffer tree
``net266``                      ``apb_pwdata[5]`` after its input buffer
``_14348_``                     ``start`` of the APB access decode
``net2770``                     ``~raise``, a leaf of its buffer tree
``u_apb.raise_cmd[1]``          ``raise_cmd[1]`` (a status or read request)
``_06515_``                     1.0 next state of ``u_apb.req_data_q[3]``
``_14333_``                     ``paddr[3] | paddr[4] | paddr[5] | paddr[11:7] != 0``
``_14351_``                     ``~(paddr[6] | paddr[2])``
``_19260_``                     ``~(sel_status & ~core_reset_flag)``
``_19254_``                     Inverted read data of bit 5, on B1 of the
                                OAI22 ahead of ``u_apb.prdata_q[5]``
``_19293_``                     Inverted read data of bit 0, on B1 of the
                                OAI22 ahead of ``u_apb.prdata_q[0]``
``_19286_``                     Inverted read data of bit 1, on B1 of the
                                OAI22 ahead of ``u_apb.prdata_q[1]``
==============================  =============================================

The spare cells and their functions are the following.

===================  ========================================  ===============================
Cell                 Function                                  Drives
===================  ========================================  ===============================
spare_14_inv_0       ``~_00475_`` (over full scale, inverted)  spare_39_nor_0
spare_39_nor_0       set = valid & over                        spare_39_oai_0
spare_39_inv_1       clear = ~QN of spare_33_flop_0            spare_39_nor_1
spare_39_nor_1       keep = sticky & ~clear                    spare_39_oai_0
spare_39_oai_0       ``~((set | keep) & ~core_rst)``           spare_39_nand_0
spare_39_nand_0      inverter, next sticky                     spare_39_flop_0 D
spare_39_flop_0      ``u_axis_in.sticky_q[3]``, clk            spare_39_nor_1, spare_39_inv_0
spare_39_inv_0       sticky, true value                        spare_40_flop_0 D
spare_33_nor_0       ``data_q[3]`` on a status issue           spare_33_flop_0 D
spare_33_flop_0      ``u_cdc.status_clear_q[3]``, clk          spare_39_inv_1
spare_40_flop_0      synchronizer stage 1, pclk                spare_40_inv_1
spare_40_inv_1       stage 1, true value                       spare_44_flop_0 D
spare_44_flop_0      synchronizer stage 2, pclk                spare_44_oai_0
spare_44_oai_0       ``~((_19260_ | ~sync) & _19254_)``        spare_44_inv_0
spare_44_inv_0       new B1 of bit 5                           _56448_ B1
spare_44_inv_1       ``paddr[6] | paddr[2]``                   spare_44_nor_0
spare_44_nor_0       ``sel_id`` (word address 0)               spare_44_nor_1, spare_44_aoi_0
spare_44_nor_1       ``~(_19293_ | sel_id)``                   spare_44_nand_0
spare_44_nand_0      inverter, new B1 of bit 0                 _56492_ B1
spare_44_nand_1      inverter, ``~_19286_``                    spare_44_aoi_0
spare_44_aoi_0       new B1 of bit 1, ``_19286_ & ~sel_id``    _56484_ B1
spare_45_inv_0       ``~start``, from ``_14348_``              spare_45_nor_0, spare_45_aoi_0
spare_45_nor_0       ``start & ~apb_pwdata[5]``                spare_45_aoi_0
spare_45_aoi_0       ``raise_clear[3]``                        spare_45_flop_0 D, spare_40_nand_0
spare_45_flop_0      ``u_apb.clear_q[3]``, pclk                spare_45_aoi_0
spare_40_nand_0      ``~(raise_cmd[1] & raise_clear[3])``      spare_40_oai_0
spare_40_inv_0       ``~_06515_``                              spare_40_oai_0
spare_40_oai_0       next ``req_data_q[3]``                    ``u_apb.req_data_q[3]`` D
===================  ========================================  ===============================

Each pin of the used cells is placed on one net, as the following table
gives it. The reach is the distance, along x and y in the released
placement, from the spare cell to the farthest other pin that it drives or
that drives it. Clock pins are listed in section 5.

===============  ================================================================================================  ========
Cell             Pins and nets                                                                                     Reach um
===============  ================================================================================================  ========
spare_14_inv_0   A ``_00475_``, Y ``eco11_over_n``                                                                     60.7
spare_39_nor_0   A ``_00474_``, B ``eco11_over_n``, Y ``eco11_limit_set``                                              60.7
spare_39_inv_1   A ``eco11_clear_qn``, Y ``eco11_clear``                                                               30.7
spare_39_nor_1   A ``eco11_sticky_qn``, B ``eco11_clear``, Y ``eco11_keep``                                             1.2
spare_39_oai_0   A1 ``eco11_limit_set``, A2 ``eco11_keep``, B ``net2983``, Y ``eco11_sticky_next_n``                    3.9
spare_39_nand_0  A ``eco11_sticky_next_n``, B ``eco11_sticky_next_n``, Y ``eco11_sticky_next``                          0.9
spare_39_flop_0  D ``eco11_sticky_next``, CLK ``clknet_leaf_6_clk_tap_5``, QN ``eco11_sticky_qn``                       0.9
spare_39_inv_0   A ``eco11_sticky_qn``, Y ``eco11_sticky``                                                             28.5
spare_33_nor_0   A ``_02177_``, B ``_14542_``, Y ``eco11_clear_next``                                                  58.9
spare_33_flop_0  D ``eco11_clear_next``, CLK ``clknet_leaf_10_clk_tap_5``, QN ``eco11_clear_qn``                       30.7
spare_40_flop_0  D ``eco11_sticky``, CLK ``clknet_leaf_2_pclk``, QN ``eco11_sync1_qn``                                 28.5
spare_40_inv_1   A ``eco11_sync1_qn``, Y ``eco11_sync1``                                                               59.7
spare_44_flop_0  D ``eco11_sync1``, CLK ``clknet_leaf_15_pclk``, QN ``eco11_sync2_qn``                                 59.7
spare_45_inv_0   A ``_14348_``, Y ``eco11_start_n``                                                                    34.9
spare_45_nor_0   A ``net266``, B ``eco11_start_n``, Y ``eco11_start_clear_n``                                          26.8
spare_45_aoi_0   A1 ``eco11_clear_q_n``, A2 ``eco11_start_n``, B ``eco11_start_clear_n``, Y ``eco11_raise_clear``      60.3
spare_45_flop_0  D ``eco11_raise_clear``, CLK ``clknet_leaf_4_pclk``, QN ``eco11_clear_q_n``                            1.2
spare_40_nand_0  A ``u_apb.raise_cmd[1]``, B ``eco11_raise_clear``, Y ``eco11_request_n``                              60.3
spare_40_inv_0   A ``_06515_``, Y ``eco11_request_old_n``                                                              13.6
spare_40_oai_0   A1 ``net2770``, A2 ``eco11_request_n``, B ``eco11_request_old_n``, Y ``eco11_request_next``           46.3
spare_44_oai_0   A1 ``_19260_``, A2 ``eco11_sync2_qn``, B ``_19254_``, Y ``eco11_read5_n``                             19.5
spare_44_inv_0   A ``eco11_read5_n``, Y ``eco11_read5``                                                                15.2
spare_44_inv_1   A ``_14351_``, Y ``eco11_addr_low``                                                                   22.1
spare_44_nor_0   A ``_14333_``, B ``eco11_addr_low``, Y ``eco11_sel_id``                                               22.9
spare_44_nor_1   A ``_19293_``, B ``eco11_sel_id``, Y ``eco11_read0_n``                                                16.5
spare_44_nand_0  A ``eco11_read0_n``, B ``eco11_read0_n``, Y ``eco11_read0``                                           14.7
spare_44_nand_1  A ``_19286_``, B ``_19286_``, Y ``eco11_read1_b``                                                      9.2
spare_44_aoi_0   A1 ``eco11_read1_b``, A2 ``eco11_read1_b``, B ``eco11_sel_id``, Y ``eco11_read1``                      8.4
===============  ================================================================================================  ========

The 1.0 cells ``u_apb.req_data_q[3]`` (D), ``_56448_``, ``_56492_`` and
``_56484_`` (B1) move to ``eco11_request_next``, ``eco11_read5``,
``eco11_read0`` and ``eco11_read1``.

Where a NAND2 or AOI21 serves as an inverter or a NOR2, its inputs are
joined. Every input of a used spare leaves its cluster's tie net. The tie
cells stay, and so do the 32 other cells of these clusters and the 40
untouched clusters.

4 Crossing and Resets
=====================

The sticky flag lives on clk. Its true value passes through one inverter
(spare_39_inv_0) into stage 1 on pclk, as the 1.0 sticky bits pass through
one, and stage 1 drives stage 2 through one inverter. The new crossing is
listed in the 1.1 sign-off configuration as a synchronizer. The clear
travels as the other clears do: ``clear_q[3]`` and ``req_data_q[3]`` are
held while the request is high, and the core loads ``data_q[3]`` only on
the synchronized request, so the existing qualified crossing covers it.

The core reset clears ``sticky_q[3]`` and ``status_clear_q[3]`` through
``net2983`` and ``_14542_``. An APB reset leaves the flag alone, as it
leaves the other sticky bits alone, and clears ``prdata_q``. The new pclk
registers have no reset, as ``clear_q[2:0]`` and the 1.0 synchronizer
stages have none; ``req_data_q[3]`` keeps its 1.0 hold term. Reads return
bit 5 as 0 while the core-reset flag is high, through ``_19260_``.

The W1C cases are those of bits 4 to 2: a write of 1 to bit 5 clears, a
write of 0 keeps, and a set in the cycle of the clear wins.

5 Clock Hookup
==============

Each used spare flip-flop has its clock pin moved from the tie net onto
the nearest leaf net of its clock. Only ungated leaves are used. Four of
these leaves reach 17 flip-flops, one more than the cluster size that the
tree was built to (section 12.1 of the specification), as one 1.0 leaf of
``clk_tap_3`` already does. The clock check is run before and after the
hookup.

=================  ============================  ==============
Flip-flop          Leaf net                      Nearest sink
=================  ============================  ==============
spare_39_flop_0    ``clknet_leaf_6_clk_tap_5``   1.4 um
spare_33_flop_0    ``clknet_leaf_10_clk_tap_5``  1.9 um
spare_40_flop_0    ``clknet_leaf_2_pclk``        1.2 um
spare_44_flop_0    ``clknet_leaf_15_pclk``       2.8 um
spare_45_flop_0    ``clknet_leaf_4_pclk``        8.7 um
=================  ============================  ==============

The stage 1 and stage 2 flip-flops of the new synchronizer stand 60 um
apart, against 4 to 6 um in the 1.0 synchronizers, because only six
clusters near the logic have a flip-flop near a ``pclk`` leaf. The wire
costs about 70 ps of the 5 ns that a metastable stage 1 has to settle.

6 Routing Plan
==============

Only the touched nets are routed: the nets that gain or lose a pin, the new
nets, the five leaf nets and the tie nets of the six clusters, 55 in all.
A touched net is routed whole, so 22 released nets, among them the five
leaves, lose their 1.0 wires. Every other net keeps its wires.

The detailed router does not hold kept wires fixed. After its first
iterations it takes them up as its own, and it holds the 26 root and trunk
nets of the trees to their non-default rule of 36 nm spacing on M1 to M3.
Where a 1.0 trunk via stands 27 nm from a rail, which the LEF's 18 nm
allows, that gave the 16 clock violations of the 1.0 drill. The touched
nets are therefore routed in a scratch session read from DEF, in which
every other net is made a special net with its wires as special wires, so
that the router sees them only as fixed shapes. The router does not hold
new wires to the 20 nm convex-corner spacing of M2 and M3 against special
wires. Each round's wiring is therefore written into the patched database,
and the router's own checker runs on it over the region of the touched and
freed nets, widened by 5 um, and on the 1.0 database over the same box. The
held nets that a marker absent from 1.0 names are freed: the next round, in
a fresh session, keeps them as ordinary routed nets, which the router
checks against its new wires and may move. Held nets named in the router's
own violations are freed in the same way. A marker that names no held net
becomes, in a round that frees nothing, a routing blockage for the next
round, its box widened by 20 nm on each side. Blockages for every marker
were tried first and failed where the new wire is a pin's access between
held neighbours (``eco-13``). The first round that adds no marker to 1.0 is
the result. The held nets' small patches (RECT) are read from the DEF text,
since the wire iterator leaves them out. The wiring of the touched nets,
and of any freed net that the router changed, is then written into the
patched database, path by path, and read back from the final database to
check that it is unchanged. M8 and M9 hold no signal wire, so they stay
unchanged. The record lists every metal and via layer that changed.

In ``eco-14`` three rounds freed 10 held nets, the router left their
wires as they were, and only the 55 touched nets carry new wires, on M2
to M5 and V1 to V4. The record gives every spare used with its reach.

7 Verification
==============

- Bench runs on the patched RTL, written from the specification: a frame
  with a limited pixel and one without, W1C with 1 and with 0, a set and a
  clear in the same cycle, a core reset alone mid-frame, ``presetn`` alone,
  both resets, an access in the first cycle after each reset, a status
  write while the core is busy, and the ID.
- Sign-off of 1.1 on its own configuration: equivalence with the synthesis
  of the patched RTL, the frozen base layers, placement, pins, outline and
  ports, timing at every corner and mode, and the layout checks.
- The project's own checks on the 1.1 database, the scan shift simulation
  with unchanged chains and the five new flip-flops listed as without scan,
  and the four-state check with STATUS and ``apb_prdata`` known after reset.

The five new flip-flops have no scan input, so full scan no longer holds
for them. A chip-level pattern generator must take them as sources of
unknown values. The stuck-at faults on the pins of the five flip-flops and
of the gates that only they drive or read (``spare_14_inv_0``, the seven
cells of cluster 39, ``spare_33_nor_0``, ``spare_40_inv_1``, and the pins
A1 and A2 of ``spare_44_oai_0`` and ``spare_45_aoi_0``) cannot be tested by
scan, about 86 faults. That count comes from the structure above and was
not fault-simulated.
