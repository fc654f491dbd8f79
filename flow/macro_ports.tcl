# Ports and paths timed through typical-only macro views

set skip_liberty 1
source $::env(FLOW_DIR)/platform.tcl
set corner $::env(CORNER)
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Collect the macro pins whose timing is an estimate: every pin of a
# typical-only macro, and the listed pins of each hardened block. A listed
# clock pin carries the block's own internal estimates to the clock that
# drives it.
set sinks {}
set sources {}
set counts {}
set typical_cells {}
foreach master $::env(TYPICAL_ONLY) {
  set cells [get_cells -quiet -filter "ref_name == $master" *]
  dict set counts $master [llength $cells]
  if {[llength $cells]} {
    lappend typical_cells {*}$cells
    lappend sinks {*}[get_pins -of_objects $cells -filter "direction == input"]
    lappend sources {*}[get_pins -of_objects $cells -filter "direction == output"]
  }
}
set block_lists [expr {[info exists ::env(BLOCK_ESTIMATES)] ? $::env(BLOCK_ESTIMATES) : ""}]
foreach {master list} $block_lists {
  set cells [get_cells -quiet -filter "ref_name == $master" *]
  set in [open $list]
  foreach line [split [read $in] "\n"] {
    lassign $line kind name
    if {$kind in {input output clock}} {
      foreach cell $cells {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$pin == ""} {
          error "$master has no pin $name"
        }
        if {$kind == "output"} { lappend sources $pin } else { lappend sinks $pin }
      }
    }
  }
  close $in
  dict set counts $master [llength $cells]
}

# Name the top-level ports of a pin list
proc port_names {pins} {
  set names {}
  foreach pin $pins {
    if {[$pin instance] == "" || [get_full_name [$pin instance]] == ""} {
      lappend names [get_full_name $pin]
    }
  }
  return [lsort -unique -dictionary $names]
}

# Trace the data inputs back to ports and the outputs forward to ports. The
# clocks of the macros' clock pins are named, since the internal paths of
# those clocks are estimates too.
set data_inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
set data_sinks {}
set clocks {}
foreach pin $sinks {
  set pin_clocks [get_property $pin clocks]
  if {[llength $pin_clocks]} {
    lappend clocks {*}[lmap clock $pin_clocks { get_name $clock }]
  } else {
    lappend data_sinks $pin
  }
}
set clocks [lsort -unique $clocks]
set inputs {}
if {[llength $data_sinks]} {
  foreach name [port_names [get_fanin -to $data_sinks -startpoints_only]] {
    if {$name in $data_inputs} {
      lappend inputs $name
    }
  }
}
set outputs {}
if {[llength $sources]} {
  set outputs [port_names [get_fanout -from $sources -endpoints_only]]
}

# Find the worst internal path of each clock, which sets its minimum period
# in the model, and the worst one into or out of a typical-only macro
proc worst_paths {from to} {
  set found {}
  foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack] {
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if {![dict exists $found $clock] || $slack < [lindex [dict get $found $clock] 0]} {
      dict set found $clock [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $found
}
set internal [worst_paths [all_registers] [all_registers]]
set through {}
if {[llength $typical_cells]} {
  foreach found [list [worst_paths $typical_cells [all_registers]] [worst_paths [all_registers] $typical_cells]] {
    dict for {clock worst} $found {
      if {![dict exists $through $clock] || [lindex $worst 0] < [lindex [dict get $through $clock] 0]} {
        dict set through $clock $worst
      }
    }
  }
}

set out [open $::env(ESTIMATES) w]
puts $out "# Ports and paths of $::env(LEVEL) at $corner that reach a macro timed on a typical view only"
dict for {master count} $counts {
  puts $out "macro $master $count"
}
foreach name $clocks { puts $out "clock $name" }
foreach name $inputs { puts $out "input $name" }
foreach name $outputs { puts $out "output $name" }
dict for {clock worst} $internal {
  puts $out "worst $clock [format %.1f [lindex $worst 0]] [join [lrange $worst 1 2] { }]"
}
dict for {clock worst} $through {
  puts $out "worst_macro $clock [format %.1f [lindex $worst 0]] [join [lrange $worst 1 2] { }]"
}
close $out
puts "[llength $inputs] inputs, [llength $outputs] outputs and clocks {$clocks} reach typical-only macros ([join [dict keys $counts] {, }])"
