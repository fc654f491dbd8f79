# Hand-off views of both levels

# The views are taken from the current build: the routed layouts, their
# sign-off extraction and the partition's own views. Those files are read
# through stamps and are never prerequisites here, so that this target does
# not make them again. Run the layout and sign-off first.

# Folders that the views are taken from and written to, release 1.2's by default
HANDOFF ?= $(BUILD)/handoff
HANDOFF_PART_DIR ?= $(BUILD)/$(PART)
HANDOFF_TOP_DIR ?= $(BUILD)/$(TOP)
HANDOFF_PART_SIGNOFF ?= $(BUILD)/signoff/$(PART)
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
$(PART)_HANDOFF_DIR = $(HANDOFF_PART_DIR)
$(TOP)_HANDOFF_DIR = $(HANDOFF_TOP_DIR)
$(PART)_HANDOFF_SIGNOFF = $(HANDOFF_PART_SIGNOFF)
$(TOP)_HANDOFF_SIGNOFF = $(HANDOFF_TOP_SIGNOFF)

HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_KIT_slow := SS
HANDOFF_KIT_typical := TT
HANDOFF_KIT_fast := FF
HANDOFF_SCRIPT := python3 scripts/handoff.py
HANDOFF_TIMER ?= $(PNR)

# Macros whose Liberty holds one corner only
HANDOFF_TYPICAL_ONLY := fakeregfile_128x64 fakeram7_64x256

# Largest difference in ps between a model's port slack and the routed one
HANDOFF_TOLERANCE := 2

.PHONY: handoff handoff-part handoff-top

handoff: handoff-part handoff-top
handoff-part: $(HANDOFF)/$(PART)/$(PART).sha256 $(HANDOFF_CHECKS)/$(PART)/model_timing_signoff.csv $(HANDOFF_CHECKS)/$(PART)/parasitics.txt
handoff-top: $(HANDOFF)/$(TOP)/$(TOP).sha256

# Macro views of each level. Both levels' models are written from wires
# extracted as sign-off extracts them: the top's from the sign-off
# extraction itself, the partition's in its layout flow, before sign-off.
# The top takes the partition's abstract and models from the partition's folder.
$(PART)_HANDOFF_LEFS := $(PART_MACRO_LEFS)
$(TOP)_HANDOFF_LEFS := $(subst $(BUILD)/$(PART)/,$(HANDOFF_PART_DIR)/,$(TOP_MACRO_LEFS))
$(PART)_handoff_libs = $(PART_MACRO_VIEWS)
$(TOP)_handoff_libs = $(subst _slow.lib,_$(1).lib,$(subst $(BUILD)/$(PART)/,$(HANDOFF_PART_DIR)/,$(TOP_MACRO_VIEWS)))
$(PART)_model_spef = $(HANDOFF_PART_DIR)/$(PART).$(1).spef
$(TOP)_model_spef = $(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_KIT_$(1)).spef
$(TOP)_HANDOFF_BLOCK_MASTERS := $(PART)
$(TOP)_HANDOFF_BLOCKS := $(HANDOFF_WORK)/$(PART)/typical_only_%.txt
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(PART)_$(corner)_MODEL := $(HANDOFF_PART_DIR)/$(PART)_$(corner).lib))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(TOP)_$(corner)_MODEL := $(HANDOFF_WORK)/$(TOP)/$(TOP)_$(corner).lib))

handoff_env = FLOW_DIR=flow BUILD=$(HANDOFF_WORK)/$(1) LEVEL=$(1) THREADS=$(HANDOFF_THREADS) MACRO_LEFS="$($(1)_HANDOFF_LEFS)"

# Top abstract
$(HANDOFF_WORK)/$(TOP)/lef.stamp: FORCE
	@$(STAMP) $@ $(HANDOFF_TOP_DIR)/final.odb $($(TOP)_HANDOFF_LEFS) flow/top_views.tcl $(LAYOUT_COMMON)

