# ===========================================================================
# eco11.mk
# Release 1.1: metal-only ECO on the released database
# ===========================================================================

ECO11_RESULTS := $(FLOW_WORK)/results/asap7/wuc/eco11
ECO11_LOGS    := $(FLOW_WORK)/logs/asap7/wuc/eco11
ECO11_SRC     := build/eco11/src
ECO11_RTL      = $(sort $(wildcard $(abspath $(ECO11_SRC))/rtl/*.v))

ECO11_SYNTH   := $(FLOW_WORK)/results/asap7/wuc/eco11_synth

ECO11_ORFS_ALL = env MAKEFLAGS= MAKELEVEL= $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
                 VERILOG_FILES="$(ECO11_RTL)" SDC_FILE=$(FLOW_SDC)
ECO11_ORFS       = $(ECO11_ORFS_ALL) FLOW_VARIANT=eco11
ECO11_SYNTH_ORFS = $(ECO11_ORFS_ALL) FLOW_VARIANT=eco11_synth

.PHONY: eco11 eco11-synth eco11-picture handoff11 handoff11-commit own-checks11 scan-sim11 signoff-1-1 release-1-1

eco11:       $(ECO11_RESULTS)/6_final.odb
eco11-synth: $(ECO11_SYNTH)/1_2_yosys.v

$(eval $(call flow_stamp,eco11,cat flow/eco11.tcl flow/eco11_change.tcl flow/eco11_route.tcl \
    flow/eco11_splice.py flow/eco11_finish.tcl \
    flow/eco11_check.tcl flow/eco11_markers.py ; $(call flow_section,Routing) ; \
    $(call flow_section,Finishing)))
$(eval $(call flow_stamp,eco11_synth,cat eco/*.patch $(FLOW_SDC) $(wildcard flow/synth*.tcl) ; \
    $(call flow_section,Design) ; $(call flow_section,Synthesis)))

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL, read by equivalence
# ---------------------------------------------------------------------------
# The layout keeps the 1.0 netlist with the change wired on spares. This
# netlist, in a variant of its own, is only the reference that sign-off
# proves the layout against. The patched copy is an order-only
# prerequisite, since make expands the recipe, and with it the copy's file
# list, before its first line runs: in an empty build folder that list was
# empty (release-3).
$(ECO11_SYNTH)/1_2_yosys.v: $(FLOW_STAMPS)/eco11_synth.sum | $(SRC11_STAMP)
	@test -n "$(ECO11_RTL)" || { echo "eco11-synth: no patched RTL in $(ECO11_SRC)/rtl" ; exit 1 ; }
	$(ECO11_SYNTH_ORFS) clean_synth
	$(ECO11_SYNTH_ORFS) CORNERS= do-yosys-canonicalize do-yosys

# ---------------------------------------------------------------------------
# Change, scratch route, wiring and final views
# ---------------------------------------------------------------------------
# The change is wired on the released database, and only the nets that it
# touched lose their wires. They are routed in a scratch session in which
# every other net is a fixed special net, and their new wiring is written
# into the patched database. Each round's database is then checked by the
# router's checker over the change's region against 1.0 over the same box;
# the held nets that a marker absent from 1.0 names are freed for the next
# round, a marker of changed nets alone becomes a blockage
# (eco11_markers.py), and the first round without one is the result. The
# scratch DEF drops SOFT from the partial placement blockages, which OpenROAD writes
# but its DEF reader refuses; placement blockages play no part in routing.
$(ECO11_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.odb $(FLOW_STAMPS)/eco11.sum
	rm -rf $(ECO11_RESULTS) $(ECO11_LOGS)
	@mkdir -p $(ECO11_RESULTS) $(ECO11_LOGS)
	WUC_ECO11_BASE=$< WUC_ECO11_CHANGE=$(abspath flow/eco11_change.tcl) WUC_ECO11_OUTPUT=$(ECO11_RESULTS) \
	    $(ECO11_ORFS) RUN_SCRIPT=$(abspath flow/eco11.tcl) RUN_LOG_NAME_STEM=6_0_eco11 run
	sed 's/^\(    - PLACEMENT\) + SOFT + PARTIAL/\1 + PARTIAL/' $(ECO11_RESULTS)/6_0_patched.def \
	    > $(ECO11_RESULTS)/6_0_scratch.def
	touch $(ECO11_RESULTS)/eco11_freed.txt $(ECO11_RESULTS)/eco11_blocks.txt
	for round in 1 2 3 4 5 6 7 8 ; do \
	    rm -f $(ECO11_RESULTS)/6_0_routed.def ; \
	    WUC_ECO11_DEF=$(ECO11_RESULTS)/6_0_scratch.def WUC_ECO11_TOUCHED=$(ECO11_RESULTS)/eco11_touched.txt \
	    WUC_ECO11_FREED=$(ECO11_RESULTS)/eco11_freed.txt WUC_ECO11_BLOCKS=$(ECO11_RESULTS)/eco11_blocks.txt \
	    WUC_ECO11_ROUTED=$(ECO11_RESULTS)/6_0_routed.def \
	        $(ECO11_ORFS) RUN_SCRIPT=$(abspath flow/eco11_route.tcl) RUN_LOG_NAME_STEM=6_0_eco11_route_$$round run \
	        || exit 1 ; \
	    test -f $(ECO11_RESULTS)/6_0_routed.def || continue ; \
	    python3 flow/eco11_splice.py $(ECO11_RESULTS)/6_0_patched.def $(ECO11_RESULTS)/6_0_routed.def \
	        $(ECO11_RESULTS)/eco11_touched.txt $(ECO11_RESULTS)/6_0_wiring.def $(ECO11_RESULTS)/eco11_freed.txt \
	        || exit 1 ; \
	    WUC_ECO11_PATCHED=$(ECO11_RESULTS)/6_0_patched.odb WUC_ECO11_WIRING=$(ECO11_RESULTS)/6_0_wiring.def \
	    WUC_ECO11_TOUCHED=$(ECO11_RESULTS)/eco11_touched.txt WUC_ECO11_FINAL=$(ECO11_RESULTS)/6_1_fill.odb \
	        $(ECO11_ORFS) RUN_SCRIPT=$(abspath flow/eco11_finish.tcl) RUN_LOG_NAME_STEM=6_0_eco11_finish_$$round run \
	        || exit 1 ; \
	    WUC_ECO11_CHECK_DB=$(ECO11_RESULTS)/6_1_fill.odb WUC_ECO11_CHECK_BOX=$(ECO11_RESULTS)/eco11_box.txt \
	    WUC_ECO11_CHECK_NETS="$(ECO11_RESULTS)/eco11_touched.txt $(ECO11_RESULTS)/eco11_freed.txt" \
	    WUC_ECO11_CHECK_REPORT=$(ECO11_RESULTS)/eco11_check_$$round.rpt \
	        $(ECO11_ORFS) RUN_SCRIPT=$(abspath flow/eco11_check.tcl) RUN_LOG_NAME_STEM=6_0_eco11_check_$$round run \
	        || exit 1 ; \
	    if ! cmp -s $(ECO11_RESULTS)/eco11_box.txt $(ECO11_RESULTS)/eco11_base_box.txt ; then \
	        cp $(ECO11_RESULTS)/eco11_box.txt $(ECO11_RESULTS)/eco11_base_box.txt ; \
	        WUC_ECO11_CHECK_DB=$(ECO_RESULTS)/6_final.odb WUC_ECO11_CHECK_BOX=$(ECO11_RESULTS)/eco11_base_box.txt \
	        WUC_ECO11_CHECK_REPORT=$(ECO11_RESULTS)/eco11_check_base.rpt \
	            $(ECO11_ORFS) RUN_SCRIPT=$(abspath flow/eco11_check.tcl) RUN_LOG_NAME_STEM=6_0_eco11_check_base_$$round run \
	            || exit 1 ; \
	    fi ; \
	    python3 flow/eco11_markers.py $(ECO11_RESULTS)/eco11_check_base.rpt $(ECO11_RESULTS)/eco11_check_$$round.rpt \
	        $(ECO11_RESULTS)/eco11_touched.txt $(ECO11_RESULTS)/eco11_freed.txt $(ECO11_RESULTS)/eco11_blocks.txt \
	        > $(ECO11_LOGS)/6_0_eco11_markers_$$round.log 2>&1 ; \
	    status=$$? ; cat $(ECO11_LOGS)/6_0_eco11_markers_$$round.log ; \
	    case $$status in 0) touch $(ECO11_RESULTS)/eco11_clean ; break ;; 2) ;; *) exit 1 ;; esac ; \
	done ; \
	test -f $(ECO11_RESULTS)/eco11_clean || { echo "ECO 1.1: new markers left after eight rounds" ; exit 1 ; }
	cp $(ECO_RESULTS)/6_final.sdc $(ECO11_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(ECO11_RESULTS)/6_final.sdc
	$(ECO11_ORFS) do-6_report
	$(ECO11_ORFS) do-gds
	python3 flow/eco11_splice.py $(ECO11_RESULTS)/6_0_patched.def $(ECO11_RESULTS)/6_final.def \
	    $(ECO11_RESULTS)/eco11_touched.txt $(ECO11_RESULTS)/6_final_wiring.def $(ECO11_RESULTS)/eco11_freed.txt
	cmp $(ECO11_RESULTS)/6_0_wiring.def $(ECO11_RESULTS)/6_final_wiring.def

$(ECO11_RESULTS)/6_final.gds: $(ECO11_RESULTS)/6_final.odb ;

# ---------------------------------------------------------------------------
# Hand-off views, own checks and scan shift on the 1.1 database
# ---------------------------------------------------------------------------
handoff11: $(ECO11_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(ECO11_RESULTS) HANDOFF_DIR=build/handoff11

# Picture of the 1.1 layout, the touched nets and spares highlighted
eco11-picture: $(ECO11_RESULTS)/6_final.odb
	@mkdir -p build/eco11
	WUC_PICTURE_DB=$< WUC_PICTURE_NETS=$(ECO11_RESULTS)/eco11_touched.txt \
	WUC_PICTURE_OUTPUT=$(abspath build/eco11/eco11_layout.png) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/eco11_picture.tcl > build/eco11/picture.log 2>&1

# Copy of the 1.1 views into handoff/1.1, with a manifest, e.g.
#   make handoff11-commit HANDOFF_RUN=eco-8
handoff11-commit:
	$(MAKE) --no-print-directory handoff-commit HANDOFF_DIR=build/handoff11 HANDOFF_COMMIT_DIR=handoff/1.1 \
	    HANDOFF_GDS_GENERATOR=flow/eco11,mk/handoff.mk

own-checks11: $(ECO11_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory own-checks CHECK_RESULTS=$(ECO11_RESULTS) CHECKS_DIR=build/checks11

# The five flip-flops of the change are spares without scan. The chains
# must stay as in 1.0, and no other flip-flop may be off them.
ECO11_NONSCAN := spare_33_flop_0 spare_39_flop_0 spare_40_flop_0 spare_44_flop_0 spare_45_flop_0

scan-sim11: $(ECO11_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(ECO11_RESULTS)/6_final.odb SCAN_DIR=build/scan11 \
	    SCAN_NONSCAN="$(ECO11_NONSCAN)"

# ---------------------------------------------------------------------------
# Sign-off of release 1.1, and its release run
# ---------------------------------------------------------------------------
# Every part runs, and the target fails when any of them fails.
signoff-1-1: eco11 eco11-synth
	status=0 ; \
	$(MAKE) --no-print-directory handoff11 || status=1 ; \
	signoff run signoff/wuc_1_1.toml || status=1 ; \
	$(MAKE) --no-print-directory own-checks11 || status=1 ; \
	$(MAKE) --no-print-directory scan-sim11 || status=1 ; \
	$(MAKE) --no-print-directory eco11-xcheck || status=1 ; \
	exit $$status

# Release 1.0 is rebuilt and signed off first, since 1.1 starts from its
# database, then 1.1 is built on it and signed off.
release-1-1:
	status=0 ; \
	$(MAKE) --no-print-directory signoff || status=1 ; \
	$(MAKE) --no-print-directory signoff-1-1 || status=1 ; \
	exit $$status
