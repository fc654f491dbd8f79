# Revision bits of the identification word

REVISION_NETLIST ?= $(BUILD)/$(TOP)/synth.v
REVISION_LEFS ?= $(CHECK_CELL_LEFS) $(CHECK_TOP_MACRO_LEFS)

.PHONY: revision-bits revision-bits-final
revision-bits:
	@mkdir -p $(CHECKS)
	python3 scripts/revision_bits.py --netlist $(REVISION_NETLIST) --top $(TOP) $(addprefix --lef ,$(REVISION_LEFS)) \
	    | tee $(CHECKS)/revision_bits.txt

# The same on the routed netlist, since the layout's repairs may size cells
revision-bits-final:
	@mkdir -p $(CHECKS)
	python3 scripts/revision_bits.py --netlist $(CHECK_TOP_DIR)/final.v --top $(TOP) $(addprefix --lef ,$(REVISION_LEFS)) \
	    | tee $(CHECKS)/revision_bits_final.txt

# The RTL instantiates the revision bits' tie and gate cells, whose models the
# four-state run needs beside the clock gate's
FOURSTATE += --cell-model $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