$(HANDOFF)/$(TOP)/$(TOP).lef: $(HANDOFF_WORK)/$(TOP)/lef.stamp
	@mkdir -p $(@D) $(HANDOFF_WORK)/$(TOP)/logs
	$(call handoff_env,$(TOP)) VIEW=lef DATABASE=$(HANDOFF_TOP_DIR)/final.odb VIEW_FILE=$@ \
	    $(PNR) flow/top_views.tcl 2>&1 | tee $(HANDOFF_WORK)/$(TOP)/logs/lef.log

# Top timing model of one corner, in a session of its own
define handoff_top_model
$(HANDOFF_WORK)/$(TOP)/model_$(1).stamp: $(HANDOFF_WORK)/$(TOP)/views.sdc FORCE
	@$$(STAMP) $$@ $$< $(HANDOFF_TOP_DIR)/final.odb $(call $(TOP)_model_spef,$(1)) \
	    $($(TOP)_HANDOFF_LEFS) $(call $(TOP)_handoff_libs,$(1)) flow/top_views.tcl $(LAYOUT_COMMON) /opt/signoff/sdc.tcl

$($(TOP)_$(1)_MODEL): $(HANDOFF_WORK)/$(TOP)/model_$(1).stamp
	@mkdir -p $(HANDOFF_WORK)/$(TOP)/logs
	$(call handoff_env,$(TOP)) MACRO_LIBS="$(call $(TOP)_handoff_libs,$(1))" VIEW=$(1) \
	    DATABASE=$(HANDOFF_TOP_DIR)/final.odb PARASITICS=$(call $(TOP)_model_spef,$(1)) \
	    VIEW_SDC=$(HANDOFF_WORK)/$(TOP)/views.sdc VIEW_FILE=$(HANDOFF_WORK)/$(TOP)/$(TOP)_$(1)_written.lib \
	    ARC_DELAYS=$(HANDOFF_WORK)/$(TOP)/$(TOP)_$(1)_arcs.txt \
	    $$(PNR) flow/top_views.tcl 2>&1 | tee $(HANDOFF_WORK)/$(TOP)/logs/model_$(1).log
	$(HANDOFF_SCRIPT) arcs --model $(HANDOFF_WORK)/$(TOP)/$(TOP)_$(1)_written.lib \
	    --delays $(HANDOFF_WORK)/$(TOP)/$(TOP)_$(1)_arcs.txt --out $$@
endef

# Ports and internal paths that reach a typical-only macro view: level, corner
define handoff_estimates
$(HANDOFF_WORK)/$(1)/typical_only_$(2).stamp: $(HANDOFF_WORK)/$(1)/views.sdc $(subst %,$(2),$($(1)_HANDOFF_BLOCKS)) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $($(1)_HANDOFF_DIR)/final.odb $(call $(1)_model_spef,$(2)) $($(1)_HANDOFF_LEFS) \
	    $(call $(1)_handoff_libs,$(2)) flow/macro_ports.tcl $(LAYOUT_COMMON) /opt/signoff/sdc.tcl \
	    --text "$(HANDOFF_TYPICAL_ONLY) $($(1)_HANDOFF_BLOCK_MASTERS)"

$(HANDOFF_WORK)/$(1)/typical_only_$(2).txt: $(HANDOFF_WORK)/$(1)/typical_only_$(2).stamp
	@mkdir -p $(HANDOFF_WORK)/$(1)/logs
	$(call handoff_env,$(1)) MACRO_LIBS="$(call $(1)_handoff_libs,$(2))" CORNER=$(HANDOFF_KIT_$(2)) \
	    DATABASE=$($(1)_HANDOFF_DIR)/final.odb PARASITICS=$(call $(1)_model_spef,$(2)) VIEW_SDC=$(HANDOFF_WORK)/$(1)/views.sdc \
	    TYPICAL_ONLY="$(HANDOFF_TYPICAL_ONLY)" BLOCK_ESTIMATES="$(if $($(1)_HANDOFF_BLOCKS),$($(1)_HANDOFF_BLOCK_MASTERS) $(subst %,$(2),$($(1)_HANDOFF_BLOCKS)))" \
	    ESTIMATES=$$@ $$(PNR) flow/macro_ports.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)/logs/typical_only_$(2).log
