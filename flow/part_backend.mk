# Partition back end, from the placed database to the GDS and the views

PART_BACKEND_THREADS ?= 8
PART_DIR := $(BUILD)/$(PART)
PART_BACKEND_ENV = $($(PART)_ENV) THREADS=$(PART_BACKEND_THREADS)
PART_BACKEND_COMMON := $(LAYOUT_COMMON) flow/part_common.tcl $(PART_DIR)/floorplan_plan.tcl
PART_ROUTED_VIEWS := $(PART_DIR)/views.txt

.PHONY: part-cts part-route part-final part-gds part-routed-views part-backend

# One stage: name, script, product, inputs, settings. The product is made
# again only when the content of an input or a setting changes.
define part_backend_stage
$(PART_DIR)/$(1).stamp: $(4) FORCE
	@$$(STAMP) $$@ $(4) flow/$(2) $(PART_BACKEND_COMMON) --text "$(5)"

$(PART_DIR)/$(3): $(PART_DIR)/$(1).stamp
	@mkdir -p $(PART_DIR)/logs
	$$(PART_BACKEND_ENV) $(5) $$(PNR) flow/$(2) 2>&1 | tee $(PART_DIR)/logs/$(1).log
endef

$(eval $(call part_backend_stage,cts,part_cts.tcl,cts.odb,$(PART_DIR)/place.odb $(PART_SDC) flow/clock_trees.tcl,TREE_LIMITS='$(TREE_LIMITS)'))
$(eval $(call part_backend_stage,groute,part_route.tcl,groute.odb,$(PART_DIR)/cts.odb $(ROUTE_COMMON),ROUTE_STEP=global))
$(eval $(call part_backend_stage,droute,part_route.tcl,droute.odb,$(PART_DIR)/groute.odb $(ROUTE_COMMON),ROUTE_STEP=detail))
$(eval $(call part_backend_stage,eco1,part_route.tcl,eco1.odb,$(PART_DIR)/droute.odb $(ROUTE_COMMON),ROUTE_STEP=eco ECO_FROM=droute ECO_TO=eco1))
$(eval $(call part_backend_stage,route,part_route.tcl,route.odb,$(PART_DIR)/eco1.odb $(ROUTE_COMMON),ROUTE_STEP=eco ECO_FROM=eco1 ECO_TO=route))
$(eval $(call part_backend_stage,final,part_finish.tcl,final.odb,$(PART_DIR)/route.odb $(FINISH_COMMON)))

# The empty recipes have make look at these files again once their stage
# has run, so that the GDS follows a new final stage
$(PART_DIR)/droute.spef: $(PART_DIR)/droute.odb ;
$(PART_DIR)/eco1.spef: $(PART_DIR)/eco1.odb ;
$(PART_DIR)/final.def $(PART_DIR)/final.v: $(PART_DIR)/final.odb ;

# Merge the kit's cell layouts into the routed DEF. The register files have
# no layout in the kit and stay empty cells, which signoff takes as black boxes.
$(PART_DIR)/gds.stamp: $(PART_DIR)/final.def FORCE
	@$(STAMP) $@ $(PART_DIR)/final.def flow/gds.py $(KIT_CELL_GDS) $(PART_MACRO_LEFS)

$(PART_DIR)/final.gds: $(PART_DIR)/gds.stamp
	$(GDS_MERGE) --def $(PART_DIR)/final.def --top $(PART) $(addprefix --lef ,$(PART_MACRO_LEFS)) \
	    --allow-empty 'fake.*' --pin-layers M3,M5 \
	    --out $@ 2>&1 | tee $(PART_DIR)/logs/gds.log

# The abstract states a supply pin under each of the top's M6 straps over the
# partition, which the top's settings give
PART_TOP_STRAPS := $(PART_DIR)/top_straps.tcl

# Views for the top of the layout in a folder, each corner in a session of
# its own, from the constraints without the driving cells: folder, name of
# the variable with the sessions' settings
define part_views
$(1)/$(PART).views.sdc: $(PART_SDC)
	@grep -q '^set_driving_cell' $$< || { echo "views: no set_driving_cell line in $$<"; exit 1; }
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(1)/top_straps.stamp: FORCE
	@$$(STAMP) $$@ flow/$(TOP).toml flow/floorplan.py

