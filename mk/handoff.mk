# ===========================================================================
# handoff.mk
# Hand-off views of wuc for the top level
# ===========================================================================

# The views are written from the final database after the ECO. A trial from
# an earlier stage of the base flow reads that database as it stands, never
# rebuilds it, and writes to a folder of its own, for example
#   make -k handoff HANDOFF_STAGE=3_place
# A trial has no GDS, and no SPEF before routing, so those targets fail.
HANDOFF_STAGE ?= 6_final

ifeq ($(HANDOFF_STAGE),6_final)
HANDOFF_RESULTS := $(ECO_RESULTS)
HANDOFF_DIR     ?= build/handoff
handoff_input    = $(HANDOFF_DB)
else
HANDOFF_RESULTS := $(FLOW_RESULTS)
HANDOFF_DIR     ?= build/handoff-$(HANDOFF_STAGE)
handoff_input    = FORCE
endif
HANDOFF_DB      := $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).odb

HANDOFF_CORNERS := ss ff

# Modes' constraints and the clk period that the written SDC must give back;
# a grade names its own
HANDOFF_MODES_DIR  ?= constraints
HANDOFF_CLK_PERIOD ?= 1000.0
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs

handoff_abstract := $(addprefix $(HANDOFF_DIR)/,wuc.lef wuc.v wuc_pins.csv wuc.sdc)
handoff_liberty  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wuc_$(corner).lib)
handoff_spef     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wuc_$(corner).spef)
handoff_reports  := $(addprefix $(HANDOFF_LOGS)/,abstract.rpt liberty.rpt spef.rpt gds.rpt)

# Stages with detailed routing, whose timing views read the extracted SPEF
handoff_routed   := $(filter-out 1_% 2_% 3_% 4_% 5_1_%,$(HANDOFF_STAGE))

.PHONY: handoff FORCE

# The GDS and SPEF views are also kept compressed, as the repository holds them
handoff_packed   := $(addprefix $(HANDOFF_DIR)/,wuc.gds.gz $(addsuffix .gz,$(notdir $(handoff_spef))))

handoff: $(handoff_reports) $(handoff_packed)
	@echo "handoff: views of $(notdir $(HANDOFF_DB)) in $(HANDOFF_DIR), each read back"

# ---------------------------------------------------------------------------
# Platform files
# ---------------------------------------------------------------------------
# Library and LEF lists as the flow sets them, Vt flavors and SRAMs included
handoff_variables := SLOW_LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS RCX_RULES PLATFORM_DIR

$(HANDOFF_DIR)/platform.env: $(FLOW_CONFIG)
	@mkdir -p $(@D)
	@$(ORFS) $(addprefix print-,$(handoff_variables)) \
	    | sed -n 's/^\([A-Z_]*\): *\(.*\)$$/export \1="\2"/p' > $@.new
	@test $$(wc -l < $@.new) -eq $(words $(handoff_variables)) || { echo "handoff: platform variables missing in $@.new"; exit 1; }
	@mv $@.new $@

# One tool session, its log kept under logs/, its tail shown on failure
handoff_run = mkdir -p $(HANDOFF_LOGS) && export HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
    WUC_MODES_DIR=$(HANDOFF_MODES_DIR) HANDOFF_CLK_PERIOD=$(HANDOFF_CLK_PERIOD) $(2) && \
    $(1) > $(HANDOFF_LOGS)/$(3).log 2>&1 \
    || { tail -20 $(HANDOFF_LOGS)/$(3).log; echo "handoff: $(3) failed ($(HANDOFF_LOGS)/$(3).log)"; exit 1; }

handoff_openroad = . $(HANDOFF_DIR)/platform.env && openroad -no_init -no_splash -exit -threads $(FLOW_CORES)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# Written again without time stamps, so that the same layout always gives
# the same bytes. The net names in its properties and texts lose their
# source file's path by the rule of flow/handoff_names.tcl, so that two
# checkouts give the same view (release-1).
define handoff_gds_copy
import re, sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(sys.argv[2], options)

# GDS records: 2-byte length, record type, data type, then the data. Strings
# (PROPVALUE 0x2C and STRING 0x19, data type 6) are padded to an even length.
path = re.compile(rb"\$$func\$$[^$$:\s]*/")
data = open(sys.argv[2], "rb").read()
out = bytearray()
renamed = 0
place = 0
while place < len(data):
    length = int.from_bytes(data[place:place + 2], "big")
    if length < 4:
        sys.exit("GDS record of length %d at byte %d" % (length, place))
    kind, datatype = data[place + 2], data[place + 3]
    body = data[place + 4:place + length]
    if kind in (0x2C, 0x19) and datatype == 6:
        text = body.rstrip(b"\0")
        path_free = path.sub(b"$$func$$", text)
        if path_free != text:
            renamed += 1
            body = path_free + b"\0" * (len(path_free) % 2)
    out += (len(body) + 4).to_bytes(2, "big") + bytes([kind, datatype]) + body
    place += length
    if kind == 0x04:
        out += data[place:]
        break