endef

# A model with its note on the typical-only macro views: level, corner
define handoff_mark
$(HANDOFF_WORK)/$(1)/mark_$(2).stamp: $(HANDOFF_WORK)/$(1)/typical_only_$(2).txt $(filter $(HANDOFF_WORK)/%,$($(1)_$(2)_MODEL)) FORCE
	@$$(STAMP) $$@ $(HANDOFF_WORK)/$(1)/typical_only_$(2).txt $($(1)_$(2)_MODEL) scripts/handoff.py --text "$(HANDOFF_TYPICAL_ONLY)"

$(HANDOFF)/$(1)/$(1)_$(2).lib: $(HANDOFF_WORK)/$(1)/mark_$(2).stamp
	@mkdir -p $$(@D)
	$(HANDOFF_SCRIPT) mark --model $($(1)_$(2)_MODEL) --estimates $(HANDOFF_WORK)/$(1)/typical_only_$(2).txt \
	    --level $(1) --corner $(2) --typical-only $(HANDOFF_TYPICAL_ONLY) --out $$@
endef

# Port slacks of the routed level and of its model in a wrapper, each in a
# session of its own: level, corner, parasitics of the routed side, name
define handoff_timing
$(HANDOFF_CHECKS)/$(1)/$(4)_$(2).stamp: $(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1).lef \
    $(HANDOFF_WORK)/$(1)/$(1)_wrapper.v $(HANDOFF_WORK)/$(1)/views.sdc FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $($(1)_HANDOFF_DIR)/final.odb $(3) \
	    $(call $(1)_handoff_libs,$(2)) flow/model_timing.tcl $(LAYOUT_COMMON) /opt/signoff/sdc.tcl

$(HANDOFF_CHECKS)/$(1)/$(4)_$(2).txt $(HANDOFF_CHECKS)/$(1)/$(4)_model_$(2).txt &: $(HANDOFF_CHECKS)/$(1)/$(4)_$(2).stamp
	@mkdir -p $(HANDOFF_WORK)/$(1)/logs
	$(call handoff_env,$(1)) MACRO_LIBS="$(call $(1)_handoff_libs,$(2))" CORNER=$(HANDOFF_KIT_$(2)) SOURCE=routed \
	    DATABASE=$($(1)_HANDOFF_DIR)/final.odb PARASITICS=$(3) CHECK_SDC=$(HANDOFF_WORK)/$(1)/views.sdc \
	    SLACKS=$(HANDOFF_CHECKS)/$(1)/$(4)_$(2).txt $$(PNR) flow/model_timing.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)/logs/$(4)_$(2).log
	$(call handoff_env,$(1)) MACRO_LEFS=$(HANDOFF)/$(1)/$(1).lef CORNER=$(HANDOFF_KIT_$(2)) SOURCE=model \
	    MODEL=$(HANDOFF)/$(1)/$(1)_$(2).lib WRAPPER=$(HANDOFF_WORK)/$(1)/$(1)_wrapper.v CHECK_SDC=$(HANDOFF_WORK)/$(1)/views.sdc \
	    SLACKS=$(HANDOFF_CHECKS)/$(1)/$(4)_model_$(2).txt $$(PNR) flow/model_timing.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)/logs/$(4)_model_$(2).log
endef

# Views and checks of one level: level, files copied beside the layout
define handoff_level
# Copies of the layout, netlist, sign-off parasitics and constraints
$(HANDOFF_WORK)/$(1)/copies.stamp: FORCE
	@$$(STAMP) $$@ $($(1)_HANDOFF_DIR)/final.gds $($(1)_HANDOFF_DIR)/final.v \
	    $(foreach corner,$(HANDOFF_CORNERS),$($(1)_HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_KIT_$(corner)).spef) \
	    constraints/$(1).func.sdc constraints/$(1).shift.sdc $(2)