$(1)/top_straps.tcl: $(1)/top_straps.stamp
	python3 flow/floorplan.py --settings flow/$(TOP).toml --partition-straps $$@

$(1)/views.stamp: $(1)/final.odb $(1)/final.def $(1)/$(PART).views.sdc $(1)/top_straps.tcl FORCE
	@$$(STAMP) $$@ $(1)/final.odb $(1)/final.def $(1)/$(PART).views.sdc $(1)/top_straps.tcl \
	    flow/part_views.tcl flow/partition_straps.tcl scripts/handoff.py $$(LAYOUT_COMMON)

# The wires are extracted by OpenROAD from the DEF, as sign-off extracts
# them, since the router's own extraction differs from it. Each model then
# gets the delay of the arcs that its writer leaves out.
$(1)/views.txt: $(1)/views.stamp
	$$($(2)) VIEW=lef VIEW_DIR=$(1) TOP_STRAPS=$(1)/top_straps.tcl \
	    $$(PNR) flow/part_views.tcl 2>&1 | tee $(1)/logs/views_lef.log
	$$($(2)) VIEW=parasitics VIEW_DIR=$(1) DEF=$(1)/final.def \
	    openroad -no_init -exit flow/part_views.tcl 2>&1 | tee $(1)/logs/views_parasitics.log
	for view in slow typical fast; do \
	  $$($(2)) VIEW=$$$$view VIEW_SDC=$(1)/$(PART).views.sdc VIEW_DIR=$(1) \
	    $$(PNR) flow/part_views.tcl 2>&1 | tee $(1)/logs/views_$$$$view.log; \
	  python3 scripts/handoff.py arcs --model $(1)/$(PART)_$$$${view}_written.lib \
	    --delays $(1)/$(PART)_$$$${view}_arcs.txt --out $(1)/$(PART)_$$$$view.lib; \
	done
	cp $(PART_SDC) $(1)/$(PART).func.sdc
	cd $(1) && sha256sum $(PART).lef $$(foreach corner,slow typical fast,$(PART)_$$(corner).lib $(PART)_$$(corner)_clock.txt $(PART).$$(corner).spef) \
	    final.def final.v $(PART).func.sdc > $$(notdir $$@)
endef

$(eval $(call part_views,$(PART_DIR),PART_BACKEND_ENV))

# The router's own abstract, one supply pin a strap, which the top's IR
# check is run on for comparison
$(PART_DIR)/strap_lef.stamp: $(PART_DIR)/final.odb FORCE
	@$(STAMP) $@ $(PART_DIR)/final.odb flow/part_views.tcl $(LAYOUT_COMMON)

$(PART_DIR)/$(PART).strap.lef: $(PART_DIR)/strap_lef.stamp
	$(PART_BACKEND_ENV) VIEW=lef PIN_MODEL=strap VIEW_DIR=$(PART_DIR) $(PNR) flow/part_views.tcl \
	    2>&1 | tee $(PART_DIR)/logs/views_lef_strap.log

# The pin model's check must fail with the top's M6 straps shifted by half a pitch
.PHONY: part-pin-model-case
part-pin-model-case: $(PART_DIR)/final.odb $(PART_TOP_STRAPS)
	$(PART_BACKEND_ENV) TOP_STRAPS=$(PART_TOP_STRAPS) $(PNR) tests/cases/pin_model_shift.tcl \
	    2>&1 | tee $(PART_DIR)/logs/pin_model_case.log

# The partition's whole sign-off takes the routed layout
PART_LAYOUT += part-backend

part-cts: $(PART_DIR)/cts.odb
part-route: $(PART_DIR)/route.odb
part-final: $(PART_DIR)/final.odb
part-gds: $(PART_DIR)/final.gds
part-routed-views: $(PART_ROUTED_VIEWS)
part-backend: part-gds part-routed-views

# Picture of the routed partition, drawn large and scaled down, since the
# viewer leaves out shapes smaller than a pixel
doc/images/$(PART)_routed.png: $(PART_DIR)/final.def flow/image.tcl
	MACRO_LEFS="$(PART_MACRO_LEFS)" DEF=$< IMAGE=$(PART_DIR)/final_picture.png WIDTH=900 $(PICTURE) flow/image.tcl
	$(RESIZE) $(PART_DIR)/final_picture.png -resize 450x $@

.PHONY: part-routed-image
part-routed-image: doc/images/$(PART)_routed.png
