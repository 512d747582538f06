# ===========================================================================
# config.mk
# ORFS settings of wuc on ASAP7
# ===========================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export WUC_ROOT        := $(abspath $(dir $(DESIGN_CONFIG))..)
export WUC_FLOW        := $(WUC_ROOT)/flow

export DESIGN_NAME      = wuc
export DESIGN_NICKNAME  = wuc
export PLATFORM         = asap7
export NUM_CORES       ?= 8

export VERILOG_FILES   ?= $(sort $(wildcard $(WUC_ROOT)/rtl/*.v))
export SDC_FILE        ?= $(WUC_ROOT)/constraints/wuc.sdc
# The SDC finds its common file beside SDC_FILE, which ORFS would otherwise
# erase from the environment after synthesis
export KEEP_VARS        = 1
# The stock reports took two thirds of the repair and detailed placement
# steps; placed.tcl and the CI checks write what the flow needs
export SKIP_REPORT_METRICS = 1

# LVT first, so flip-flops and clock buffers are LVT
export ASAP7_USE_VT     = LVT RVT SLVT

# DFFHQx4 has no scan twin, and the platform sets this list with '=',
# so only an override keeps the entry. The platform's SDF* is left out, so
# that repairs may size the scan flip-flops of the swap; synthesis maps no
# flip-flop to them, since their function has the scan multiplexer.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

WUC_MACROS              = fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS  = $(foreach macro,$(WUC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(WUC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Setup at SS, hold at SS and FF; the macros have a typical view only.
# flow.mk reads only the slow corner up to placement, before hold is timed.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS             = -noabc
# The stock FAx1 and HAxp5 map is slow at 1.0 GHz
export ADDER_MAP_FILE         =

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Outline frozen at RTL freeze: outline.tcl derived it from the synthesized
# area at 52% and 1.6 to 1, and keeps a given CORE_AREA
export WUC_UTILIZATION      = 52
export WUC_ASPECT           = 1.6
export CORE_AREA            = 1.080 1.080 215.028 135.000
export DIE_AREA             = 0 0 216.108 136.080

export PRE_FLOORPLAN_TCL    = $(WUC_FLOW)/outline.tcl
export FOOTPRINT_TCL        = $(WUC_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL   = $(WUC_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(WUC_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(WUC_FLOW)/keepouts.tcl
export PDN_TCL              = $(WUC_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(WUC_FLOW)/columns.tcl

export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
# At 40% cell density the routability loops found little to do and added
# 45 s; the map channels have keep-outs of their own
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(WUC_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(WUC_FLOW)/placed.tcl

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
export PRE_CTS_TCL            = $(WUC_FLOW)/clock_trunk.tcl
export POST_CTS_TCL           = $(WUC_FLOW)/clock_repair.tcl

# Every clock cell is SLVT, which takes about a seventh off the insertion
export WUC_TRUNK_BUFFER       = BUFx16f_ASAP7_75t_SL
export WUC_CLOCK_GATE         = ICGx4_ASAP7_75t_SL
export WUC_PAD_BUFFER         = BUFx2_ASAP7_75t_SL
export WUC_SRAM_CLOCK_BUFFER  = BUFx12f_ASAP7_75t_SL
export WUC_CLOCK_TAPS         = 8
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL

# Leaf clusters of 30 registers over 50 um, the tree builder's own choice,
# took 50 to 60 ps in their last stage at SS
export CTS_CLUSTER_SIZE       = 16
export CTS_CLUSTER_DIAMETER   = 25

# The stock repair after the tree would run on port budgets from before it;
# clock_repair.tcl reads the SDC again and repairs
export SKIP_CTS_REPAIR_TIMING = 1

# Sign-off read 6 ps less hold at FF than the flow repaired to, and a top's
# flat timing reads a block's hold 4 to 6 ps worse again. The ECO stage
# repairs the rest on the extracted database.
export HOLD_SLACK_MARGIN      = 16

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Cell pins and rails occupy M1, so signal wires start on M2
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(WUC_FLOW)/route_trunk.tcl
export POST_GLOBAL_ROUTE_TCL = $(WUC_FLOW)/route_global.tcl

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL  = $(WUC_FLOW)/finish_rc.tcl
export POST_FINAL_REPORT_TCL = $(WUC_FLOW)/finish_report.tcl

# The register files ship no layout, like the other SRAMs
export GDS_ALLOW_EMPTY       = fake.*
