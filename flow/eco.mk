# Metal-only ECOs on the released layouts, in build folders of their own

# The released layout is read, never remade: its files are named in the
# stamp, not as prerequisites, so that make does not rebuild a level under
# an ECO.
ECO_THREADS ?= 4
ECO_SPARE_PREFIX ?= spare
ECO_CHANGE_$(PART) ?= flow/eco/$(PART)_rehearsal.eco
ECO_CHANGE_$(TOP) ?= flow/eco/$(TOP)_rehearsal.eco
ECO_FROM_$(PART) ?= $(BUILD)/$(PART)
ECO_FROM_$(TOP) ?= $(BUILD)/$(TOP)
ECO_DIR_$(PART) ?= $(BUILD)/$(PART)_eco
ECO_DIR_$(TOP) ?= $(BUILD)/$(TOP)_eco

# The top's GDS takes the released partition's
ECO_PART_GDS ?= $(BUILD)/$(PART)/final.gds
ECO_GDS_$(PART) := --pin-layers M3,M5
ECO_GDS_$(TOP) := --block $(PART)=$(ECO_PART_GDS) --pin-layers M3,M4,M5,M6,M7
ECO_GDS_INPUTS_$(TOP) := $(ECO_PART_GDS)

.PHONY: eco-part eco-top eco-rehearsal eco-signoff-part eco-signoff-top eco-candidates-part eco-candidates-top \
    eco-rehearsal-change-part eco-rehearsal-change-top

# Bounds on the cells that the rehearsal moves: setup slack through the cell
# at the worst corner, hold slack through a gate and at a register's D and
# QN, in ps. The top's setup bound is lower, since its worst path has 20 ps.
ECO_REHEARSAL_$(PART) := --setup-ps 150 --hold-ps 40 --flop-hold-ps 25
ECO_REHEARSAL_$(TOP) := --setup-ps 100 --hold-ps 30 --flop-hold-ps 25
ECO_REHEARSAL_DISTANCE ?= 10

# The corners and stage reader of each level, for the candidates' timing
ECO_TIMING_$(PART) := CORNERS_SCRIPT=part_common.tcl READ_STAGE=read_partition
ECO_TIMING_$(TOP) := CORNERS_SCRIPT=top_corners.tcl READ_STAGE=read_top
eco_reach = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["spares"]["reach"])' flow/$(1).toml)

# One level: LEVEL, macro LEFs
define eco_level
$(ECO_DIR_$(1))/eco.stamp: FORCE
	@$$(STAMP) $$@ $(ECO_FROM_$(1))/final.odb $(ECO_FROM_$(1))/floorplan_plan.tcl $(ECO_CHANGE_$(1)) \
	    flow/eco.tcl $(ROUTE_COMMON) $(LAYOUT_COMMON) --text "$(ECO_SPARE_PREFIX)"

$(ECO_DIR_$(1))/final.odb: $(ECO_DIR_$(1))/eco.stamp
	@mkdir -p $(ECO_DIR_$(1))/logs
	$$($(1)_ENV) THREADS=$(ECO_THREADS) BUILD=$(ECO_DIR_$(1)) RELEASE=$(ECO_FROM_$(1)) \
	    CHANGE=$(ECO_CHANGE_$(1)) SPARE_PREFIX=$(ECO_SPARE_PREFIX) \
	    $$(PNR) flow/eco.tcl 2>&1 | tee $(ECO_DIR_$(1))/logs/eco.log

$(ECO_DIR_$(1))/final.def $(ECO_DIR_$(1))/final.v: $(ECO_DIR_$(1))/final.odb ;

# Merge the GDS as the level's own back end does
$(ECO_DIR_$(1))/gds.stamp: $(ECO_DIR_$(1))/final.def FORCE
	@$$(STAMP) $$@ $(ECO_DIR_$(1))/final.def flow/gds.py $(KIT_CELL_GDS) $(2) $(ECO_GDS_INPUTS_$(1))

$(ECO_DIR_$(1))/final.gds: $(ECO_DIR_$(1))/gds.stamp
	$$(GDS_MERGE) --def $(ECO_DIR_$(1))/final.def --top $(1) $(addprefix --lef ,$(2)) \
	    --allow-empty 'fake.*' $(ECO_GDS_$(1)) --out $$@ 2>&1 | tee $(ECO_DIR_$(1))/logs/gds.log

# List the logic cells within reach of a spare of their function, with their
# slack on the released layout
$(ECO_DIR_$(1))/eco_candidates.txt: FORCE
	@mkdir -p $(ECO_DIR_$(1))/logs
	$$($(1)_ENV) THREADS=$(ECO_THREADS) BUILD=$(ECO_FROM_$(1)) $(ECO_TIMING_$(1)) \
	    REACH=$$(call eco_reach,$(1)) SPARE_PREFIX=$(ECO_SPARE_PREFIX) OUT=$$@ \
	    $$(PNR) flow/eco_candidates.tcl 2>&1 | tee $(ECO_DIR_$(1))/logs/eco_candidates.log

