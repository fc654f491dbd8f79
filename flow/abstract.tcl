# Partition abstract

set skip_liberty 1
source $::env(FLOW_DIR)/platform.tcl
read_stage place

# Block every layer the partition uses, so that the top routes over it on M6 and M7 only
write_abstract_lef -bloat_occupied_layers $build/$::env(LEVEL).lef
