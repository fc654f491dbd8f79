# Design facts for the floorplan

set skip_liberty 1
source $::env(FLOW_DIR)/platform.tcl

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Quote a name for JSON
proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Turn database units into microns
proc microns {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

# Count the cells of each master
set masters [dict create]
set blocks [dict create]
set macro_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr masters $name
  if {[$master isBlock]} {
    dict set blocks $name $master
    lappend macro_rows "\{\"name\": [quote [$inst getName]], \"master\": [quote $name]\}"
  }
}

set master_rows {}
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lappend master_rows "[quote $name]: \{\"count\": $count, \"area\": [format %.5f $area], \"block\": [expr {[$master isBlock] ? "true" : "false"}]\}"
}

# Give each block master its size and its pin shapes
set block_rows {}
dict for {name master} $blocks {
  set pin_rows {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer == "NULL"} {
          continue
        }
        lappend shapes "\[[quote [$layer getName]], [microns [$box xMin]], [microns [$box yMin]], [microns [$box xMax]], [microns [$box yMax]]\]"
      }
    }
    lappend pin_rows "[quote [$mterm getName]]: \{\"use\": [quote [$mterm getSigType]], \"shapes\": \[[join $shapes {, }]\]\}"
  }
  lappend block_rows "[quote $name]: \{\"width\": [microns [$master getWidth]], \"height\": [microns [$master getHeight]], \"pins\": \{[join $pin_rows {, }]\}\}"
}

# List the ports with the block pins on their nets
set port_rows {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set loads {}
  if {$net != "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend loads "\[[quote [$inst getName]], [quote [[$iterm getMTerm] getName]]\]"
      }
    }
  }
  lappend port_rows "\{\"name\": [quote [$bterm getName]], \"direction\": [quote [$bterm getIoType]], \"use\": [quote [$bterm getSigType]], \"blocks\": \[[join $loads {, }]\]\}"
}

set out [open $build/facts.json w]
puts $out "\{"
puts $out "\"level\": [quote $::env(LEVEL)],"
puts $out "\"masters\": \{[join $master_rows ",\n"]\},"
puts $out "\"block_masters\": \{[join $block_rows ",\n"]\},"
puts $out "\"macros\": \[[join $macro_rows ",\n"]\],"
puts $out "\"ports\": \[[join $port_rows ",\n"]\]"
puts $out "\}"
close $out
puts "wrote $build/facts.json: [llength $port_rows] ports, [llength $macro_rows] macros, [dict size $masters] masters"
