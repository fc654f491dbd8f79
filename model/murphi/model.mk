# Murphi models

BUILD ?= build
MURPHI_OUT := $(BUILD)/murphi
MURPHI_THREADS := 4
MURPHI_TIME_LIMIT := 300
MURPHI_RUNS ?=

.PHONY: model-murphi

# Run both models clean and with each fault switch, or only MURPHI_RUNS
model-murphi:
	MURPHI_OUT=$(MURPHI_OUT) MURPHI_THREADS=$(MURPHI_THREADS) MURPHI_TIME_LIMIT=$(MURPHI_TIME_LIMIT) \
	    bash model/murphi/run_models.sh $(MURPHI_RUNS)
