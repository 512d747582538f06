# ===========================================================================
# flow.mk
# Physical design targets of wuc on ORFS
# ===========================================================================

# A grade of the block runs the same stages under a variant, configuration
# and stamps of its own (grade.mk). The defaults are release 1.0's.
FLOW_VARIANT      ?= base
FLOW_CONFIG       ?= $(abspath flow/config.mk)
FLOW_CONFIG_FILES ?= $(FLOW_CONFIG)
FLOW_WORK         := $(abspath build/flow)
FLOW_RESULTS      := $(FLOW_WORK)/results/asap7/wuc/$(FLOW_VARIANT)
FLOW_LOGS         := $(FLOW_WORK)/logs/asap7/wuc/$(FLOW_VARIANT)
FLOW_REPORTS      := $(FLOW_WORK)/reports/asap7/wuc/$(FLOW_VARIANT)
FLOW_STAMPS       ?= $(FLOW_WORK)/stamps
FLOW_CORES        ?= 8

FLOW_RTL     ?= $(sort $(wildcard $(abspath rtl)/*.v))
FLOW_SDC     ?= $(abspath constraints/wuc.sdc)
# Files that the SDC sources from outside its own folder
FLOW_SDC_MORE ?=
# Modes read by the finishing report, from their own folder
FLOW_MODES_DIR ?= constraints
# Extra ORFS variables for one run, e.g. FLOW_OPTS="PLACE_DENSITY=0.65"
FLOW_OPTS    ?=

# The top make's own variables stay out of the ORFS make
ORFS = env MAKEFLAGS= MAKELEVEL= $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
       VERILOG_FILES="$(FLOW_RTL)" SDC_FILE=$(FLOW_SDC) $(FLOW_VARIANT_OPTS) $(FLOW_OPTS)
FLOW_VARIANT_OPTS = $(if $(filter-out base,$(FLOW_VARIANT)),FLOW_VARIANT=$(FLOW_VARIANT))

.PHONY: synth floorplan place cts route finish ci-flow flow-clean FORCE

synth:     $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place:     $(FLOW_RESULTS)/3_place.odb
cts:       $(FLOW_RESULTS)/4_cts.odb
route:     $(FLOW_RESULTS)/5_route.odb
finish:    $(FLOW_RESULTS)/6_final.odb

# ---------------------------------------------------------------------------
# Stage inputs by content
# ---------------------------------------------------------------------------
# Each stamp holds a checksum of its stage's own inputs and is rewritten only
# when that changes, so a stage reruns when its inputs' content changes and
# never for a bare timestamp. A stage also reruns when the stage before it
# was rebuilt.
flow_section = sed -n '/^\# $(1)$$$$/,/^\# [A-Z][a-z]*$$$$/p' $(FLOW_CONFIG_FILES)

define flow_stamp
$(FLOW_STAMPS)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@{ $(2) ; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of $(1) changed"; fi
endef

$(eval $(call flow_stamp,synth,cat $(FLOW_RTL) $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl flow/synth*.tcl) $(FLOW_SDC_MORE) ; \
    $(call flow_section,Design) ; $(call flow_section,Synthesis) ; echo '$(FLOW_OPTS)'))
$(eval $(call flow_stamp,floorplan,cat flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl \
    flow/keepouts.tcl flow/pdn.tcl flow/columns.tcl ; $(call flow_section,Floorplan) ; $(call flow_section,Routing)))
$(eval $(call flow_stamp,place,cat flow/scan_stitch.tcl flow/spares.tcl flow/placed.tcl ; $(call flow_section,Placement)))
$(eval $(call flow_stamp,cts,cat $(wildcard flow/clock*.tcl) flow/timing_report.tcl ; $(call flow_section,Clock)))
$(eval $(call flow_stamp,route,cat $(wildcard flow/route*.tcl) /dev/null ; $(call flow_section,Routing)))
$(eval $(call flow_stamp,finish,cat $(wildcard flow/finish*.tcl) $(FLOW_MODES_DIR)/func.sdc $(FLOW_MODES_DIR)/shift.sdc constraints/wuc_common.tcl constraints/reset_ports.tcl ; $(call flow_section,Finishing)))

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# Up to placement only setup is timed, so these stages read the slow
# Liberty alone. The fast one cost 14 s in every step.
FLOW_SETUP_ONLY := CORNERS=

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sum
	$(ORFS) clean_synth
	$(ORFS) $(FLOW_SETUP_ONLY) do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sum
	$(ORFS) clean_floorplan
	$(ORFS) $(FLOW_SETUP_ONLY) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sum
	$(ORFS) clean_place
	$(ORFS) $(FLOW_SETUP_ONLY) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sum
	$(ORFS) clean_cts
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.sum
	$(ORFS) clean_route
	$(ORFS) do-route

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/finish.sum
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds

# ---------------------------------------------------------------------------
# CI: synthesis to placement, then the flow's own checks
# ---------------------------------------------------------------------------
ci-flow:
	@start=$$(date +%s) ; \
	$(MAKE) --no-print-directory place && \
	FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_LOGS=$(FLOW_LOGS) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_CORES) flow/check_flow.tcl && \
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_CORES) scripts/check_floorplan.tcl ; \
	status=$$? ; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s" ; \
	exit $$status

flow-clean:
	rm -rf $(FLOW_WORK)
