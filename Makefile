# milo-prf build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD := build
STAMP := python3 scripts/stamp.py
FIELD := python3 scripts/design_field.py
SIGNOFF := signoff
SIGNOFF_CORES := 4

include tools/tools.mk

# Levels
PART := prf_part
TOP := milo_prf
PART_DESIGN := designs/$(PART).json
TOP_DESIGN := design.json
PART_RTL := $(shell $(FIELD) $(PART_DESIGN) files)
TOP_RTL := $(shell $(FIELD) $(TOP_DESIGN) files)

# Layout products, which flow/layout.mk names and builds
PART_PLACED_DEF ?= $(BUILD)/$(PART)/placed.def
PART_PLACED_NETLIST ?= $(BUILD)/$(PART)/placed.v
PART_LAYOUT ?=
TOP_LAYOUT ?=
CI_LAYOUT ?=
-include flow/layout.mk
-include flow/part_backend.mk
-include flow/handoff.mk
-include flow/eco.mk
include scripts/checks.mk
include scripts/revision.mk
-include model/murphi/model.mk

# The Murphi models, outside CI
.PHONY: model
model: model-murphi

.PHONY: help all synth-part synth-top lec-part lec-part-placed signoff-early signoff-early-part signoff-early-top bench bench-part bench-top ci signoff signoff-part signoff-top clean FORCE

help:
	@echo "make synth-part synth-top    synthesize each level"
	@echo "make lec-part                prove the partition netlist equal to its RTL"
	@echo "make lec-part-placed         the same for the placed partition"
	@echo "make bench                   signoff lock, design, bench, coverage and mutants on both levels"
	@echo "make signoff-early           signoff's early checks on both levels"
	@echo "make ci                      the checks that CI runs"
	@echo "make signoff                 every level from the sources to a whole signoff run"
	@echo "make handoff                 the hand-off views of both levels from the current build"
	@echo "make eco-rehearsal           the metal-only ECO rehearsal of each level and its sign-off"

all: synth-part synth-top lec-part

# Partition synthesis
synth-part: $(BUILD)/$(PART)/synth.v

$(BUILD)/$(PART)/synth.stamp: FORCE
	@$(STAMP) $@ --text "$(SYNTH_VERSION)" --text "$(SYNTH_RUN)" --text "reset=rst_n" \
	    $(PART_RTL) constraints/$(PART).func.sdc /opt/signoff/sdc.tcl $(SYNTH_SCRIPT) tools/tools.mk $(PART_DESIGN)

$(BUILD)/$(PART)/synth.v: $(BUILD)/$(PART)/synth.stamp
	rm -f $@
	$(SYNTH_RUN) top=$(PART) out=$(@D) sdc=constraints/$(PART).func.sdc reset=rst_n \
	    $(PART_RTL) 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/synth_cells.txt
	@grep -F '$(SYNTH_ESTIMATE_NOTE)' $(@D)/synth.log

# Top synthesis, with the partition as a black box
# The partition is timed by its slow view once its layout has written one, and has no timing before.
synth-top: $(BUILD)/$(TOP)/synth.v

PART_SLOW_VIEW := $(wildcard $(BUILD)/$(PART)/$(PART)_slow.lib)
TOP_SYNTH_SETTINGS := reset=rst_n reset=s_axi_aresetn blackbox=$(PART) $(addprefix lib=,$(PART_SLOW_VIEW))

$(BUILD)/$(TOP)/synth.stamp: FORCE
	@$(STAMP) $@ --text "$(SYNTH_VERSION)" --text "$(SYNTH_RUN)" --text "$(TOP_SYNTH_SETTINGS)" \
	    $(TOP_RTL) constraints/$(TOP).func.sdc /opt/signoff/sdc.tcl $(SYNTH_SCRIPT) tools/tools.mk $(TOP_DESIGN) $(PART_SLOW_VIEW)

