# ===========================================================================
# grade.mk
# The 1.1 GHz grade of wuc (release 2.0)
# ===========================================================================

# The grade starts from the block's RTL and applies its own RTL patch to a
# copy, so that the block's build reads no file of the grade. Its flow runs
# the stages of flow.mk under a variant, configuration, constraints and
# stamps of its own.
GRADE           := 1100mhz
GRADE_DIR       := build/$(GRADE)
GRADE_SRC       := $(GRADE_DIR)/src
GRADE_STAMP     := $(GRADE_SRC)/.patched
GRADE_PATCHES   := $(sort $(wildcard grade/*.patch))
GRADE_DESIGN    := grade/design.json
GRADE_JSON      := python3 -c 'import json, shlex, sys; d = json.load(open("$(GRADE_DESIGN)")); print(eval(sys.argv[1]))'
GRADE_RTL_FILES := $(shell $(GRADE_JSON) '" ".join(d["files"])')

GRADE_FLOW = FLOW_VARIANT=$(GRADE) WUC_SPARE_SCAN=1 \
             FLOW_CONFIG=$(abspath flow/config_$(GRADE).mk) \
             FLOW_CONFIG_FILES="$(abspath flow/config.mk flow/config_$(GRADE).mk)" \
             FLOW_STAMPS=$(FLOW_WORK)/stamps/$(GRADE) \
             FLOW_RTL="$(abspath $(GRADE_RTL_FILES))" \
             FLOW_SDC=$(abspath constraints/$(GRADE)/wuc.sdc) \
             FLOW_SDC_MORE=$(abspath constraints/wuc_common.tcl) \
             FLOW_MODES_DIR=constraints/$(GRADE)

GRADE_RESULTS := $(FLOW_WORK)/results/asap7/wuc/$(GRADE)

.PHONY: grade-src grade-synth grade-floorplan grade-place grade-cts grade-route grade-finish grade-trial

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# The copy is made beside the old one and replaces it only when it differs,
# so that a rebuild of equal sources changes no date that the flow reads.
define grade_copy
	@rm -rf $(GRADE_SRC).new
	@mkdir -p $(GRADE_SRC).new
	cp -r rtl $(GRADE_SRC).new/
	@for patch_file in $(GRADE_PATCHES) ; do \
	    echo "patch -p1 < $$patch_file" ; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -d $(GRADE_SRC).new < $$patch_file > $(GRADE_SRC).new/patch.log 2>&1 \
	        || { cat $(GRADE_SRC).new/patch.log ; echo "grade-src: $$patch_file does not apply" ; exit 1 ; } ; \
	done
	@rm -f $(GRADE_SRC).new/patch.log
	@for file in $(GRADE_RTL_FILES) ; do \
	    test -f $(GRADE_SRC).new/$${file#$(GRADE_SRC)/} || { echo "grade-src: $$file is missing" ; exit 1 ; } ; \
	done
	@if diff -r -q -x .patched $(GRADE_SRC).new $(GRADE_SRC) > /dev/null 2>&1 ; then \
	    rm -rf $(GRADE_SRC).new ; \
	    echo "grade-src: $(GRADE_SRC) is up to date" ; \
	else \
	    rm -rf $(GRADE_SRC) && mv $(GRADE_SRC).new $(GRADE_SRC) ; \
	fi
	@touch $(GRADE_STAMP)
endef

grade-src:
	$(grade_copy)

$(GRADE_STAMP): $(wildcard rtl/*.v) $(GRADE_PATCHES) mk/grade.mk
	$(grade_copy)

$(GRADE_RTL_FILES): $(GRADE_STAMP) ;

# ---------------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------------
# Each target runs flow.mk's stage of the same name on the grade's sources,
# after the copy is up to date.
grade-synth grade-floorplan grade-place grade-cts grade-route grade-finish: grade-%: $(GRADE_STAMP)
	$(MAKE) --no-print-directory $* $(GRADE_FLOW)

# ---------------------------------------------------------------------------
# Trial timing of a placed database at the grade's period
# ---------------------------------------------------------------------------
# Times release 1.0's placement, or another database named by TRIAL_DB, by
# class of path (trial-1). TRIAL_SPEF names the extraction of a routed one.
TRIAL_DB     ?= $(FLOW_WORK)/results/asap7/wuc/base/3_place.odb
TRIAL_SDC    ?= constraints/$(GRADE)/wuc.sdc
TRIAL_SPEF   ?=
TRIAL_REPORT ?= $(GRADE_DIR)/trial/$(notdir $(basename $(TRIAL_DB))).rpt

grade-trial:
	@mkdir -p $(dir $(TRIAL_REPORT))
	WUC_TRIAL_DB=$(abspath $(TRIAL_DB)) WUC_TRIAL_SDC=$(abspath $(TRIAL_SDC)) \
	WUC_TRIAL_REPORT=$(abspath $(TRIAL_REPORT)) $(if $(TRIAL_SPEF),WUC_TRIAL_SPEF=$(abspath $(TRIAL_SPEF))) \
	    $(ORFS) FLOW_VARIANT=trial SDC_FILE=$(abspath $(TRIAL_SDC)) \
	    RUN_SCRIPT=$(abspath flow/grade_trial.tcl) RUN_LOG_NAME_STEM=trial run > $(basename $(TRIAL_REPORT)).log 2>&1
	@head -25 $(TRIAL_REPORT)

# ---------------------------------------------------------------------------
# Bench and four-state check on the grade's RTL
# ---------------------------------------------------------------------------
# The grade runs the block's bench unchanged on its own RTL.
GRADE_BENCH_DIR     := $(GRADE_DIR)/bench
GRADE_BENCH_FILES   := $(shell $(GRADE_JSON) '" ".join(d["bench"]["files"])')
GRADE_BENCH_DEFINES := $(shell $(GRADE_JSON) '" ".join(shlex.quote("-D%s=%s" % item) for item in d["bench"].get("defines", {}).items())')
GRADE_BENCH_CLK     := $(shell $(GRADE_JSON) 'd["clocks"][0]["period_ns"]')
GRADE_BENCH_BIN     := $(GRADE_BENCH_DIR)/obj/Vwuc_tb

.PHONY: grade-bench grade-xcheck

$(GRADE_BENCH_BIN): $(GRADE_STAMP) $(GRADE_DESIGN) $(GRADE_BENCH_FILES)
	@mkdir -p $(GRADE_BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --x-initial unique --x-assign unique $(GRADE_BENCH_DEFINES) \
	    --top-module wuc_tb -Mdir $(GRADE_BENCH_DIR)/obj -j $(BENCH_JOBS) \
	    $(GRADE_RTL_FILES) $(GRADE_BENCH_FILES) -v $(BENCH_CELLS) > $(GRADE_BENCH_DIR)/build.log 2>&1 \
	    || { tail -20 $(GRADE_BENCH_DIR)/build.log; exit 1; }

grade-bench: $(GRADE_BENCH_BIN)
	@failed=0 ; \
	for args in $$($(GRADE_JSON) '" ".join(a.replace(" ", ",") for a in d["bench"]["plusargs"])') ; do \
	    args=$$(echo $$args | tr , ' ') ; \
	    name=$$(echo $$args | tr -d + | tr '= ' '__') ; \
	    $(GRADE_BENCH_BIN) $(BENCH_START) $$args +period_ns=$(GRADE_BENCH_CLK) > $(GRADE_BENCH_DIR)/$$name.log 2>&1 ; \
	    if grep -v '^- ' $(GRADE_BENCH_DIR)/$$name.log | tail -1 | grep -q '^BENCH PASS$$' \
	        && ! grep -q 'BENCH FAIL' $(GRADE_BENCH_DIR)/$$name.log ; then \
	        printf '%-32s pass\n' "$$args" ; \
	    else \
	        printf '%-32s FAIL  (%s)\n' "$$args" $(GRADE_BENCH_DIR)/$$name.log ; \
	        failed=$$(( failed + 1 )) ; \
	    fi ; \
	done ; \
	echo "grade-bench: $$failed failed" ; \
	test $$failed -eq 0

grade-xcheck: $(GRADE_STAMP)
	@mkdir -p $(GRADE_BENCH_DIR)
	iverilog -g2012 -o $(GRADE_BENCH_DIR)/xcheck.vvp -s wuc_xcheck_tb \
	    tb/wuc_xcheck_tb.v $(GRADE_RTL_FILES) $(filter tb/macros/%,$(GRADE_BENCH_FILES)) $(BENCH_CELLS) \
	    2> $(GRADE_BENCH_DIR)/xcheck_build.log || { cat $(GRADE_BENCH_DIR)/xcheck_build.log; exit 1; }
	vvp -n $(GRADE_BENCH_DIR)/xcheck.vvp > $(GRADE_BENCH_DIR)/xcheck.log 2>&1; status=$$?; \
	    grep 'XCHECK' $(GRADE_BENCH_DIR)/xcheck.log; \
	    test $$status -eq 0 && grep -q '^XCHECK PASS' $(GRADE_BENCH_DIR)/xcheck.log

# ---------------------------------------------------------------------------
# ECO, hand-off views, own checks and scan shift of the grade
# ---------------------------------------------------------------------------
GRADE_ECO_RESULTS := $(FLOW_WORK)/results/asap7/wuc/$(GRADE)_eco
GRADE_SIGNOFF     := signoff/wuc_$(GRADE).toml
GRADE_HANDOFF_DIR := build/handoff2

GRADE_ECO = $(GRADE_FLOW) ECO_VARIANT=$(GRADE)_eco ECO_SIGNOFF=$(GRADE_SIGNOFF) ECO_DIR=$(abspath $(GRADE_DIR)/eco) \
            ECO_CHANGE=flow/eco_timing.tcl

.PHONY: grade-eco grade-handoff grade-handoff-commit grade-checks grade-scan signoff-$(GRADE)

grade-eco: $(GRADE_STAMP)
	$(MAKE) --no-print-directory eco $(GRADE_ECO)

grade-handoff: grade-eco
	$(MAKE) --no-print-directory handoff $(GRADE_ECO) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) \
	    HANDOFF_MODES_DIR=constraints/$(GRADE) HANDOFF_CLK_PERIOD=909.0

# Copy of the grade's views into handoff/2.0, with a manifest, e.g.
#   make grade-handoff-commit HANDOFF_RUN=route-g1
grade-handoff-commit:
	$(MAKE) --no-print-directory handoff-commit HANDOFF_DIR=$(GRADE_HANDOFF_DIR) HANDOFF_COMMIT_DIR=handoff/2.0

grade-checks:
	$(MAKE) --no-print-directory own-checks WUC_SPARE_SCAN=1 CHECK_RESULTS=$(GRADE_ECO_RESULTS) CHECK_BASE=$(GRADE_RESULTS) \
	    CHECKS_DIR=$(GRADE_DIR)/checks CHECK_CONSTRAINTS=constraints/$(GRADE)

grade-scan:
	$(MAKE) --no-print-directory scan-sim WUC_SPARE_SCAN=1 SCAN_ODB=$(GRADE_ECO_RESULTS)/6_final.odb SCAN_DIR=$(GRADE_DIR)/scan

# ---------------------------------------------------------------------------
# Sign-off of the grade
# ---------------------------------------------------------------------------
# The flow to GDS, its ECO and views, then the sign-off command and the
# project's own scripts. Every part runs, and the target fails when any of
# them fails.
signoff-$(GRADE): grade-eco
	status=0 ; \
	$(MAKE) --no-print-directory grade-handoff || status=1 ; \
	signoff run $(GRADE_SIGNOFF) || status=1 ; \
	$(MAKE) --no-print-directory grade-checks || status=1 ; \
	$(MAKE) --no-print-directory check-ir-feed CHECKS_DIR=$(GRADE_DIR)/checks || status=1 ; \
	$(MAKE) --no-print-directory grade-scan || status=1 ; \
	$(MAKE) --no-print-directory grade-xcheck || status=1 ; \
	exit $$status

# ---------------------------------------------------------------------------
# CI: the grade's flow through placement with its checks
# ---------------------------------------------------------------------------
.PHONY: grade-ci-flow
grade-ci-flow: $(GRADE_STAMP)
	$(MAKE) --no-print-directory ci-flow $(GRADE_FLOW)
