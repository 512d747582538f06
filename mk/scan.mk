# ===========================================================================
# scan.mk
# Scan shift simulation of the stitched netlist
# ===========================================================================

SCAN_DIR     := build/scan
SCAN_BASE    := build/flow/results/asap7/wuc/base
SCAN_RESULTS := build/flow/results/asap7/wuc/eco

# The most advanced stitched database, the ECO's first, or another one named
# on the command line (SCAN_ODB=...). The chains are stitched in placement.
SCAN_ODB ?= $(firstword $(wildcard $(SCAN_RESULTS)/6_final.odb \
    $(addprefix $(SCAN_BASE)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))

# The flow writes its own netlist with each final database
SCAN_FLOW_NETLIST = $(if $(filter %/6_final.odb,$(SCAN_ODB)),$(wildcard $(SCAN_ODB:.odb=.v)))
SCAN_NETLIST      = $(or $(SCAN_FLOW_NETLIST),$(SCAN_DIR)/wuc.v)

SCAN_MACROS  := tb/macros/fakeram_256x128.v tb/macros/fakeram7_64x256.v tb/macros/fakeregfile_64x64.v

.PHONY: scan-sim

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# Functions come from the kit's Liberty, so every Vt flavor has a model and
# every flip-flop updates by nonblocking assignment, free of races along the
# clock tree. Liberty gives the clock gates no function, so theirs come from
# the kit's RVT Verilog, renamed for LVT and SLVT.
SCAN_LIBERTY := $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_*.lib*))
SCAN_GATES   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(SCAN_DIR)/cells.v: $(SCAN_LIBERTY) $(SCAN_GATES) mk/scan.mk
	@mkdir -p $(@D)
	@test -n "$(SCAN_LIBERTY)" -a -f "$(SCAN_GATES)" || { echo "SCAN FAIL no ASAP7 cell views under $(FLOW_HOME)"; exit 1; }
	yosys -q -l $(SCAN_DIR)/cells.log -p '$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib); ) write_verilog -noattr $@.new'
	awk '/^primitive altos_latch /{keep = 1} keep {print} /^endprimitive/ {if (keep) exit}' $(SCAN_GATES) >> $@.new
	for vt in R L SL; do \
	    awk '/^module ICG/,/^endmodule/' $(SCAN_GATES) | sed "s/_ASAP7_75t_R /_ASAP7_75t_$$vt /"; \
	done >> $@.new
	mv $@.new $@

# ---------------------------------------------------------------------------
# Chains, netlist and shift
# ---------------------------------------------------------------------------
# Every step reruns, because SCAN_ODB can name a newer database without
# being newer than the last run's outputs.
scan-sim: $(SCAN_DIR)/cells.v
	@date +%s > $(SCAN_DIR)/start
	@test -n "$(SCAN_ODB)" || { echo "SCAN FAIL no stitched database in $(SCAN_RESULTS) or $(SCAN_BASE)"; exit 1; }
	@test -f "$(SCAN_ODB)" || { echo "SCAN FAIL $(SCAN_ODB) is missing"; exit 1; }
	@echo "scan-sim: $(SCAN_ODB), netlist $(SCAN_NETLIST)"
	@rm -f $(SCAN_DIR)/chains.txt $(SCAN_DIR)/wuc.v $(SCAN_DIR)/scan.vvp $(SCAN_DIR)/scan.log

	@SCAN_ODB=$(SCAN_ODB) SCAN_DIR=$(SCAN_DIR) $(if $(SCAN_FLOW_NETLIST),,SCAN_NETLIST=$(SCAN_NETLIST)) \
	    openroad -no_init -no_splash -exit scripts/scan_chains.tcl > $(SCAN_DIR)/chains.log 2>&1 \
	    || { tail -5 $(SCAN_DIR)/chains.log; echo "SCAN FAIL chain trace ($(SCAN_DIR)/chains.log)"; exit 1; }
	@grep '^Scan\|^scan_chains' $(SCAN_DIR)/chains.log
	@test -f $(SCAN_NETLIST) || { echo "SCAN FAIL $(SCAN_NETLIST) is missing"; exit 1; }

	@iverilog -g2012 -o $(SCAN_DIR)/scan.vvp -s wuc_scan_tb \
	    tb/wuc_scan_tb.sv $(SCAN_NETLIST) $(SCAN_MACROS) $(SCAN_DIR)/cells.v > $(SCAN_DIR)/build.log 2>&1 \
	    || { tail -20 $(SCAN_DIR)/build.log; echo "SCAN FAIL netlist build ($(SCAN_DIR)/build.log)"; exit 1; }

	@vvp -n $(SCAN_DIR)/scan.vvp +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/scan.log 2>&1; status=$$?; \
	    grep '^SCAN\|^- ' $(SCAN_DIR)/scan.log; \
	    echo "scan-sim: $$(( $$(date +%s) - $$(cat $(SCAN_DIR)/start) )) s"; \
	    test $$status -eq 0 && test "$$(grep '^SCAN' $(SCAN_DIR)/scan.log | tail -1)" = "SCAN PASS"