$(BUILD)/$(TOP)/synth.v: $(BUILD)/$(TOP)/synth.stamp
	rm -f $@
	$(SYNTH_RUN) top=$(TOP) out=$(@D) sdc=constraints/$(TOP).func.sdc $(TOP_SYNTH_SETTINGS) \
	    $(TOP_RTL) 2>&1 | tee $(@D)/synth.log
	@cat $(@D)/synth_cells.txt
	@grep -F '$(SYNTH_ESTIMATE_NOTE)' $(@D)/synth.log

# Partition equivalence
lec-part: $(BUILD)/$(PART)/lec/pass

$(BUILD)/$(PART)/lec.stamp: $(BUILD)/$(PART)/synth.v FORCE
	@$(STAMP) $@ --text "$(LEC_VERSION)" --text "$(LEC_RUN)" --text "$(SYNTH_VERSION)" \
	    $(PART_RTL) $(BUILD)/$(PART)/synth.v tools/lec.py tools/lec_job.yaml.in tools/tools.mk

$(BUILD)/$(PART)/lec/pass: $(BUILD)/$(PART)/lec.stamp
	$(LEC_RUN) top=$(PART) out=$(@D) netlist=$(BUILD)/$(PART)/synth.v stages=$(BUILD)/$(PART)/stages \
	    clock=clk $(PART_RTL) 2>&1 | tee $(BUILD)/$(PART)/lec.log

# Partition equivalence after placement, in functional mode without the scan outputs
lec-part-placed: $(BUILD)/$(PART)/lec_placed/pass

$(BUILD)/$(PART)/lec_placed.stamp: $(PART_PLACED_NETLIST) FORCE
	@$(STAMP) $@ --text "$(LEC_VERSION)" --text "$(LEC_RUN)" --text "$(SYNTH_VERSION)" \
	    $(PART_RTL) $(PART_PLACED_NETLIST) tools/lec.py tools/lec_job.yaml.in tools/tools.mk

$(BUILD)/$(PART)/lec_placed/pass: $(BUILD)/$(PART)/lec_placed.stamp
	$(LEC_RUN) top=$(PART) out=$(@D) netlist=$(PART_PLACED_NETLIST) stages=$(BUILD)/$(PART)/stages \
	    clock=clk hold=scan_en:0 remove=scan_out $(PART_RTL) 2>&1 | tee $(BUILD)/$(PART)/lec_placed.log

# Early signoff: the partition on its placed DEF once the layout has one, the top on its netlist
signoff-early: signoff-early-part signoff-early-top

signoff-early-part: synth-part
	database=$(PART_PLACED_DEF); [ -f $$database ] || database=$(BUILD)/$(PART)/synth.v; \
	$(SIGNOFF) run signoff/$(PART).toml -j $(SIGNOFF_CORES) --early $$database --out $(BUILD)/signoff/$(PART).early

signoff-early-top: synth-top
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --early $(BUILD)/$(TOP)/synth.v --out $(BUILD)/signoff/$(TOP).early

# Design and bench on both levels
bench: bench-part bench-top

bench-part:
	$(SIGNOFF) run signoff/$(PART).toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(PART).bench

bench-top:
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(TOP).bench

# Checks of the partition after global placement and scan stitch, one mode a session: every SDC name
# matches, every endpoint is timed in some mode, macros are legal and every
# supply pin is connected
PLACE_CHECK_MODES := func shift
.PHONY: part-place-checks
part-place-checks: $(BUILD)/$(PART)/scan_stitch.odb
	@mkdir -p $(BUILD)/$(PART)/place_checks
	for mode in $(PLACE_CHECK_MODES); do \
	  $($(PART)_ENV) STAGE=scan_stitch MODE_SDC=constraints/$(PART).$$mode.sdc \
	    ENDPOINTS=$(BUILD)/$(PART)/place_checks/$$mode.txt $(PNR) flow/place_checks.tcl \
	    2>&1 | tee $(BUILD)/$(PART)/place_checks/$$mode.log; \
	done
	python3 scripts/common_endpoints.py $(foreach mode,$(PLACE_CHECK_MODES),$(BUILD)/$(PART)/place_checks/$(mode).txt)

