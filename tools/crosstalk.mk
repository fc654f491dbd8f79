# Crosstalk delay on the top's nets into and over the partitions and on the
# partition's write-back nets, with flat timing over both levels with and
# without it. The target is not in the checks list. Each folder can be
# given on the command line, for example those of another release.

CROSSTALK_PART_LAYOUT ?= $(BUILD)/$(PART)
CROSSTALK_TOP_LAYOUT ?= $(BUILD)/$(TOP)
CROSSTALK_PART_SIGNOFF ?= $(BUILD)/signoff/$(PART)
CROSSTALK_TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
CROSSTALK_OUT ?= $(BUILD)/checks/crosstalk
CROSSTALK_JOBS ?= 2
CROSSTALK_PINS := wb*

# The crosstalk-aware timing is the router's own, so its timer runs the sessions
CROSSTALK_TIMER = $(ROUTER) -no_init -exit -threads 1 {script}

crosstalk_spefs = $(foreach corner,$(FLAT_CORNERS),$(corner)=$(1)/parasitics/$(corner).spef)
CROSSTALK_INPUTS = --top $(TOP) --partition $(PART) \
    --netlist $(CROSSTALK_PART_SIGNOFF)/layout/final.v --netlist $(CROSSTALK_TOP_SIGNOFF)/layout/final.v \
    --top-def $(CROSSTALK_TOP_LAYOUT)/final.def --partition-lef $(CROSSTALK_PART_LAYOUT)/$(PART).lef \
    $(addprefix --partition-spef ,$(call crosstalk_spefs,$(CROSSTALK_PART_SIGNOFF))) \
    --mode func=constraints/$(TOP).func.sdc --mode shift=constraints/$(TOP).shift.sdc \
    --partition-sdc func=constraints/$(PART).func.sdc --partition-sdc shift=constraints/$(PART).shift.sdc \
    $(foreach corner,$(FLAT_CORNERS),$(addprefix --lib $(corner)=,$(call check_libs,$(corner)))) \
    --partition-pins '$(CROSSTALK_PINS)' --late-corner SS --early-corner FF \
    --timer '$(CROSSTALK_TIMER)' --settings tools/crosstalk.tcl --jobs $(CROSSTALK_JOBS)
CROSSTALK = python3 scripts/crosstalk.py $(CROSSTALK_INPUTS)

.PHONY: crosstalk crosstalk-case
crosstalk:
	@mkdir -p $(CROSSTALK_OUT)
	$(CROSSTALK) $(addprefix --top-spef ,$(call crosstalk_spefs,$(CROSSTALK_TOP_SIGNOFF))) --out $(CROSSTALK_OUT) \
	    | tee $(CROSSTALK_OUT)/crosstalk.txt

# The run must fail on the top's SS parasitics with every coupling grounded
CROSSTALK_CASE := $(CROSSTALK_OUT)/case
crosstalk-case:
	@mkdir -p $(CROSSTALK_CASE)
	python3 tests/cases/spef_ground_couplings.py $(CROSSTALK_TOP_SIGNOFF)/parasitics/SS.spef $(CROSSTALK_CASE)/$(TOP).SS.spef
	status=0; $(CROSSTALK) --top-spef SS=$(CROSSTALK_CASE)/$(TOP).SS.spef \
	    --top-spef FF=$(CROSSTALK_TOP_SIGNOFF)/parasitics/FF.spef --out $(CROSSTALK_CASE)/check \
	    > $(CROSSTALK_CASE).txt || status=$$?; cat $(CROSSTALK_CASE).txt; test $$status -eq 1
	grep -q "failure: $(CROSSTALK_CASE)/$(TOP).SS.spef holds no coupling capacitance" $(CROSSTALK_CASE).txt
	@echo "crosstalk-case: PASS, the run failed on the top's SS parasitics with the couplings grounded"

.PHONY: crosstalk-timer-command
crosstalk-timer-command:
	@echo '$(CROSSTALK_TIMER)'

# The same measurement on the layouts as they stand, on sign-off's extraction
# alone, so that a layout can be judged before its whole sign-off runs
CROSSTALK_TRY ?= $(BUILD)/signoff/crosstalk_try
CROSSTALK_TRY_CORES ?= 3
.PHONY: crosstalk-try
crosstalk-try:
	$(SIGNOFF) run signoff/$(PART).toml -j $(CROSSTALK_TRY_CORES) --only parasitics --out $(CROSSTALK_TRY)/$(PART)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(CROSSTALK_TRY_CORES) --only parasitics --out $(CROSSTALK_TRY)/$(TOP)
	$(MAKE) crosstalk CROSSTALK_PART_SIGNOFF=$(CROSSTALK_TRY)/$(PART) CROSSTALK_TOP_SIGNOFF=$(CROSSTALK_TRY)/$(TOP) \
	    CROSSTALK_OUT=$(CROSSTALK_TRY)/measure
