# Tool commands and options

FLOW_HOME ?= /opt/orfs/flow
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow-corner libraries
# The first file sets the units, so the macros' views, which are in ns and pF, come last.
SYNTH_VTS ?= LVT RVT
SLOW_LIBS := $(foreach vt,$(SYNTH_VTS), \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeram7_64x256.lib

# Synthesis
SYNTH := gatesyn
SYNTH_THREADS := 8
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT) threads=$(SYNTH_THREADS) $(addprefix lib=,$(SLOW_LIBS) $(MACRO_LIBS))

# The log line that gives slack by the layout estimate
SYNTH_ESTIMATE_NOTE := [FLOW-040]

# Equivalence
LEC := eqcheck
LEC_THREADS := 4
LEC_WALL_S := 3600
LEC_VERSION := $(shell $(LEC) --version 2>/dev/null)
# Placement's repair may take SLVT cells, which synthesis does not use
LEC_VTS := LVT RVT SLVT
LEC_LIBS := $(foreach vt,$(LEC_VTS), \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
LEC_RUN = python3 tools/lec.py threads=$(LEC_THREADS) wall=$(LEC_WALL_S) $(addprefix lib=,$(LEC_LIBS) $(MACRO_LIBS))

# Router
# Without -exit a script that fails returns 0, so every stage runs with it.
ROUTER := laypnr
ROUTER_THREADS := 4
PNR := $(ROUTER) -exit

# The router's tree builder spends skew on timing unless it is bounded
TREE_LIMITS := -max_skew 40

# Simulator
SIM := poppy