else:
    sys.exit("GDS without ENDLIB")
open(sys.argv[2], "wb").write(out)
print("handoff: %d GDS strings given without their source file's path" % renamed)
endef
export handoff_gds_copy

$(HANDOFF_DIR)/wuc.gds: $(HANDOFF_RESULTS)/$(HANDOFF_STAGE).gds $(handoff_input) mk/handoff.mk
	@mkdir -p $(@D)
	python3 -c "$$handoff_gds_copy" $< $@

$(HANDOFF_DIR)/%.gz: $(HANDOFF_DIR)/%
	gzip -n -9 -c $< > $@

# ---------------------------------------------------------------------------
# LEF abstract, netlist, pin order and integration SDC
# ---------------------------------------------------------------------------
$(handoff_abstract) &: $(handoff_input) $(HANDOFF_DIR)/platform.env flow/handoff_abstract.tcl flow/handoff_names.tcl \
                       $(HANDOFF_MODES_DIR)/func.sdc constraints/wuc_common.tcl constraints/reset_ports.tcl
	@$(call handoff_run,$(handoff_openroad) flow/handoff_abstract.tcl,,abstract)
	@echo "handoff: $(handoff_abstract)"

# ---------------------------------------------------------------------------
# Parasitics and timing views, one corner a session
# ---------------------------------------------------------------------------
$(HANDOFF_DIR)/wuc_%.spef: $(handoff_input) $(HANDOFF_DIR)/platform.env flow/handoff_spef.tcl flow/handoff_names.tcl
	@$(call handoff_run,$(handoff_openroad) flow/handoff_spef.tcl,HANDOFF_CORNER=$*,spef_$*)
	@echo "handoff: $@"

$(HANDOFF_DIR)/wuc_%.lib: $(handoff_input) $(HANDOFF_DIR)/platform.env flow/handoff_timing.tcl flow/handoff_names.tcl \
                          $(HANDOFF_MODES_DIR)/handoff.sdc $(HANDOFF_MODES_DIR)/func.sdc constraints/wuc_common.tcl constraints/reset_ports.tcl \
                          $(if $(handoff_routed),$(HANDOFF_DIR)/wuc_%.spef)
	@$(call handoff_run,$(handoff_openroad) flow/handoff_timing.tcl,HANDOFF_CORNER=$*,timing_$*)
	@grep '^note' $(HANDOFF_LOGS)/timing_$*.log || true
	@echo "handoff: $@"

# ---------------------------------------------------------------------------
# Read-back checks
# ---------------------------------------------------------------------------
# A report is kept only when its check passes, so a failed check runs again
handoff_check = mkdir -p $(HANDOFF_LOGS) && export HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
    HANDOFF_CLK_PERIOD=$(HANDOFF_CLK_PERIOD) && \
    { $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 ; \
      grep -E '^(ok|FAIL|note) |^CHECK_[A-Z]+ (PASS|FAIL)$$' $(HANDOFF_LOGS)/$(2).log > $@.new ; \
      cat $@.new ; grep -qE '^CHECK_[A-Z]+ PASS$$' $@.new ; } \
    && mv $@.new $@ || { echo "handoff: $(2) failed ($(HANDOFF_LOGS)/$(2).log)"; exit 1; }

$(HANDOFF_LOGS)/abstract.rpt: $(handoff_abstract) $(handoff_input) flow/handoff_check.tcl scripts/check_common.tcl
	@$(call handoff_check,$(handoff_openroad) flow/handoff_check.tcl,check_abstract)

$(HANDOFF_LOGS)/liberty.rpt: $(handoff_liberty) $(HANDOFF_DIR)/wuc_pins.csv flow/handoff_check_liberty.tcl scripts/check_common.tcl
	@$(call handoff_check,sta -no_init -no_splash -exit flow/handoff_check_liberty.tcl,check_liberty)

$(HANDOFF_LOGS)/spef.rpt: $(handoff_spef) $(HANDOFF_DIR)/wuc.v flow/handoff_check_spef.tcl scripts/check_common.tcl
	@$(call handoff_check,$(handoff_openroad) flow/handoff_check_spef.tcl,check_spef)

