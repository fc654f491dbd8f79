# Simulator and timer commands of the project's own checks

# Every bench runs in one thread with a fixed seed, so that runs repeat.
CHECK_SIM = $(SIM) sim --threads 1 --seed 1 -nospecify -f {files} --top {top}

# The flat timing script holds plain timer commands, which the router runs in
# seconds. OpenSTA runs the same script about ten times slower:
#   sta -no_init -exit -threads 1 {script}
FLAT_TIMER = $(ROUTER) -no_init -exit -threads 1 {script}

# Crosstalk delay, outside the checks list
include tools/crosstalk.mk
