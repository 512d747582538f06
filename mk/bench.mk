# ===========================================================================
# bench.mk
# Testbench runs and four-state check of wuc
# ===========================================================================

# The RTL, bench files and runs are those of design.json, so that make and
# sign-off build and run the same bench.
BENCH_DIR   := build/bench
BENCH_JSON  := python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_RTL   := $(shell $(BENCH_JSON) '" ".join(d["files"])')
BENCH_FILES := $(shell $(BENCH_JSON) '" ".join(d["bench"]["files"])')
BENCH_CLK   := $(shell $(BENCH_JSON) 'd["clocks"][0]["period_ns"]')
BENCH_BIN   := $(BENCH_DIR)/obj/Vwuc_tb

# Kit cells instantiated in the RTL (the clock gate) take the kit's models
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench xcheck

test: bench xcheck

# ---------------------------------------------------------------------------
# Bench build
# ---------------------------------------------------------------------------

# Registers and memories start random, as they do at gate level, so that a
# dependence on initial values shows here first.
BENCH_START := +verilator+seed+1 +verilator+rand+reset+2

# Compile jobs of the Verilator build, kept low because the machine is
# shared with flow runs
BENCH_JOBS ?= 4

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_FILES) design.json
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --x-initial unique --x-assign unique \
	    --top-module wuc_tb -Mdir $(BENCH_DIR)/obj -j $(BENCH_JOBS) \
	    $(BENCH_RTL) $(BENCH_FILES) -v $(BENCH_CELLS) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# One line per run of design.json: a log name, then the plusargs. A run
# passes when its last line is BENCH PASS.
$(BENCH_DIR)/runs.txt: design.json
	@mkdir -p $(BENCH_DIR)
	@$(BENCH_JSON) '"\n".join(a.replace("+", "").replace("=", "_").replace(" ", "_") + " " + a for a in d["bench"]["plusargs"])' > $@

bench: $(BENCH_BIN) $(BENCH_DIR)/runs.txt
	@failed=0; total=0; \
	while read -r name args; do \
	    start=$$(date +%s%N); \
	    $(BENCH_BIN) $(BENCH_START) $$args +period_ns=$(BENCH_CLK) > $(BENCH_DIR)/$$name.log 2>&1; \
	    stop=$$(date +%s%N); \
	    ms=$$(( (stop - start) / 1000000 )); total=$$(( total + ms )); \
	    if grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1 | grep -q '^BENCH PASS$$' \
	        && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	        printf '%-32s pass  %6d ms\n' "$$args" $$ms; \
	    else \
	        printf '%-32s FAIL  %6d ms  (%s)\n' "$$args" $$ms $(BENCH_DIR)/$$name.log; \
	        grep -m 3 'BENCH FAIL' $(BENCH_DIR)/$$name.log; \
	        failed=$$(( failed + 1 )); \
	    fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench: $$failed failed, $$total ms in all"; \
	test $$failed -eq 0

# One run, or all runs of one test: make bench-gaps
bench-%: $(BENCH_BIN) $(BENCH_DIR)/runs.txt
	@grep ' +test=$*\( \|$$\)' $(BENCH_DIR)/runs.txt > $(BENCH_DIR)/runs-$*.txt \
	    || { echo "no run +test=$* in design.json"; exit 1; }
	@failed=0; \
	while read -r name args; do \
	    $(BENCH_BIN) $(BENCH_START) $$args +period_ns=$(BENCH_CLK) > $(BENCH_DIR)/$$name.log 2>&1; \
	    grep '^BENCH\|^FIGURE' $(BENCH_DIR)/$$name.log; \
	    grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1 | grep -q '^BENCH PASS$$' \
	        && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log || failed=1; \
	done < $(BENCH_DIR)/runs-$*.txt; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Four-state check
# ---------------------------------------------------------------------------

# The kit's cell models draw 'sorry' notes on their specify blocks from
# Icarus; they go to the build log.
xcheck: $(BENCH_RTL) tb/wuc_xcheck_tb.v
	@mkdir -p $(BENCH_DIR)
	iverilog -g2012 -o $(BENCH_DIR)/xcheck.vvp -s wuc_xcheck_tb \
	    tb/wuc_xcheck_tb.v $(BENCH_RTL) $(filter tb/macros/%,$(BENCH_FILES)) $(BENCH_CELLS) \
	    2> $(BENCH_DIR)/xcheck_build.log || { cat $(BENCH_DIR)/xcheck_build.log; exit 1; }
	vvp -n $(BENCH_DIR)/xcheck.vvp > $(BENCH_DIR)/xcheck.log 2>&1; status=$$?; \
	    grep 'XCHECK' $(BENCH_DIR)/xcheck.log; \
	    test $$status -eq 0 && grep -q '^XCHECK PASS' $(BENCH_DIR)/xcheck.log
