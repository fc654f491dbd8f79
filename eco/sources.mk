# Release 1.3's sources: the identification word at debug address 0x110
#
# rtl/, tb/ and model/ stay release 1.2's, so that make still rebuilds
# release 1.2 byte for byte. Each frozen file that release 1.3 changes has a
# unified diff in eco/, named after the file, and this rule applies it to a
# copy in build/eco_src under the file's own path, which eco/milo_prf.json
# names. As elsewhere in this Makefile, a stamp names the inputs and is
# rewritten only when their content changes. A patch must apply exactly:
# a failed hunk, or one that needs an offset or fuzz (the frozen file has
# moved), fails the build.

# the folder that eco/milo_prf.json names, whatever BUILD is
ECO_SRC := build/eco_src
ECO_SOURCES := rtl/rn_debug_read.sv tb/milo_prf_tb.sv model/milo_prf_model.py
ECO_PATCH := /usr/bin/patch
ECO_PATCH_VERSION := $(shell $(ECO_PATCH) --version 2>/dev/null | head -n 1)
ECO_DESIGN := eco/$(TOP).json

.PHONY: eco-sources eco-design-check
eco-sources: $(addprefix $(ECO_SRC)/,$(ECO_SOURCES)) eco-design-check

# One frozen file: its path in the project
define eco_source
$(ECO_SRC)/$(1).stamp: FORCE
	@$$(STAMP) $$@ $(1) eco/$(notdir $(1)).patch eco/sources.mk --text "$(ECO_PATCH_VERSION)"

$(ECO_SRC)/$(1): $(ECO_SRC)/$(1).stamp
	@mkdir -p $$(@D)
	rm -f $$@ $$@.tmp
	$(ECO_PATCH) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    --input=eco/$(notdir $(1)).patch --output=- $(1) > $$@.tmp 2> $$@.log \
	    || { cat $$@.log; rm -f $$@.tmp; echo "eco-sources: eco/$(notdir $(1)).patch does not apply to $(1)"; exit 1; }
	@cat $$@.log
	@if grep -qiE 'offset|fuzz' $$@.log; then rm -f $$@.tmp; \
	    echo "eco-sources: eco/$(notdir $(1)).patch applies to $(1) only with an offset or fuzz"; exit 1; fi
	mv $$@.tmp $$@
endef
$(foreach source,$(ECO_SOURCES),$(eval $(call eco_source,$(source))))

# eco/milo_prf.json is design.json with the patched files taken from
# build/eco_src and the bench runs of release 1.3; every other entry must
# stay design.json's
eco-design-check:
	@python3 eco/design_check.py $(TOP_DESIGN) $(ECO_DESIGN) --src $(ECO_SRC) $(ECO_SOURCES)