# The GDS must hold one top cell, wuc, whose extent is the LEF outline, with
# the eight SRAMs placed in it
define handoff_gds_check
import re, sys
import klayout.db as db

gds, lef = sys.argv[1:3]
layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cell().dbbox()
size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", open(lef).read())
srams = sum(1 for inst in layout.top_cell().each_inst()
            if re.match(r"fake(ram|regfile)", inst.cell.name))

results = [
    ("top cell", tops == ["wuc"], " ".join(tops)),
    ("outline", size is not None and abs(box.width() - float(size[1])) < 0.001
                and abs(box.height() - float(size[2])) < 0.001,
     "%.3f x %.3f um, LEF %s" % (box.width(), box.height(), size[0] if size else "without SIZE")),
    ("SRAM instances", srams == 8, "%d of 8" % srams),
]
for name, ok, detail in results:
    print("%-4s %-28s %s" % ("ok" if ok else "FAIL", "GDS " + name, detail))
passed = all(ok for name, ok, detail in results)
print("CHECK_GDS " + ("PASS" if passed else "FAIL"))
sys.exit(0 if passed else 1)
endef
export handoff_gds_check

$(HANDOFF_LOGS)/gds.rpt: $(HANDOFF_DIR)/wuc.gds $(HANDOFF_DIR)/wuc.lef
	@$(call handoff_check,python3 -c "$$handoff_gds_check" $(HANDOFF_DIR)/wuc.gds $(HANDOFF_DIR)/wuc.lef,check_gds)

# ---------------------------------------------------------------------------
# Committed views
# ---------------------------------------------------------------------------
# Copies the views of a finished hand-off into handoff/ with a manifest that
# names the run and the commit of the checkout that built them, e.g.
#   make handoff-commit HANDOFF_RUN=route-5 HANDOFF_CHECKOUT=/path/to/clone \
#        HANDOFF_DIR=/path/to/clone/build/handoff
# Sign-off compares the copies with the views that each later run builds.
HANDOFF_RUN       ?=
HANDOFF_CHECKOUT  ?= .
HANDOFF_COMMITTED := wuc.gds.gz wuc.lef wuc.v wuc_pins.csv wuc.sdc wuc_ss.lib wuc_ff.lib wuc_ss.spef.gz wuc_ff.spef.gz
HANDOFF_COMMIT_DIR    ?= handoff/1.2
HANDOFF_GDS_GENERATOR ?= flow/finish,mk/handoff.mk

.PHONY: handoff-commit

handoff-commit:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff-commit: name the run, HANDOFF_RUN=..."; exit 1; }
	@for file in $(HANDOFF_COMMITTED) logs/abstract.rpt logs/liberty.rpt logs/spef.rpt logs/gds.rpt ; do \
	    test -s $(HANDOFF_DIR)/$$file || { echo "handoff-commit: $(HANDOFF_DIR)/$$file missing"; exit 1; } ; \
	done
	@commit=$$(git -C $(HANDOFF_CHECKOUT) rev-parse HEAD) && \
	dirty=$$(git -C $(HANDOFF_CHECKOUT) status --porcelain --untracked-files=no | wc -l) && \
	test "$$dirty" -eq 0 || { echo "handoff-commit: $(HANDOFF_CHECKOUT) has uncommitted changes"; exit 1; } ; \
	mkdir -p $(HANDOFF_COMMIT_DIR) && \
	{ echo "# Hand-off views of wuc, copied by make handoff-commit from make handoff" ; \
	  echo "run    $(HANDOFF_RUN)" ; \
	  echo "commit $$commit" ; \
	  echo "" ; \
	  printf "%-18s %-30s %s\n" file generator sha256 ; \
	  for file in $(HANDOFF_COMMITTED) ; do \
	      case $$file in \
	          wuc.gds.gz)      generator=$(HANDOFF_GDS_GENERATOR) ;; \
	          wuc_*.spef.gz)   generator=flow/handoff_spef.tcl ;; \
	          wuc_*.lib)       generator=flow/handoff_timing.tcl ;; \
	          *)               generator=flow/handoff_abstract.tcl ;; \
	      esac ; \
	      cp $(HANDOFF_DIR)/$$file $(HANDOFF_COMMIT_DIR)/$$file ; \
	      printf "%-18s %-30s %s\n" $$file $$generator $$(sha256sum $(HANDOFF_COMMIT_DIR)/$$file | cut -d' ' -f1) ; \
	  done ; } > $(HANDOFF_COMMIT_DIR)/manifest.txt
	@cat $(HANDOFF_COMMIT_DIR)/manifest.txt