$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1).$(corner).spef) \
    $(HANDOFF)/$(1)/$(1).func.sdc $(HANDOFF)/$(1)/$(1).shift.sdc $(addprefix $(HANDOFF)/$(1)/,$(notdir $(2))) &: \
    $(HANDOFF_WORK)/$(1)/copies.stamp
	@mkdir -p $(HANDOFF)/$(1)
	cp $($(1)_HANDOFF_DIR)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $($(1)_HANDOFF_DIR)/final.v $(HANDOFF)/$(1)/$(1).v
	$(foreach corner,$(HANDOFF_CORNERS),cp $($(1)_HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_KIT_$(corner)).spef $(HANDOFF)/$(1)/$(1).$(corner).spef;)
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(2) $(HANDOFF)/$(1)/

# The functional constraints without the driving cells, which
# write_timing_model would count into every arc
$(HANDOFF_WORK)/$(1)/views.sdc: constraints/$(1).func.sdc
	@grep -q '^set_driving_cell' $$< || { echo "handoff: no set_driving_cell line in $$<"; exit 1; }
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

# Ports and paths that typical-only macro views time, and the models'
# notes on them
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_estimates,$(1),$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_mark,$(1),$(corner))))

# Abstract pins against the routed DEF
$(HANDOFF_CHECKS)/$(1)/pins.stamp: $(HANDOFF)/$(1)/$(1).lef FORCE
	@$$(STAMP) $$@ $$< $($(1)_HANDOFF_DIR)/final.def $($(1)_HANDOFF_LEFS) flow/pin_shapes.tcl $(LAYOUT_COMMON)

$(HANDOFF_CHECKS)/$(1)/pins.diff: $(HANDOFF_CHECKS)/$(1)/pins.stamp
	@mkdir -p $(HANDOFF_WORK)/$(1)/logs
	$(call handoff_env,$(1)) MACRO_LEFS= SOURCE=lef ABSTRACT=$(HANDOFF)/$(1)/$(1).lef SHAPES=$$(@D)/pins_lef.txt \
	    SUPPLY_SHAPES=$$(@D)/supply_lef.txt $$(PNR) flow/pin_shapes.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)/logs/pins_lef.log
	$(call handoff_env,$(1)) SOURCE=def DEF=$($(1)_HANDOFF_DIR)/final.def SHAPES=$$(@D)/pins_def.txt \
	    SUPPLY_SHAPES=$$(@D)/supply_def.txt $$(PNR) flow/pin_shapes.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)/logs/pins_def.log
	diff $$(@D)/pins_lef.txt $$(@D)/pins_def.txt > $$@.partial || \
	    { head -20 $$@.partial; echo "handoff: the signal pins of $(1)'s abstract differ from its routed DEF"; exit 1; }
	$(HANDOFF_SCRIPT) within --inner $$(@D)/supply_lef.txt --outer $$(@D)/supply_def.txt | tee -a $$@.partial
	mv $$@.partial $$@
	@echo "handoff: the pins of $(1)'s abstract match its routed DEF"

# Model wrapper with the level's ports
$(HANDOFF_WORK)/$(1)/$(1)_wrapper.v: $(HANDOFF)/$(1)/$(1).v scripts/handoff.py
	$(HANDOFF_SCRIPT) wrapper --netlist $$< --top $(1) --out $$@

# Each model's port slacks against the routed level's, on the parasitics
# that the model was written from
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(1),$(corner),$(call $(1)_model_spef,$(corner)),routed)))

