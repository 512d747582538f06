# ===========================================================================
# eco.mk
# ECO stage on the final database
# ===========================================================================

# The change is a Tcl file sourced on the base database, hold repair unless
# another is named, e.g. make eco ECO_CHANGE=flow/eco_spares.tcl. It is timed
# with sign-off's views at SS and FF under the constraints ECO_MODE names.
# The flow's own constraints leave the test inputs free, so that the repair
# sees the hold paths of both sign-off modes. With the functional ones alone
# the scan enable's paths kept 8.5 ps (eco-4).
ECO_CHANGE  ?= flow/eco_hold.tcl
ECO_MODE    ?= wuc
ECO_VARIANT ?= eco
ECO_SIGNOFF ?= signoff/wuc.toml
ECO_RESULTS := $(FLOW_WORK)/results/asap7/wuc/$(ECO_VARIANT)
ECO_LOGS    := $(FLOW_WORK)/logs/asap7/wuc/$(ECO_VARIANT)
ECO_DIR     ?= $(abspath build/eco)

ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco

eco: $(ECO_RESULTS)/6_final.odb

$(eval $(call flow_stamp,eco,cat flow/eco.tcl $(ECO_CHANGE) $(FLOW_MODES_DIR)/$(ECO_MODE).sdc constraints/wuc_common.tcl constraints/reset_ports.tcl $(FLOW_SDC_MORE) ; \
    $(call flow_section,Routing) ; $(call flow_section,Finishing) ; echo '$(ECO_MODE)'))

# ---------------------------------------------------------------------------
# Parasitics, change and routing, final views
# ---------------------------------------------------------------------------
# The change is timed on sign-off's own extraction of the base database, so
# that its slack is the one sign-off reads for every unchanged net.
$(ECO_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_STAMPS)/eco.sum
	$(ECO_ORFS) clean_finish
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	signoff run $(ECO_SIGNOFF) --only parasitics -D layout=$(FLOW_RESULTS) --out $(ECO_DIR)/parasitics
	WUC_ECO_BASE=$< WUC_ECO_PARASITICS=$(ECO_DIR)/parasitics WUC_ECO_MODE=$(ECO_MODE) \
	WUC_ECO_CHANGE=$(abspath $(ECO_CHANGE)) \
	    $(ECO_ORFS) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb ;

# ---------------------------------------------------------------------------
# Drill of a metal-only change after release
# ---------------------------------------------------------------------------
# Two spare inverters are wired ahead of a pclk register on the ECO's
# database, and only the touched nets are routed again (eco-7). The drill
# writes its database under the variant drill and takes no part in
# sign-off; its route did not converge in eco-7.
DRILL_DIR := $(abspath build/drill)

.PHONY: eco-drill
eco-drill: $(ECO_RESULTS)/6_final.odb
	signoff run signoff/wuc.toml --only parasitics -D layout=$(ECO_RESULTS) --out $(DRILL_DIR)/parasitics
	WUC_ECO_BASE=$< WUC_ECO_PARASITICS=$(DRILL_DIR)/parasitics WUC_ECO_MODE=$(ECO_MODE) \
	WUC_ECO_CHANGE=$(abspath flow/eco_spare_drill.tcl) WUC_ECO_ROUTE=touched \
	    $(ORFS) FLOW_VARIANT=drill RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
