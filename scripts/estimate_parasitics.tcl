# Estimated parasitics of a placed level

set_thread_count $::env(THREADS)

# Read the kit and the placed level
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
source $::env(RC_SCRIPT)

# Write the placement estimate as SPEF, for a dry run of the flat timing before routing
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "estimate_parasitics: wrote $::env(SPEF) from $::env(DEF)"