$(HANDOFF_CHECKS)/$(1)/model_timing.csv: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/$(1)/routed_$(corner).txt) scripts/handoff.py
	$(HANDOFF_SCRIPT) compare $(foreach corner,$(HANDOFF_CORNERS),--corner $(HANDOFF_KIT_$(corner)) \
	    --routed $(HANDOFF_CHECKS)/$(1)/routed_$(corner).txt --model $(HANDOFF_CHECKS)/$(1)/routed_model_$(corner).txt) \
	    --tolerance $(HANDOFF_TOLERANCE) --out $$@.partial
	mv $$@.partial $$@

# Every model reads in the router's timer too
$(HANDOFF_CHECKS)/$(1)/models_read.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib)
	@mkdir -p $$(@D)
	printf 'read_liberty %s\n' $$^ > $(HANDOFF_WORK)/$(1)/read_models.tcl
	$(HANDOFF_TIMER) $(HANDOFF_WORK)/$(1)/read_models.tcl 2>&1 | tee $$@.partial
	! grep -qi 'error' $$@.partial
	echo "read $$(notdir $$^)" >> $$@.partial
	mv $$@.partial $$@

# Checksums of the views, written once every check has passed
$(HANDOFF)/$(1)/$(1).sha256: $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1).$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).lib) \
    $(HANDOFF)/$(1)/$(1).func.sdc $(HANDOFF)/$(1)/$(1).shift.sdc $(addprefix $(HANDOFF)/$(1)/,$(notdir $(2))) \
    $(HANDOFF_CHECKS)/$(1)/pins.diff $(HANDOFF_CHECKS)/$(1)/model_timing.csv $(HANDOFF_CHECKS)/$(1)/models_read.txt
	cd $(HANDOFF)/$(1) && sha256sum $(1).gds $(1).v $(1).lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(1).$(corner).spef $(1)_$(corner).lib) $(1).func.sdc $(1).shift.sdc $(notdir $(2)) > $$(@F).partial
	mv $$@.partial $$@
	@cat $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_model,$(corner))))
$(eval $(call handoff_level,$(PART),$(HANDOFF_PART_DIR)/$(PART).lef))
# The top's hand-off holds the H-tree commands and geometry that the clock-tree
# stage ran, which flow/htree.py writes from the floorplan
HANDOFF_TOP_HTREE ?= $(HANDOFF_TOP_DIR)/htree.tcl $(HANDOFF_TOP_DIR)/htree.json
$(eval $(call handoff_level,$(TOP),$(HANDOFF_TOP_HTREE)))

# The partition's models against its routed timing on the sign-off
# extraction, within the same bound as against the extraction they were
# written from
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(PART),$(corner),$(HANDOFF_PART_SIGNOFF)/parasitics/$(HANDOFF_KIT_$(corner)).spef,signoff)))

# The wires that the partition's models were written from must equal the
# sign-off extraction, net for net, at every corner
$(HANDOFF_CHECKS)/$(PART)/parasitics.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_DIR)/$(PART).$(corner).spef \
    $(HANDOFF_PART_SIGNOFF)/parasitics/$(HANDOFF_KIT_$(corner)).spef) scripts/handoff.py
	@mkdir -p $(@D)
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SCRIPT) parasitics --ours $(HANDOFF_PART_DIR)/$(PART).$(corner).spef \
	    --signoff $(HANDOFF_PART_SIGNOFF)/parasitics/$(HANDOFF_KIT_$(corner)).spef | tee -a $@.partial &&) true
	mv $@.partial $@

$(HANDOFF_CHECKS)/$(PART)/model_timing_signoff.csv: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/$(PART)/signoff_$(corner).txt) scripts/handoff.py
	$(HANDOFF_SCRIPT) compare $(foreach corner,$(HANDOFF_CORNERS),--corner $(HANDOFF_KIT_$(corner)) \
	    --routed $(HANDOFF_CHECKS)/$(PART)/signoff_$(corner).txt --model $(HANDOFF_CHECKS)/$(PART)/signoff_model_$(corner).txt) \
	    --tolerance $(HANDOFF_TOLERANCE) --out $@.partial
	mv $@.partial $@