# The faults that the placement checks must catch
.PHONY: part-place-check-faults
part-place-check-faults: $(BUILD)/$(PART)/scan_stitch.odb
	@mkdir -p $(BUILD)/$(PART)/place_checks
	$($(PART)_ENV) STAGE=scan_stitch $(PNR) tests/cases/place_check_faults.tcl \
	    2>&1 | tee $(BUILD)/$(PART)/place_checks/faults.log

# CI
# The layout steps run ahead of the early checks, so that these find the placed partition.
ci:
	$(MAKE) test-scripts
	$(MAKE) bench
	$(MAKE) synth-part synth-top lec-part
	$(if $(strip $(CI_LAYOUT)),$(MAKE) $(CI_LAYOUT) part-place-checks part-place-check-faults lec-part-placed)
	$(MAKE) scan-shift-part fourstate checks-cases
	$(MAKE) signoff-early

# The reference model's and the scripts' own tests
.PHONY: test-scripts
test-scripts:
	python3 -m pytest -q tests

# Whole signoff: both levels' layouts, then their whole sign-off runs, the
# partition's first since the top's reads it, and behind them the project's
# checks, the crosstalk measurement, the whole-die DRC of both levels, the
# hand-off views, the rehearsal ECOs and the proofs of the final netlists.
# Independent streams run side by side, SIGNOFF_STREAMS at a time, each at
# its own pinned thread count. Every stream runs whatever fails elsewhere,
# and any failure fails.
SIGNOFF_STREAMS ?= 4
SIGNOFF_STEPS := signoff-layouts signoff-part-run signoff-top-run signoff-checks signoff-crosstalk \
    signoff-drc-part signoff-drc-top signoff-handoff signoff-eco-part signoff-eco-top signoff-lec
.PHONY: signoff $(SIGNOFF_STEPS)
signoff:
	$(MAKE) -k -j $(SIGNOFF_STREAMS) --output-sync=target $(SIGNOFF_STEPS)

# The top's synthesis reads the partition's slow view once it exists, which
# make looks for as it starts, so the top is made by a make of its own
signoff-layouts:
	$(MAKE) -j1 synth-part lec-part $(PART_LAYOUT)
	$(MAKE) -j1 synth-top $(TOP_LAYOUT)
signoff-part-run: signoff-layouts
	$(MAKE) -j1 signoff-part
signoff-top-run: signoff-part-run
	$(MAKE) -j1 signoff-top
signoff-checks: signoff-top-run
	$(MAKE) -j1 checks
signoff-crosstalk: signoff-top-run
	$(MAKE) -j1 crosstalk
signoff-drc-part: signoff-part-run
	$(MAKE) -j1 drc-whole-part
signoff-drc-top: signoff-top-run
	$(MAKE) -j1 drc-whole-top
signoff-handoff: signoff-top-run
	$(MAKE) -j1 handoff
signoff-eco-part: signoff-top-run
	$(MAKE) -j1 eco-signoff-part lec-eco-part
signoff-eco-top: signoff-top-run
	$(MAKE) -j1 eco-signoff-top lec-eco-top
signoff-lec: signoff-layouts
	$(MAKE) -j1 lec-final

# SIGNOFF_FLAGS="--release --record" makes the whole runs release runs and
# renews runs/signoff.csv from them
SIGNOFF_FLAGS ?=
signoff-part: synth-part lec-part $(PART_LAYOUT)
	$(SIGNOFF) run signoff/$(PART).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The top's run reads the partition's whole run, which signoff-part makes;
# within make signoff that has just run, so it is not run again here
signoff-top: synth-top $(TOP_LAYOUT)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(BUILD)/$(PART) $(BUILD)/$(TOP) $(BUILD)/signoff

FORCE:
