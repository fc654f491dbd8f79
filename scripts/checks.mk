# Project checks beside sign-off

include tools/checks.mk

# Folders that the checks read and write, release 1.2's by default
CHECKS ?= $(BUILD)/checks
CHECK_PART_DIR ?= $(BUILD)/$(PART)
CHECK_TOP_DIR ?= $(BUILD)/$(TOP)
CHECK_PART_SIGNOFF ?= $(BUILD)/signoff/$(PART)
CHECK_TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
CHECK_PART_CONFIG ?= signoff/$(PART).toml
CHECK_TOP_CONFIG ?= signoff/$(TOP).toml
CHECK_TOP_DESIGN ?= $(TOP_DESIGN)

CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR := $(CHECK_KIT)/lib/NLDM
CHECK_TECH_LEF := $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef
CHECK_CELL_LEFS := $(foreach flavour,R L SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CHECK_PART_MACRO_LEFS := $(CHECK_KIT)/lef/fakeregfile_128x64.lef
CHECK_TOP_MACRO_LEFS := $(CHECK_KIT)/lef/fakeram7_64x256.lef
CHECK_CELL_MODELS := $(sort $(wildcard $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_*.v)) $(CHECK_KIT)/verilog/stdcell/empty.v
CHECK_CLOCK_GATE_MODEL := $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CHECK_THREADS := 4

# Liberty files of one corner (SS or FF), each flavour's cells first, then the macros
check_libs = $(foreach flavour,RVT LVT SLVT, \
    $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib) $(MACRO_LIBS)

# Netlists and layouts that the checks read, the placed ones until the final ones exist
check_file = $(if $(wildcard $(1)/final.$(2)),$(1)/final.$(2),$(1)/place.$(2))
PART_CHECK_NETLIST ?= $(call check_file,$(CHECK_PART_DIR),v)
TOP_CHECK_NETLIST ?= $(call check_file,$(CHECK_TOP_DIR),v)
PART_CHECK_DEF ?= $(call check_file,$(CHECK_PART_DIR),def)
TOP_CHECK_DEF ?= $(call check_file,$(CHECK_TOP_DIR),def)

# Flat timing reads each level's final netlist and each corner's parasitics from its whole sign-off run
FLAT_PART_NETLIST ?= $(CHECK_PART_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST ?= $(CHECK_TOP_SIGNOFF)/layout/final.v
FLAT_CORNERS := SS FF
# The routed DEFs name the nets that have no parasitics, each of which must be
# a constant or a net without wire
FLAT_PART_DEF ?= $(CHECK_PART_SIGNOFF)/layout/final.def
FLAT_TOP_DEF ?= $(CHECK_TOP_SIGNOFF)/layout/final.def
flat_spefs = $(foreach corner,$(FLAT_CORNERS),$(corner)=$(1)/parasitics/$(corner).spef)

.PHONY: checks checks-cases checks-test check-sim-command check-timer-command scan-shift-part scan-shift-top scan-shift-case \
    fourstate fourstate-case design-targets-part design-targets-top flat-timing flat-timing-dry flat-timing-case \
    power-breakdown power-breakdown-part power-breakdown-top

# Each check runs even when one before it fails, and any failure fails
CHECKS_ALL := scan-shift-part scan-shift-top fourstate design-targets-part design-targets-top flat-timing flat-timing-case power-breakdown \
    spares-part spares-top spares-case port-arrivals port-arrivals-case skew-split skew-split-case \
    revision-bits revision-bits-final
checks:
	status=0; for target in $(CHECKS_ALL); do $(MAKE) $$target || status=1; done; exit $$status

# The top's drop with the plan's first feed model, outside the checks above
# since each grid origin is an IR run of the sign-off command of its own
.PHONY: ir-feed ir-pin-model drc-whole
# The failing cases that need no layout; flat timing's case cuts a net out of
# the sign-off parasitics, so it runs among the checks above, after sign-off
checks-cases: scan-shift-case fourstate-case

# Fast tests of the checks, each on a good and a bad input
checks-test:
	CHECK_SIM='$(CHECK_SIM)' FLAT_TIMER='$(FLAT_TIMER)' python3 -m pytest -q tests

check-sim-command:
	@echo '$(CHECK_SIM)'

check-timer-command:
	@echo '$(FLAT_TIMER)'

# Scan shift through every chain
SCAN_SHIFT = python3 scripts/scan_shift.py $(addprefix --lef ,$(CHECK_CELL_LEFS)) $(addprefix --cell-model ,$(CHECK_CELL_MODELS)) \
    --template tb/scan_shift_tb.sv.in --simulator '$(CHECK_SIM)'
SCAN_PART_ARGS = --top $(PART) $(addprefix --lef ,$(CHECK_PART_MACRO_LEFS)) --macro-model macros/fakeregfile_128x64.sv

scan-shift-part:
	@mkdir -p $(CHECKS)
	$(SCAN_SHIFT) $(SCAN_PART_ARGS) --netlist $(PART_CHECK_NETLIST) --out $(CHECKS)/scan_shift_$(PART) | tee $(CHECKS)/scan_shift_$(PART).txt

# The top runs with the partition's netlist in each instance
scan-shift-top:
	@mkdir -p $(CHECKS)
	$(SCAN_SHIFT) --top $(TOP) --netlist $(TOP_CHECK_NETLIST) --netlist $(PART_CHECK_NETLIST) \
	    $(addprefix --lef ,$(CHECK_PART_MACRO_LEFS) $(CHECK_TOP_MACRO_LEFS)) \
	    --macro-model macros/fakeregfile_128x64.sv --macro-model macros/fakeram7_64x256.sv \
	    --out $(CHECKS)/scan_shift_$(TOP) | tee $(CHECKS)/scan_shift_$(TOP).txt

# The check must fail on a copy of the partition netlist with one chain link cut
scan-shift-case:
	@mkdir -p $(CHECKS)
	python3 tests/cases/scan_cut.py --netlist $(PART_CHECK_NETLIST) --out $(CHECKS)/scan_cut_$(PART) -- \
	    $(addprefix --lef ,$(CHECK_CELL_LEFS)) $(addprefix --cell-model ,$(CHECK_CELL_MODELS)) \
	    --template tb/scan_shift_tb.sv.in --simulator '$(CHECK_SIM)' $(SCAN_PART_ARGS) | tee $(CHECKS)/scan_cut_$(PART).txt

# Four-state run of the RTL, after the targets that write its sources, if any
CHECK_TOP_SOURCES ?=
FOURSTATE = python3 scripts/fourstate.py --design $(CHECK_TOP_DESIGN) --bench tb/fourstate_tb.sv --cell-model $(CHECK_CLOCK_GATE_MODEL) \
    --macro-model macros/fakeregfile_128x64.sv --macro-model macros/fakeram7_64x256.sv --simulator '$(CHECK_SIM)'

fourstate: $(CHECK_TOP_SOURCES)
	@mkdir -p $(CHECKS)
	$(FOURSTATE) --out $(CHECKS)/fourstate | tee $(CHECKS)/fourstate.txt

# The check must fail on a copy of the RTL whose s_axi_rvalid has no reset
fourstate-case: $(CHECK_TOP_SOURCES)
	@mkdir -p $(CHECKS)
	status=0; $(FOURSTATE) --out $(CHECKS)/fourstate_case --patch tests/cases/fourstate_rvalid_no_reset.patch \
	    > $(CHECKS)/fourstate_case.txt || status=$$?; cat $(CHECKS)/fourstate_case.txt; test $$status -eq 1
	grep -q "failure: s_axi_rvalid was unknown" $(CHECKS)/fourstate_case.txt
	@echo "fourstate-case: PASS, the check failed on the RTL without the s_axi_rvalid reset"

# Hold buffers, SLVT, utilization and the IR split
DESIGN_TARGETS = python3 scripts/design_targets.py $(addprefix --lef ,$(CHECK_CELL_LEFS))
CHECK_PART_FLOORPLAN ?= $(CHECK_PART_DIR)/floorplan_plan.json

design-targets-part:
	@mkdir -p $(CHECKS)
	$(DESIGN_TARGETS) --def $(PART_CHECK_DEF) --netlist $(PART_CHECK_NETLIST) $(addprefix --lef ,$(CHECK_PART_MACRO_LEFS)) \
	    --settings flow/$(PART).toml --floorplan $(CHECK_PART_FLOORPLAN) \
	    --ir $(PART)=$(CHECK_PART_SIGNOFF)/report.json | tee $(CHECKS)/design_targets_$(PART).txt

# The top counts each partition instance too, and adds the levels' IR drops
design-targets-top:
	@mkdir -p $(CHECKS)
	$(DESIGN_TARGETS) --def $(TOP_CHECK_DEF) --netlist $(TOP_CHECK_NETLIST) --partition-def $(PART_CHECK_DEF) \
	    $(addprefix --lef ,$(CHECK_PART_MACRO_LEFS) $(CHECK_TOP_MACRO_LEFS) $(CHECK_PART_DIR)/$(PART).lef) \
	    --ir $(PART)=$(CHECK_PART_SIGNOFF)/report.json --ir $(TOP)=$(CHECK_TOP_SIGNOFF)/report.json \
	    | tee $(CHECKS)/design_targets_$(TOP).txt

# Flat timing in func and shift at SS and FF, against the README's +5 ps
# slack target, with the partition's macro derates added to the top's
# constraints
FLAT_TIMING = python3 scripts/flat_timing.py --top $(TOP) --partition $(PART) \
    --mode func=constraints/$(TOP).func.sdc --mode shift=constraints/$(TOP).shift.sdc \
    --partition-sdc func=constraints/$(PART).func.sdc --partition-sdc shift=constraints/$(PART).shift.sdc \
    --slack-limit 5 \
    $(foreach corner,$(FLAT_CORNERS),$(addprefix --lib $(corner)=,$(call check_libs,$(corner)))) \
    --timer '$(FLAT_TIMER)' --jobs $(CHECK_THREADS)

# The func sessions also give clk's figures over both levels, against the
# clock budgets of "milo-prf plan" (section Clocks): insertion delay, skew, tap
# arrivals at the four partition taps and the spine's, each tap to the latest
# sink below it, and the top's port registers against the top's mean arrival
FLAT_CLOCK = --clock clk $(addprefix --macro-cell ,fakeregfile_128x64 fakeram7_64x256) \
    $(addprefix --tap ,$(foreach n,0 1 2 3,u_part$(n)/clk) clk_tap_spine/Y) \
    --limit insertion=595 --limit skew=100 --limit taps=15 --limit port=50 --limit tap_to_sink=300

flat-timing:
	@mkdir -p $(CHECKS)
	$(FLAT_TIMING) --netlist $(FLAT_PART_NETLIST) --netlist $(FLAT_TOP_NETLIST) \
	    $(addprefix --top-spef ,$(call flat_spefs,$(CHECK_TOP_SIGNOFF))) $(addprefix --partition-spef ,$(call flat_spefs,$(CHECK_PART_SIGNOFF))) \
	    --top-def $(FLAT_TOP_DEF) --partition-def $(FLAT_PART_DEF) \
	    --propagated $(FLAT_CLOCK) --out $(CHECKS)/flat_timing | tee $(CHECKS)/flat_timing.txt

# The check must fail when the partition's SS parasitics lose one wired net
flat-timing-case:
	@mkdir -p $(CHECKS)/flat_timing_case
	python3 tests/cases/flat_spef_cut.py --spef $(CHECK_PART_SIGNOFF)/parasitics/SS.spef --out $(CHECKS)/flat_timing_case -- \
	    $(FLAT_TIMING) --netlist $(FLAT_PART_NETLIST) --netlist $(FLAT_TOP_NETLIST) \
	    $(addprefix --top-spef ,$(call flat_spefs,$(CHECK_TOP_SIGNOFF))) $(addprefix --partition-spef ,$(call flat_spefs,$(CHECK_PART_SIGNOFF))) \
	    --top-def $(FLAT_TOP_DEF) --partition-def $(FLAT_PART_DEF) \
	    --propagated $(FLAT_CLOCK) --out $(CHECKS)/flat_timing_case/check

# Each level's sign-off power split into macros, flops, clock tree, hold
# buffers and other logic: level, sign-off run, its configuration
power_breakdown = python3 scripts/power_breakdown.py --signoff $(2) --config $(3) \
    --netlist $(2)/layout/final.v --csv $(CHECKS)/power_$(1).csv | tee $(CHECKS)/power_$(1).txt
power-breakdown: power-breakdown-part power-breakdown-top
power-breakdown-part:
	@mkdir -p $(CHECKS)
	$(call power_breakdown,$(PART),$(CHECK_PART_SIGNOFF),$(CHECK_PART_CONFIG))
power-breakdown-top:
	@mkdir -p $(CHECKS)
	$(call power_breakdown,$(TOP),$(CHECK_TOP_SIGNOFF),$(CHECK_TOP_CONFIG))

# Dry run before routing, on the placed netlists with parasitics estimated from placement and ideal clocks
FLAT_DRY := $(CHECKS)/flat_timing_dry
ESTIMATE = THREADS=$(CHECK_THREADS) RC_SCRIPT=$(CHECK_KIT)/setRC.tcl LIBS="$(call check_libs,SS)" $(PNR) scripts/estimate_parasitics.tcl

$(FLAT_DRY)/$(PART).spef: $(PART_CHECK_DEF) scripts/estimate_parasitics.tcl
	@mkdir -p $(@D)
	LEFS="$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_PART_MACRO_LEFS)" DEF=$< SPEF=$@ $(ESTIMATE) > $(@D)/$(PART).log 2>&1 \
	    || { tail -20 $(@D)/$(PART).log; exit 1; }
	@tail -1 $(@D)/$(PART).log

$(FLAT_DRY)/$(TOP).spef: $(TOP_CHECK_DEF) $(CHECK_PART_DIR)/$(PART).lef scripts/estimate_parasitics.tcl
	@mkdir -p $(@D)
	LEFS="$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_TOP_MACRO_LEFS) $(CHECK_PART_DIR)/$(PART).lef" DEF=$< SPEF=$@ $(ESTIMATE) \
	    > $(@D)/$(TOP).log 2>&1 || { tail -20 $(@D)/$(TOP).log; exit 1; }
	@tail -1 $(@D)/$(TOP).log

flat-timing-dry: $(FLAT_DRY)/$(PART).spef $(FLAT_DRY)/$(TOP).spef
	$(FLAT_TIMING) --netlist $(PART_CHECK_NETLIST) --netlist $(TOP_CHECK_NETLIST) --top-spef $(FLAT_DRY)/$(TOP).spef \
	    --partition-spef $(FLAT_DRY)/$(PART).spef --estimated --out $(FLAT_DRY) | tee $(FLAT_DRY).txt

# Static IR drop of the top fed only where its M7 straps meet a chip-level M8
# grid: each net's M8 lines every 20 um, VSS 10 um above VDD, tried at four
# origins 5 um apart, against the top's 1.5% share ("milo-prf plan", section Power)
ir-feed:
	@mkdir -p $(CHECKS)
	python3 scripts/ir_feed.py --def $(CHECK_TOP_DIR)/final.def --config $(CHECK_TOP_CONFIG) --name $(TOP)_feed_m8 \
	    --net VDD=0 --net VSS=10 $(addprefix --origin ,0 5 10 15) --pitch 20 --limit 1.5 \
	    --signoff '$(SIGNOFF)' --jobs $(SIGNOFF_CORES) --out $(BUILD)/signoff/ir_feed | tee $(CHECKS)/ir_feed.txt

# The top's drop with the partition's abstract stating one supply pin a
# strap, for comparison with the sign-off run's abstract, whose pins lie under
# the top's M6 straps over the partition
IR_PIN_MODEL := strap
ir-pin-model: $(BUILD)/$(PART)/$(PART).$(IR_PIN_MODEL).lef
	@mkdir -p $(CHECKS)
	python3 scripts/ir_pin_model.py --config $(CHECK_TOP_CONFIG) --macro $(PART) --lef $< --name $(TOP)_$(IR_PIN_MODEL)_pins \
	    --signoff '$(SIGNOFF)' --jobs $(SIGNOFF_CORES) --work $(CHECKS)/ir_pin_model \
	    --out $(BUILD)/signoff/$(TOP).ir_$(IR_PIN_MODEL) | tee $(CHECKS)/ir_pin_model.txt

# The flow's DRC deck over each level's whole die, allowing markers only in
# the rules that the level's whole sign-off run shows markers in. The deck
# runs flat in tiles of 20 um with 1 um of halo, side by side, because its
# hierarchical run took an hour on the partition and had not passed a
# tenth of its rules on the top after half an hour.
# The top's 162 tiles took about 100 minutes on three jobs, so the deck
# runs on six
DRC_THREADS ?= 6
DRC_WHOLE = python3 scripts/drc_whole_die.py --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc \
    --tile 20 --halo 1 --jobs $(DRC_THREADS)
drc_whole = $(DRC_WHOLE) --gds $(2)/final.gds --top $(1) --reference $(3) \
    --out $(CHECKS)/drc_whole_$(1) | tee $(CHECKS)/drc_whole_$(1).txt

.PHONY: drc-whole-part drc-whole-top
drc-whole: drc-whole-part drc-whole-top

drc-whole-part:
	@mkdir -p $(CHECKS)
	$(call drc_whole,$(PART),$(CHECK_PART_DIR),$(CHECK_PART_SIGNOFF))

drc-whole-top:
	@mkdir -p $(CHECKS)
	$(call drc_whole,$(TOP),$(CHECK_TOP_DIR),$(CHECK_TOP_SIGNOFF))

# Spare groups of each level's final layout: their share of the standard-cell
# area, the reach of the complete groups over the logic, and their ties
SPARES := python3 scripts/spares.py
SPARES_PART_OUT ?= $(CHECK_PART_DIR)/spares
SPARES_TOP_OUT ?= $(CHECK_TOP_DIR)/spares
# After a metal-only change, the change file that made the layout. The
# arguments are stripped, so that without a change file the commands keep
# their single spaces.
SPARES_PART_CHANGE ?=
SPARES_TOP_CHANGE ?=
SPARES_PART_ARGS = $(strip --settings flow/$(PART).toml $(addprefix --lef ,$(KIT_CELL_LEFS) $(PART_MACRO_LEFS)) \
    $(addprefix --change ,$(SPARES_PART_CHANGE)))
SPARES_TOP_ARGS = $(strip --settings flow/$(TOP).toml \
    $(addprefix --lef ,$(KIT_CELL_LEFS) $(subst $(BUILD)/$(PART)/,$(CHECK_PART_DIR)/,$(TOP_MACRO_LEFS))) \
    $(addprefix --change ,$(SPARES_TOP_CHANGE)))

.PHONY: spares-part spares-top spares-case
spares-part:
	$(SPARES) --def $(CHECK_PART_DIR)/final.def $(SPARES_PART_ARGS) --json $(SPARES_PART_OUT).json | tee $(SPARES_PART_OUT).txt

spares-top:
	$(SPARES) --def $(CHECK_TOP_DIR)/final.def $(SPARES_TOP_ARGS) --json $(SPARES_TOP_OUT).json | tee $(SPARES_TOP_OUT).txt

# The check must fail on reach once the group that alone reaches some logic
# cells is removed from a copy of each level's final DEF; both levels run
spares-case:
	@mkdir -p $(CHECKS)
	status=0; \
	python3 tests/cases/spares_group_removed.py --def $(CHECK_PART_DIR)/final.def --out $(CHECKS)/spares_case_$(PART) -- \
	    $(SPARES_PART_ARGS) | tee $(CHECKS)/spares_case_$(PART).txt || status=1; \
	python3 tests/cases/spares_group_removed.py --def $(CHECK_TOP_DIR)/final.def --out $(CHECKS)/spares_case_$(TOP) -- \
	    $(SPARES_TOP_ARGS) | tee $(CHECKS)/spares_case_$(TOP).txt || status=1; \
	exit $$status

# Partition port arrivals in flat timing against the partition's own budgets,
# in func and shift at SS and FF. The least margin is the 5 ps that the
# derivation of the min budgets keeps ("Partition min budgets and hold
# attribution", section Derivation).
PORT_ARRIVALS_MARGIN := 5
PORT_ARRIVALS = python3 scripts/port_arrivals.py --top $(TOP) --partition $(PART) \
    --top-netlist $(FLAT_TOP_NETLIST) --partition-netlist $(FLAT_PART_NETLIST) \
    $(addprefix --top-spef ,$(call flat_spefs,$(CHECK_TOP_SIGNOFF))) $(addprefix --partition-spef ,$(call flat_spefs,$(CHECK_PART_SIGNOFF))) \
    --mode func=constraints/$(TOP).func.sdc --mode shift=constraints/$(TOP).shift.sdc \
    $(foreach corner,$(FLAT_CORNERS),$(addprefix --lib $(corner)=,$(call check_libs,$(corner)))) \
    --clock clk --margin $(PORT_ARRIVALS_MARGIN) --timer '$(FLAT_TIMER)' --jobs $(CHECK_THREADS)

.PHONY: port-arrivals port-arrivals-case skew-split skew-split-case
port-arrivals:
	@mkdir -p $(CHECKS)
	$(PORT_ARRIVALS) --partition-sdc func=constraints/$(PART).func.sdc --partition-sdc shift=constraints/$(PART).shift.sdc \
	    --out $(CHECKS)/port_arrivals | tee $(CHECKS)/port_arrivals.txt

# The check must fail on a copy of the partition's func SDC whose rst_n
# min budget is raised to 300 ps, past the reset's arrival at both corners
PORT_CASE := $(CHECKS)/port_arrivals_case
port-arrivals-case:
	@mkdir -p $(PORT_CASE)
	sed 's/-min 60 \[get_ports rst_n\]/-min 300 [get_ports rst_n]/' constraints/$(PART).func.sdc > $(PORT_CASE)/$(PART).func.sdc
	test "$$(diff constraints/$(PART).func.sdc $(PORT_CASE)/$(PART).func.sdc | grep -c '^>')" -eq 1
	status=0; $(PORT_ARRIVALS) --partition-sdc func=$(PORT_CASE)/$(PART).func.sdc \
	    --partition-sdc shift=constraints/$(PART).shift.sdc --out $(PORT_CASE)/check \
	    > $(PORT_CASE).txt || status=$$?; cat $(PORT_CASE).txt; test $$status -eq 1
	grep -q "failure: rst_n (u_part[0-3] func SS): margin -.* over its min budget 300 ps" $(PORT_CASE).txt
	grep -q "failure: rst_n (u_part[0-3] func FF): margin -.* over its min budget 300 ps" $(PORT_CASE).txt
	@echo "port-arrivals-case: PASS, the check failed on rst_n at both corners with its func min budget raised to 300 ps"

# The two sinks that define clk's skew over both levels and its split into
# the macro lead, each end's tree, the trees' depth and the taps, at SS and
# FF, with the spare flops listed apart and confirmed among the sinks
SKEW_SPLIT = python3 scripts/skew_split.py --top $(TOP) --partition $(PART) \
    $(addprefix --top-spef ,$(call flat_spefs,$(CHECK_TOP_SIGNOFF))) $(addprefix --partition-spef ,$(call flat_spefs,$(CHECK_PART_SIGNOFF))) \
    --sdc constraints/$(TOP).func.sdc $(foreach corner,$(FLAT_CORNERS),$(addprefix --lib $(corner)=,$(call check_libs,$(corner)))) \
    --clock clk $(addprefix --macro-cell ,fakeregfile_128x64 fakeram7_64x256) \
    $(foreach n,0 1 2 3,--tap u_part$(n)/clk=u_part$(n)) --tap clk_tap_spine/Y=top --spare 'spare_g*_ff*' \
    --limit 100 --timer '$(FLAT_TIMER)' --jobs 2

skew-split:
	@mkdir -p $(CHECKS)
	$(SKEW_SPLIT) --netlist $(FLAT_PART_NETLIST) --netlist $(FLAT_TOP_NETLIST) --out $(CHECKS)/skew_split \
	    | tee $(CHECKS)/skew_split.txt

# The check must fail on copies of the netlists with a spare flop in the
# partition on a leaf of its tree and one at the top whose clock pin is left
# without a driver, and on the layouts as built with a limit below the skew
SKEW_CASE := $(CHECKS)/skew_split_case
skew-split-case:
	@mkdir -p $(SKEW_CASE)
	python3 tests/cases/spare_flops.py --partition $(FLAT_PART_NETLIST) --top $(FLAT_TOP_NETLIST) \
	    --partition-out $(SKEW_CASE)/$(PART).v --top-out $(SKEW_CASE)/$(TOP).v
	status=0; $(SKEW_SPLIT) --netlist $(SKEW_CASE)/$(PART).v --netlist $(SKEW_CASE)/$(TOP).v --out $(SKEW_CASE)/check \
	    > $(SKEW_CASE).txt || status=$$?; cat $(SKEW_CASE).txt; test $$status -eq 1
	grep -q "failure: SS: spare flop pin spare_g99_ff1/CLK is not among the sinks of clk" $(SKEW_CASE).txt
	status=0; $(SKEW_SPLIT) --limit 20 --netlist $(FLAT_PART_NETLIST) --netlist $(FLAT_TOP_NETLIST) --out $(SKEW_CASE)/limit \
	    > $(SKEW_CASE)_limit.txt || status=$$?; cat $(SKEW_CASE)_limit.txt; test $$status -eq 1
	grep -q "failure: SS: skew .* ps, over the limit of 20 ps" $(SKEW_CASE)_limit.txt
	@echo "skew-split-case: PASS, the spare flop without a clock failed, and so did the skew against a limit of 20 ps"
