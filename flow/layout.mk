# Layout of both levels, from the floorplan to detailed placement, and the
# top's clock tree and global route

# The router runs each stage script and stops on its first error

# A fixed count, so that the layouts repeat exactly: release 1.1's layouts
# were made with 8
LAYOUT_THREADS ?= 8
# The top runs with a fixed count of its own, so that its runs repeat exactly
TOP_LAYOUT_THREADS ?= 8
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit
RESIZE ?= convert
# Pixels across each picture. The viewer leaves out cells drawn smaller than
# a pixel or so, so the top is drawn three times as wide and then scaled down.
PICTURE_WIDTH_$(PART) ?= 450
PICTURE_WIDTH_$(TOP) ?= 450
PICTURE_DRAWN_$(PART) ?= 450
PICTURE_DRAWN_$(TOP) ?= 1350

KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_TRACKS := $(KIT_DIR)/openRoad/make_tracks.tcl
KIT_CELL_LEFS := $(foreach flavour,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
KIT_CELL_GDS := $(foreach flavour,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
PART_SDC ?= constraints/$(PART).func.sdc
TOP_SDC ?= constraints/$(TOP).func.sdc
PART_MACRO_LEFS := $(KIT_DIR)/lef/fakeregfile_128x64.lef
PART_MACRO_VIEWS := $(KIT_LIB_DIR)/fakeregfile_128x64.lib
TOP_MACRO_LEFS := $(KIT_DIR)/lef/fakeram7_64x256.lef $(BUILD)/$(PART)/$(PART).lef
TOP_MACRO_VIEWS := $(KIT_LIB_DIR)/fakeram7_64x256.lib $(BUILD)/$(PART)/$(PART)_slow.lib

PART_PLACED_DEF := $(BUILD)/$(PART)/place.def
PART_PLACED_NETLIST := $(BUILD)/$(PART)/place.v
CI_LAYOUT := part-place part-check part-check-case

# Every layout stage times with crosstalk counted (tools/router_aim.tcl)
ROUTER_AIM := tools/router_aim.tcl
LAYOUT_COMMON := flow/platform.tcl $(ROUTER_AIM) tools/crosstalk.tcl

# Steps that the route and finish scripts of both levels source
ROUTE_COMMON := flow/route_common.tcl
FINISH_COMMON := $(ROUTE_COMMON) flow/finish_common.tcl

# GDS merge of either level. Each level's rule adds its macro LEFs and options.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_MERGE = $(GDS_PYTHON) flow/gds.py --tech $(KIT_DIR)/KLayout/asap7.lyt \
    $(addprefix --lef ,$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_CELL_LEFS)) $(addprefix --gds ,$(KIT_CELL_GDS))

# The top's floorplan adds its fences to the common one, and its placement
# repairs setup as well
$(PART)_FLOORPLAN := floorplan
$(TOP)_FLOORPLAN := floorplan_fences
$(TOP)_FLOORPLAN_INPUTS := flow/floorplan.tcl flow/partition_straps.tcl
$(PART)_PLACE := detail_place
# The placement stages of both levels add the spare groups
SPARE_INPUTS := flow/spares.tcl flow/spares.py flow/clock_port.tcl
$(TOP)_PLACE := detail_place_repair

.PHONY: part-place part-congestion part-abstract part-views part-check part-check-case part-image top-place top-congestion top-cts top-groute top-check top-image layout-images

# One stage of a level: LEVEL, stage, script, product, inputs. The product is
# made again only when the content of an input changes.
define layout_stage
$(BUILD)/$(1)/$(2).stamp: $(5) FORCE
	@$$(STAMP) $$@ $(5) flow/$(3).tcl $(LAYOUT_COMMON)

$(BUILD)/$(1)/$(4): $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs
	$$($(1)_ENV) $$(PNR) flow/$(3).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log
endef

# Stages of one level: LEVEL, SDC, macro LEFs, macro Liberty, extra inputs
define layout_level
$(1)_ENV := FLOW_DIR=flow BUILD=$(BUILD)/$(1) LEVEL=$(1) THREADS=$(LAYOUT_THREADS) ROUTER_AIM=$(ROUTER_AIM) \
    NETLIST=$(BUILD)/$(1)/synth.v SDC=$(2) MACRO_LEFS="$(3)" MACRO_LIBS="$(4)"

$(BUILD)/$(1)/facts.stamp: $(BUILD)/$(1)/synth.v $(5) FORCE
	@$$(STAMP) $$@ $(BUILD)/$(1)/synth.v flow/query.tcl $(LAYOUT_COMMON) $(3)

$(BUILD)/$(1)/facts.json: $(BUILD)/$(1)/facts.stamp
	@mkdir -p $$(@D)/logs
	$$($(1)_ENV) $$(PNR) flow/query.tcl 2>&1 | tee $$(@D)/logs/query.log

$(BUILD)/$(1)/floorplan_plan.stamp: $(BUILD)/$(1)/facts.json FORCE
	@$$(STAMP) $$@ $$< flow/$(1).toml flow/floorplan.py $(KIT_TRACKS)

$(BUILD)/$(1)/floorplan_plan.tcl: $(BUILD)/$(1)/floorplan_plan.stamp
	python3 flow/floorplan.py --facts $(BUILD)/$(1)/facts.json --settings flow/$(1).toml \
	    --tracks $(KIT_TRACKS) --tcl $$@ --json $(BUILD)/$(1)/floorplan_plan.json | tee $$(@D)/logs/plan.log

$(call layout_stage,$(1),floorplan,$($(1)_FLOORPLAN),floorplan.odb,$(BUILD)/$(1)/floorplan_plan.tcl $(BUILD)/$(1)/synth.v $(2) flow/grid_$(1).tcl $(3) $(4) $($(1)_FLOORPLAN_INPUTS))
$(call layout_stage,$(1),scan_swap,scan_swap,scan_swap.odb,$(BUILD)/$(1)/floorplan.odb)
$(call layout_stage,$(1),global_place,global_place,global_place.odb,$(BUILD)/$(1)/scan_swap.odb $(2))
$(call layout_stage,$(1),scan_stitch,scan_stitch,scan_stitch.odb,$(BUILD)/$(1)/global_place.odb flow/clock_port.tcl)
$(call layout_stage,$(1),place,$($(1)_PLACE),place.odb,$(BUILD)/$(1)/scan_stitch.odb $(2) $($(1)_PLACE_INPUTS) $(SPARE_INPUTS) flow/$(1).toml)
$(call layout_stage,$(1),congestion,congestion,reports/congestion.rpt,$(BUILD)/$(1)/place.odb $(2))

$(BUILD)/$(1)/place.def $(BUILD)/$(1)/place.v: $(BUILD)/$(1)/place.odb

$(1)_CHECK_ARGS := --settings flow/$(1).toml --limits signoff/$(1).limits.toml $(addprefix --lef ,$(KIT_CELL_LEFS) $(3))

$(BUILD)/$(1)/check_floorplan.txt: $(BUILD)/$(1)/place.def flow/$(1).toml signoff/$(1).limits.toml scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def $(BUILD)/$(1)/place.def $$($(1)_CHECK_ARGS) | tee $$@.partial
	mv $$@.partial $$@

doc/images/$(1).png: $(BUILD)/$(1)/place.def flow/image.tcl
	MACRO_LEFS="$(3)" DEF=$(BUILD)/$(1)/place.def IMAGE=$(BUILD)/$(1)/picture.png WIDTH=$$(PICTURE_DRAWN_$(1)) $$(PICTURE) flow/image.tcl
	$$(RESIZE) $(BUILD)/$(1)/picture.png -resize $$(PICTURE_WIDTH_$(1))x $$@
endef

$(eval $(call layout_level,$(PART),$(PART_SDC),$(PART_MACRO_LEFS),$(PART_MACRO_VIEWS),))
$(eval $(call layout_level,$(TOP),$(TOP_SDC),$(TOP_MACRO_LEFS),$(TOP_MACRO_VIEWS),$(BUILD)/$(PART)/$(PART).lef))
$(TOP)_ENV += THREADS=$(TOP_LAYOUT_THREADS)

# Top clock tree and global route. The H-tree's commands come from the
# floorplan, and the stages read the partition's fast view beside its slow one.
TOP_FAST_VIEWS := $(subst _slow.lib,_fast.lib,$(filter %_slow.lib,$(TOP_MACRO_VIEWS)))
# The partition's hand-off also states its mean register latency at each
# corner, which the top's clock tree balances the spine to at SS and at FF
TOP_PART_CLOCK := $(foreach corner,slow fast,$(subst _slow.lib,_$(corner)_clock.txt,$(filter %_slow.lib,$(TOP_MACRO_VIEWS))))
TOP_BACKEND := flow/top_corners.tcl $(TOP_FAST_VIEWS) $(TOP_PART_CLOCK)

$(BUILD)/$(TOP)/htree.stamp: $(BUILD)/$(TOP)/floorplan_plan.json FORCE
	@$(STAMP) $@ $< $(BUILD)/$(TOP)/facts.json flow/$(TOP).toml flow/htree.py $(KIT_CELL_LEFS)

$(BUILD)/$(TOP)/htree.tcl: $(BUILD)/$(TOP)/htree.stamp
	python3 flow/htree.py --plan $(BUILD)/$(TOP)/floorplan_plan.json --facts $(BUILD)/$(TOP)/facts.json \
	    --settings flow/$(TOP).toml $(addprefix --lef ,$(KIT_CELL_LEFS)) --tcl $@ --json $(BUILD)/$(TOP)/htree.json \
	    | tee $(BUILD)/$(TOP)/logs/htree.log

$(TOP)_ENV += TREE_LIMITS="$(TREE_LIMITS)"
$(eval $(call layout_stage,$(TOP),cts,clock_tree,cts.odb,$(BUILD)/$(TOP)/place.odb $(BUILD)/$(TOP)/htree.tcl $(TOP_SDC) $(TOP_BACKEND) flow/clock_trees.tcl tools/tools.mk))
$(eval $(call layout_stage,$(TOP),groute,global_route,groute.odb,$(BUILD)/$(TOP)/cts.odb $(TOP_SDC) $(TOP_BACKEND)))

# Top detailed route, two rounds of repair on the extracted wires, and the
# filled layout with its DEF and netlist. Stage: name, script, inputs, settings.
define top_route_stage
$(BUILD)/$(TOP)/$(1).stamp: $(3) FORCE
	@$$(STAMP) $$@ $(3) flow/$(2).tcl $(LAYOUT_COMMON) $(TOP_BACKEND) --text "$(4)"

$(BUILD)/$(TOP)/$(1).odb: $(BUILD)/$(TOP)/$(1).stamp
	@mkdir -p $(BUILD)/$(TOP)/logs
	$$($(TOP)_ENV) $(4) $$(PNR) flow/$(2).tcl 2>&1 | tee $(BUILD)/$(TOP)/logs/$(1).log
endef

$(eval $(call top_route_stage,droute,top_route,$(BUILD)/$(TOP)/groute.odb $(ROUTE_COMMON),ROUTE_STEP=detail))
$(eval $(call top_route_stage,eco1,top_route,$(BUILD)/$(TOP)/droute.odb $(ROUTE_COMMON),ROUTE_STEP=eco ECO_FROM=droute ECO_TO=eco1))
$(eval $(call top_route_stage,eco2,top_route,$(BUILD)/$(TOP)/eco1.odb $(ROUTE_COMMON),ROUTE_STEP=eco ECO_FROM=eco1 ECO_TO=eco2))
$(eval $(call top_route_stage,route,top_route,$(BUILD)/$(TOP)/eco2.odb $(ROUTE_COMMON),ROUTE_STEP=eco ECO_FROM=eco2 ECO_TO=route))
$(eval $(call top_route_stage,final,top_finish,$(BUILD)/$(TOP)/route.odb $(FINISH_COMMON),))

# The empty recipes have make look at these files again once their stage has
# run. Without them the GDS was not made again after a new final stage.
$(BUILD)/$(TOP)/droute.spef: $(BUILD)/$(TOP)/droute.odb ;
$(BUILD)/$(TOP)/eco1.spef: $(BUILD)/$(TOP)/eco1.odb ;
$(BUILD)/$(TOP)/eco2.spef: $(BUILD)/$(TOP)/eco2.odb ;
$(BUILD)/$(TOP)/final.def $(BUILD)/$(TOP)/final.v: $(BUILD)/$(TOP)/final.odb ;

# Merge the kit's cell layouts and the partition's layout into the routed DEF.
# The checkpoint banks and the partition's register files have no layout in
# the kit and stay empty cells.
$(BUILD)/$(TOP)/gds.stamp: $(BUILD)/$(TOP)/final.def $(BUILD)/$(PART)/final.gds FORCE
	@$(STAMP) $@ $(BUILD)/$(TOP)/final.def $(BUILD)/$(PART)/final.gds flow/gds.py $(KIT_CELL_GDS) $(TOP_MACRO_LEFS)

$(BUILD)/$(TOP)/final.gds: $(BUILD)/$(TOP)/gds.stamp
	$(GDS_MERGE) --def $(BUILD)/$(TOP)/final.def --top $(TOP) $(addprefix --lef ,$(TOP_MACRO_LEFS)) \
	    --block $(PART)=$(BUILD)/$(PART)/final.gds --allow-empty 'fake.*' --pin-layers M3,M4,M5,M6,M7 \
	    --out $@ 2>&1 | tee $(BUILD)/$(TOP)/logs/gds.log

.PHONY: top-droute top-route top-final top-gds
top-droute: $(BUILD)/$(TOP)/droute.odb
top-route: $(BUILD)/$(TOP)/route.odb
top-final: $(BUILD)/$(TOP)/final.odb
top-gds: $(BUILD)/$(TOP)/final.gds

# The top's whole sign-off run reads its GDS
TOP_LAYOUT += top-gds

# Picture of the routed top, drawn large and scaled down like the partition's
doc/images/$(TOP)_routed.png: $(BUILD)/$(TOP)/final.def flow/image.tcl
	MACRO_LEFS="$(TOP_MACRO_LEFS)" DEF=$< IMAGE=$(BUILD)/$(TOP)/final_picture.png WIDTH=$(PICTURE_DRAWN_$(TOP)) $(PICTURE) flow/image.tcl
	$(RESIZE) $(BUILD)/$(TOP)/final_picture.png -resize $(PICTURE_WIDTH_$(TOP))x $@

.PHONY: top-routed-image
top-routed-image: doc/images/$(TOP)_routed.png

# The partition's abstract and timing views for the top come from its routed
# layout when the partition's back end is part of the flow, and from its
# placement otherwise. Both write the same files, so only one may have a rule:
# in a clean build the placed views were once written over the routed ones.
PART_VIEWS_FROM ?= $(if $(wildcard flow/part_backend.mk),routed,placed)
PART_VIEWS := $(foreach corner,slow typical fast,$(BUILD)/$(PART)/$(PART)_$(corner).lib)

ifeq ($(PART_VIEWS_FROM),placed)

# Partition abstract for the top, from its placed database
$(BUILD)/$(PART)/abstract.stamp: $(BUILD)/$(PART)/place.odb FORCE
	@$(STAMP) $@ $< flow/abstract.tcl $(LAYOUT_COMMON)

$(BUILD)/$(PART)/$(PART).lef: $(BUILD)/$(PART)/abstract.stamp
	$($(PART)_ENV) $(PNR) flow/abstract.tcl 2>&1 | tee $(BUILD)/$(PART)/logs/abstract.log

# Partition timing views for the top, one corner a session. The source is a
# variable, so that the views can follow the partition to routing.
PART_VIEW_SOURCE ?= $(BUILD)/$(PART)/place.odb
PART_VIEW_CLOCK_TREE ?= 0
PART_VIEW_PARASITICS ?= placement
PART_VIEW_SDC := $(BUILD)/$(PART)/views.sdc

# write_timing_model counts the driving cell of the clock port into every
# arc, so the views are written from the SDC without set_driving_cell.
$(PART_VIEW_SDC): $(PART_SDC)
	@grep -q '^set_driving_cell' $< || { echo "views: no set_driving_cell line in $<"; exit 1; }
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# One view: corner name, the kit's corner
define part_view
$(BUILD)/$(PART)/view_$(1).stamp: $(PART_VIEW_SOURCE) $(PART_VIEW_SDC) FORCE
	@$$(STAMP) $$@ --text "$(2) tree=$(PART_VIEW_CLOCK_TREE) $(PART_VIEW_PARASITICS)" \
	    $(PART_VIEW_SOURCE) $(PART_VIEW_SDC) $(PART_MACRO_VIEWS) flow/views.tcl $(LAYOUT_COMMON)

$(BUILD)/$(PART)/$(PART)_$(1).lib: $(BUILD)/$(PART)/view_$(1).stamp
	$$($(PART)_ENV) CORNER=$(2) VIEW_NAME=$(1) VIEW=$$@ VIEW_SOURCE=$(PART_VIEW_SOURCE) VIEW_SDC=$(PART_VIEW_SDC) \
	    VIEW_CLOCK_TREE=$(PART_VIEW_CLOCK_TREE) VIEW_PARASITICS=$(PART_VIEW_PARASITICS) \
	    $$(PNR) flow/views.tcl 2>&1 | tee $(BUILD)/$(PART)/logs/view_$(1).log
endef

$(eval $(call part_view,slow,SS))
$(eval $(call part_view,typical,TT))
$(eval $(call part_view,fast,FF))

else
$(BUILD)/$(PART)/$(PART).lef $(PART_VIEWS) $(BUILD)/$(PART)/$(PART)_slow_clock.txt $(BUILD)/$(PART)/$(PART)_fast_clock.txt: $(BUILD)/$(PART)/views.txt ;
endif

# The check must fail on a placed partition with one macro turned R180, and
# on one with a spare flop put into a scan chain
part-check-case: $(BUILD)/$(PART)/place.def
	python3 tests/cases/floorplan_r180.py --def $< --out $(BUILD)/$(PART)/cases -- $($(PART)_CHECK_ARGS)
	python3 tests/cases/floorplan_spare_chain.py --def $< --out $(BUILD)/$(PART)/cases -- $($(PART)_CHECK_ARGS)

part-place: $(BUILD)/$(PART)/place.odb
part-congestion: $(BUILD)/$(PART)/reports/congestion.rpt
part-abstract: $(BUILD)/$(PART)/$(PART).lef
part-views: $(PART_VIEWS)
part-check: $(BUILD)/$(PART)/check_floorplan.txt
part-image: doc/images/$(PART).png
top-place: $(BUILD)/$(TOP)/place.odb
top-congestion: $(BUILD)/$(TOP)/reports/congestion.rpt
top-cts: $(BUILD)/$(TOP)/cts.odb
top-groute: $(BUILD)/$(TOP)/groute.odb
top-check: $(BUILD)/$(TOP)/check_floorplan.txt
top-image: doc/images/$(TOP).png
layout-images: part-image top-image
