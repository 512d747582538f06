# ===========================================================================
# Makefile
# Build, test and flow targets of wuc
# ===========================================================================

.PHONY: all test ci signoff
all: test

# Checks run on every landing (the README's test command)
ci:
	bash scripts/ci.sh

# The flow's installation, read by the bench's cell models and by the flow.
# Set before the includes, since some of them expand it when read.
FLOW_HOME ?= /opt/orfs/flow

-include mk/bench.mk
-include mk/flow.mk
-include mk/eco.mk
-include mk/checks.mk
-include mk/scan.mk
-include mk/handoff.mk
-include mk/grade.mk
-include mk/ir.mk

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------
# The GDS is streamed by the finishing stage together with its database.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb ;

# The flow to GDS and its ECO, the hand-off views, then the sign-off command,
# which compares them with the committed ones, and the project's own
# scripts. Every part runs, and the target fails when any of them fails.
signoff: eco
	status=0 ; \
	$(MAKE) --no-print-directory handoff || status=1 ; \
	signoff run signoff/wuc.toml || status=1 ; \
	$(MAKE) --no-print-directory own-checks || status=1 ; \
	$(MAKE) --no-print-directory scan-sim || status=1 ; \
	$(MAKE) --no-print-directory xcheck || status=1 ; \
	exit $$status