# Write the rehearsal change of the released layout from its candidates
.PHONY: eco-rehearsal-change-$(1)
eco-rehearsal-change-$(1): $(ECO_DIR_$(1))/eco_candidates.txt
	python3 flow/eco_rehearsal.py --candidates $$< --level $(1) $(ECO_REHEARSAL_$(1)) \
	    --max-distance $(ECO_REHEARSAL_DISTANCE) --out flow/eco/$(1)_rehearsal.eco
endef

$(eval $(call eco_level,$(PART),$(PART_MACRO_LEFS)))
$(eval $(call eco_level,$(TOP),$(TOP_MACRO_LEFS)))

eco-part: $(ECO_DIR_$(PART))/final.gds
eco-top: $(ECO_DIR_$(TOP))/final.gds
eco-candidates-part: $(ECO_DIR_$(PART))/eco_candidates.txt
eco-candidates-top: $(ECO_DIR_$(TOP))/eco_candidates.txt
eco-rehearsal-change-part: eco-rehearsal-change-$(PART)
eco-rehearsal-change-top: eco-rehearsal-change-$(TOP)

# Sign-off of each variant against its released layout
eco-signoff-part: eco-part
	$(SIGNOFF) run signoff/$(PART)_eco.toml -j $(SIGNOFF_CORES)

eco-signoff-top: eco-top
	$(SIGNOFF) run signoff/$(TOP)_eco.toml -j $(SIGNOFF_CORES)

# Both levels' rehearsal and sign-off; each part runs, and any failure fails
eco-rehearsal:
	status=0; for target in eco-signoff-part eco-signoff-top; do $(MAKE) $$target || status=1; done; exit $$status

# Release 1.3: metal-only ECOs of both levels on release 1.2's final
# databases. The partition's change routes one net again; the top's builds
# the identification word from spares, on the partition's ECO layout.
R13_DIR_$(PART) := $(BUILD)/$(PART)_r13
R13_DIR_$(TOP) := $(BUILD)/$(TOP)_r13
R13_CHANGE_$(PART) := flow/eco/$(PART)_r13.eco
R13_CHANGE_$(TOP) := flow/eco/$(TOP)_r13.eco
R13_GDS_$(PART) := --pin-layers M3,M5
R13_GDS_$(TOP) := --block $(PART)=$(R13_DIR_$(PART))/final.gds --pin-layers M3,M4,M5,M6,M7
R13_GDS_INPUTS_$(TOP) := $(R13_DIR_$(PART))/final.gds

# The top's change holds every wire that it leaves alone, since the router
# otherwise moves about 36 untouched nets, a clock leaf among them. The
# partition's change moves its one net either way.
R13_ENV_$(TOP) := HOLD_WIRES=1

.PHONY: eco-r13 eco-r13-part eco-r13-top eco-r13-signoff-part eco-r13-signoff-top eco-r13-change eco-r13-lec

# One level: LEVEL, macro LEFs
define eco_r13_level
$(R13_DIR_$(1))/eco.stamp: FORCE
	@$$(STAMP) $$@ $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/floorplan_plan.tcl $(R13_CHANGE_$(1)) \
	    flow/eco.tcl $(ROUTE_COMMON) $(LAYOUT_COMMON) --text "$(strip $(ECO_SPARE_PREFIX) $(R13_ENV_$(1)))"

$(R13_DIR_$(1))/final.odb: $(R13_DIR_$(1))/eco.stamp
	@mkdir -p $(R13_DIR_$(1))/logs $(R13_DIR_$(1))/reports
	$$($(1)_ENV) $(R13_ENV_$(1)) THREADS=$(ECO_THREADS) BUILD=$(R13_DIR_$(1)) RELEASE=$(BUILD)/$(1) \
	    CHANGE=$(R13_CHANGE_$(1)) SPARE_PREFIX=$(ECO_SPARE_PREFIX) \
	    $$(PNR) flow/eco.tcl 2>&1 | tee $(R13_DIR_$(1))/logs/eco.log

$(R13_DIR_$(1))/final.def $(R13_DIR_$(1))/final.v: $(R13_DIR_$(1))/final.odb ;

$(R13_DIR_$(1))/gds.stamp: $(R13_DIR_$(1))/final.def FORCE
	@$$(STAMP) $$@ $(R13_DIR_$(1))/final.def flow/gds.py $(KIT_CELL_GDS) $(2) $(R13_GDS_INPUTS_$(1))

$(R13_DIR_$(1))/final.gds: $(R13_DIR_$(1))/gds.stamp
	$$(GDS_MERGE) --def $(R13_DIR_$(1))/final.def --top $(1) $(addprefix --lef ,$(2)) \
	    --allow-empty 'fake.*' $(R13_GDS_$(1)) --out $$@ 2>&1 | tee $(R13_DIR_$(1))/logs/gds.log