# The checks must fail on bad inputs: an abstract with one pin moved by
# 1 um, a partition supply pin moved 1 um off its strap, the partition's
# wires with one capacitance 1% higher, the fast model
# against the slow routed timing, a model cut short, and the port tracing
# must find the ports that a port buffer serves
HANDOFF_CASES := $(HANDOFF_CHECKS)/cases
.PHONY: handoff-cases
handoff-cases: $(HANDOFF)/$(TOP)/$(TOP).sha256 $(HANDOFF)/$(PART)/$(PART).sha256
	@mkdir -p $(HANDOFF_CASES)
	awk '!done && $$1 == "RECT" { $$2 += 1; $$4 += 1; done = 1 } { print }' $(HANDOFF)/$(TOP)/$(TOP).lef > $(HANDOFF_CASES)/moved_pin.lef
	$(call handoff_env,$(TOP)) MACRO_LEFS= SOURCE=lef ABSTRACT=$(HANDOFF_CASES)/moved_pin.lef SHAPES=$(HANDOFF_CASES)/moved_pin.txt SUPPLY_SHAPES=$(HANDOFF_CASES)/moved_pin_supply.txt \
	    $(PNR) flow/pin_shapes.tcl > $(HANDOFF_CASES)/moved_pin.log 2>&1
	! diff $(HANDOFF_CASES)/moved_pin.txt $(HANDOFF_CHECKS)/$(TOP)/pins_def.txt
	awk 'NR == 1 { $$5 += 1; $$7 += 1 } { print }' $(HANDOFF_CHECKS)/$(PART)/supply_lef.txt > $(HANDOFF_CASES)/moved_supply.txt
	! $(HANDOFF_SCRIPT) within --inner $(HANDOFF_CASES)/moved_supply.txt --outer $(HANDOFF_CHECKS)/$(PART)/supply_def.txt
	awk '!done && $$1 == "*CAP" { print; getline; $$NF = $$NF * 1.01; done = 1 } { print }' \
	    $(HANDOFF_PART_DIR)/$(PART).slow.spef > $(HANDOFF_CASES)/changed_cap.spef
	! $(HANDOFF_SCRIPT) parasitics --ours $(HANDOFF_CASES)/changed_cap.spef --signoff $(HANDOFF_PART_SIGNOFF)/parasitics/SS.spef
	! $(HANDOFF_SCRIPT) compare --corner SS --routed $(HANDOFF_CHECKS)/$(TOP)/routed_slow.txt \
	    --model $(HANDOFF_CHECKS)/$(TOP)/routed_model_fast.txt --tolerance $(HANDOFF_TOLERANCE) --out $(HANDOFF_CASES)/wrong_corner.csv
	head -c 100000 $(HANDOFF)/$(TOP)/$(TOP)_slow.lib > $(HANDOFF_CASES)/cut.lib
	printf 'read_liberty %s\n' $(HANDOFF_CASES)/cut.lib > $(HANDOFF_CASES)/read_cut.tcl
	! $(HANDOFF_TIMER) $(HANDOFF_CASES)/read_cut.tcl
	$(call handoff_env,$(TOP)) MACRO_LIBS="$(call $(TOP)_handoff_libs,slow)" CORNER=SS DATABASE=$(HANDOFF_TOP_DIR)/final.odb \
	    PARASITICS=$(call $(TOP)_model_spef,slow) VIEW_SDC=$(HANDOFF_WORK)/$(TOP)/views.sdc TYPICAL_ONLY=BUFx4_ASAP7_75t_R \
	    ESTIMATES=$(HANDOFF_CASES)/port_buffers.txt $(PNR) flow/macro_ports.tcl > $(HANDOFF_CASES)/port_buffers.log 2>&1
	grep -q '^input ' $(HANDOFF_CASES)/port_buffers.txt
	@echo "handoff: every check failed on its bad input"
