# Kit views for every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(BUILD)
file mkdir $build/reports

set_thread_count $::env(THREADS)

# Read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read the slow corner, cells first since the first file sets the units
if {![info exists skip_liberty]} {
  foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

proc read_stage {name} {
  read_db $::build/$name.odb
}

proc read_constraints {{aim 1}} {
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  # Time the repairs with crosstalk counted, where the level's settings name
  # the router's aim
  if {$aim && [info exists ::env(ROUTER_AIM)]} {
    source $::env(ROUTER_AIM)
    router_aim_on
  }
}

# Time plainly until the constraints are read again
proc time_plainly {} {
  if {[info exists ::env(ROUTER_AIM)]} {
    router_plain_timing
  }
}

# Worst slack with and without crosstalk, where the stages count it
proc report_crosstalk {stage} {
  if {[info exists ::env(ROUTER_AIM)]} {
    report_crosstalk_slacks $stage
  }
}

proc save_stage {name} {
  write_db $::build/$name.odb
  puts "saved $::build/$name.odb"
}