endef

$(eval $(call eco_r13_level,$(PART),$(PART_MACRO_LEFS)))
$(eval $(call eco_r13_level,$(TOP),$(TOP_MACRO_LEFS)))

# The top's GDS takes the partition's ECO layout
$(R13_DIR_$(TOP))/final.gds: $(R13_DIR_$(PART))/final.gds

# Write the top's change from the released layout: the word of the interface
# specification (section Debug port), the spare groups beside the port's
# control registers and around its read data registers, and the released
# sign-off run's setup slack, which orders the read data bits
R13_WORD := --part-number 0x4D50 --major 1 --minor 3
R13_GROUPS := --left 1,3 --right 2,15,37,30
eco-r13-change:
	python3 flow/eco_identification.py --def $(BUILD)/$(TOP)/final.def --netlist $(BUILD)/$(TOP)/final.v \
	    --settings flow/$(TOP).toml $(R13_WORD) $(R13_GROUPS) --slack $(BUILD)/signoff/$(TOP)/timing/func/SS/sta.tsv \
	    --out $(R13_CHANGE_$(TOP))

# Synthesis of the patched RTL, which the top's ECO netlist is proved against
R13_TOP_RTL = $(shell $(FIELD) $(ECO_DESIGN) files)
R13_SYNTH_SETTINGS := reset=rst_n reset=s_axi_aresetn blackbox=$(PART) lib=$(BUILD)/$(PART)/$(PART)_slow.lib

$(R13_DIR_$(TOP))/synth.stamp: eco-sources FORCE
	@$(STAMP) $@ --text "$(SYNTH_VERSION)" --text "$(SYNTH_RUN)" --text "$(R13_SYNTH_SETTINGS)" \
	    $(R13_TOP_RTL) constraints/$(TOP).func.sdc /opt/signoff/sdc.tcl $(SYNTH_SCRIPT) tools/tools.mk $(ECO_DESIGN) \
	    $(BUILD)/$(PART)/$(PART)_slow.lib

$(R13_DIR_$(TOP))/synth.v: $(R13_DIR_$(TOP))/synth.stamp
	@mkdir -p $(@D)/synth
	rm -f $@
	$(SYNTH_RUN) top=$(TOP) out=$(@D)/synth sdc=constraints/$(TOP).func.sdc $(R13_SYNTH_SETTINGS) \
	    $(R13_TOP_RTL) 2>&1 | tee $(@D)/synth/synth.log
	cp $(@D)/synth/synth.v $@

# Equivalence of the top's ECO netlist with the patched RTL, in functional
# mode without the scan outputs, the partitions compared at their pins. The
# hints are release 1.2's synthesis stages, which the released netlist and so
# all of the ECO netlist but the change come from.
eco-r13-lec: $(R13_DIR_$(TOP))/lec/pass

$(R13_DIR_$(TOP))/lec.stamp: $(R13_DIR_$(TOP))/final.v $(R13_DIR_$(TOP))/synth.v FORCE
	@$(STAMP) $@ --text "$(LEC_VERSION)" --text "$(LEC_RUN)" $(R13_TOP_RTL) $(R13_DIR_$(TOP))/final.v \
	    tools/lec.py tools/lec_job.yaml.in tools/tools.mk

$(R13_DIR_$(TOP))/lec/pass: $(R13_DIR_$(TOP))/lec.stamp
	$(LEC_RUN) top=$(TOP) out=$(@D) netlist=$(R13_DIR_$(TOP))/final.v stages=$(BUILD)/$(TOP)/stages \
	    clock=clk clock=axi_clk blackbox=$(PART) hold=scan_en:0 remove=scan_out \
	    $(R13_TOP_RTL) 2>&1 | tee $(R13_DIR_$(TOP))/lec.log

eco-r13-part: $(R13_DIR_$(PART))/final.gds
eco-r13-top: $(R13_DIR_$(TOP))/final.gds $(R13_DIR_$(TOP))/synth.v

# Sign-off of each level's release 1.3 configuration; the top's reads the
# partition's ECO views
eco-r13-signoff-part: eco-r13-part part-routed-views-r13
	$(SIGNOFF) run signoff/$(PART)_r13.toml -j $(SIGNOFF_CORES)

eco-r13-signoff-top: eco-r13-top part-routed-views-r13 eco-r13-lec
	$(SIGNOFF) run signoff/$(TOP)_r13.toml -j $(SIGNOFF_CORES)

# Both levels' release 1.3 ECOs and sign-off; each part runs, and any failure fails
eco-r13:
	status=0; for target in eco-r13-signoff-part eco-r13-signoff-top; do $(MAKE) $$target || status=1; done; exit $$status
