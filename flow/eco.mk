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

# Sign-off of each variant against its released layout. A release run of
# the levels renews the rehearsals' figures too.
ECO_SIGNOFF_FLAGS ?= $(filter --record,$(SIGNOFF_FLAGS))
eco-signoff-part: eco-part
	$(SIGNOFF) run signoff/$(PART)_eco.toml -j $(SIGNOFF_CORES) $(ECO_SIGNOFF_FLAGS)

eco-signoff-top: eco-top
	$(SIGNOFF) run signoff/$(TOP)_eco.toml -j $(SIGNOFF_CORES) $(ECO_SIGNOFF_FLAGS)

# Both levels' rehearsal, its proofs and sign-off; each part runs, and any
# failure fails
eco-rehearsal:
	status=0; for target in eco-signoff-part eco-signoff-top lec-eco-part lec-eco-top; do \
	    $(MAKE) $$target || status=1; done; exit $$status

# Equivalence of each level's final netlist and of each rehearsal netlist
# with the RTL, in functional mode without the scan outputs, the top's
# partitions compared at their pins. Synthesis's stages are the hints.
LEC_LAYOUT_$(PART) := clock=clk hold=scan_en:0 remove=scan_out
LEC_LAYOUT_$(TOP) := clock=clk clock=axi_clk blackbox=$(PART) hold=scan_en:0 remove=scan_out
LEC_RTL_$(PART) = $(PART_RTL)
LEC_RTL_$(TOP) = $(TOP_RTL)

# One proof: target, level, netlist, folder
define lec_layout
.PHONY: $(1)
$(1): $(4)/pass

$(4).stamp: $(3) FORCE
	@mkdir -p $$(dir $$@)
	@$$(STAMP) $$@ --text "$$(LEC_VERSION)" --text "$$(LEC_RUN)" --text "$$(LEC_LAYOUT_$(2))" \
	    $$(LEC_RTL_$(2)) $(3) $(BUILD)/$(2)/synth.v tools/lec.py tools/lec_job.yaml.in tools/tools.mk

$(4)/pass: $(4).stamp
	$$(LEC_RUN) top=$(2) out=$(4) netlist=$(3) stages=$(BUILD)/$(2)/stages \
	    $$(LEC_LAYOUT_$(2)) $$(LEC_RTL_$(2)) 2>&1 | tee $(4).log
endef

$(eval $(call lec_layout,lec-part-final,$(PART),$(BUILD)/$(PART)/final.v,$(BUILD)/lec/$(PART)_final))
$(eval $(call lec_layout,lec-top-final,$(TOP),$(BUILD)/$(TOP)/final.v,$(BUILD)/lec/$(TOP)_final))
$(eval $(call lec_layout,lec-eco-part,$(PART),$(ECO_DIR_$(PART))/final.v,$(BUILD)/lec/$(PART)_eco))
$(eval $(call lec_layout,lec-eco-top,$(TOP),$(ECO_DIR_$(TOP))/final.v,$(BUILD)/lec/$(TOP)_eco))

.PHONY: lec-final lec-eco
lec-final: lec-part-final lec-top-final
lec-eco: lec-eco-part lec-eco-top
