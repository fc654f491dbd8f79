# Synthesis of one level

# Split the words into settings and sources
set libs {}
set boxes {}
set resets {}
set defines {}
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        switch -- $key {
            lib { lappend libs $value }
            blackbox { lappend boxes $value }
            reset { lappend resets $value }
            define { lappend defines $value }
            default { set setting($key) $value }
        }
    } else {
        lappend sources $word
    }
}
foreach key {top out sdc threads} {
    if {![info exists setting($key)]} {
        error "synth.tcl: give $key=VALUE"
    }
}
set top $setting(top)
set out $setting(out)
file mkdir $out
puts "synth: $top from [llength $sources] files into $out"

set_thread_count $setting(threads)

# Read the slow corner
read_liberty $libs

# Bar cells
# The kit bars its smallest cells to ease routing. Every flop also needs an SDFHx1 twin for the scan swap,
# so only the DFFHQN flops stay usable.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*}

# Keep registers as written
# Equal and constant registers stay too, because sign-off pairs the netlist's registers with the RTL's.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $resets]} {
    set_reset_inputs $resets
}

# Keep the restore bank select whole
# Layout fences it between the checkpoint banks. Flattened, it merges into the speculative map's next-state logic,
# and both banks' read data then cross the first bank.
if {$top eq "milo_prf"} {
    set_keep_hierarchy rn_bank_select
}

# Read the design
set options [list -top $top]
foreach box $boxes {
    lappend options -blackbox $box
}
foreach define $defines {
    lappend options -define $define
}
read_rtl {*}$options $sources

# Read the functional constraints
read_sdc -read_dir /opt/signoff $setting(sdc)

# Keep every instantiated clock gate
# An always-open gate is otherwise replaced by a wire.
set gates [get_cells -hierarchical *u_icg]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Keep every revision bit's tie and gate
# Each bit of the identification word's revision is a tie cell and a gate of its own, so that a later
# revision is one metal connection a bit. Ties and gates count as plain logic, which a rebuild of cells
# would dissolve into the constant.
set revision_cells [concat [get_cells -hierarchical *u_revision_bit.*u_tie] [get_cells -hierarchical *u_revision_bit.u_gate]]
puts "synth: [llength $revision_cells] revision bit cells kept"
if {[llength $revision_cells]} {
    set_dont_touch $revision_cells
}

# Synthesize with stages for the equivalence check
synthesize -stages $out/stages

# Report results
report_results
report_results > $out/synth_results.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage > $out/synth_usage.txt

# Count cells as sign-off does, with buffers, ties and macros apart
set total 0
set buffers 0
set ties 0
set macros 0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[get_property $cell is_macro] || $ref in $boxes || [string match fake* $ref]} {
        incr macros
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match TIE* $ref]} {
        incr ties
    }
    incr total
}
set cells [expr {$total - $macros}]
set logic [expr {$cells - $buffers - $ties}]
set counts [open $out/synth_cells.txt w]
puts $counts "level $top"
puts $counts "cells $cells"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "logic_cells $logic"
puts $counts "macros $macros"
puts $counts "worst_slack_ps [format %.1f [worst_slack -max]]"
close $counts
puts "synth: $cells cells, $logic without buffers and ties, $macros macros"

# Write the netlist
write_netlist $out/synth.v
