# Scan flop swap

source $::env(FLOW_DIR)/platform.tcl
source $build/floorplan_plan.tcl
read_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm $scan_enable] getNet]

# Rebuild a flop as a scan flop in its place and under its name. The odb
# swap refuses masters with more pins, so the instance is made anew.
proc swap_for_scan {block inst scan_master enable} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$group != "NULL"} {
    $group addInst $scan_inst
  }
}

# Swap every flop for the scan flop of the same drive and flavour.
# SDFHx1 to x3 have only QN, as the DFFHQN flops do, so the logic keeps its
# polarity and only the shift path inverts from stage to stage.
set swapped [dict create]
set refused {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    swap_for_scan $block $inst $scan_master $enable
    dict incr swapped [$scan_master getName]
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
    lappend refused "[$inst getName] ($name)"
  }
}

dict for {name count} $swapped {
  puts "swapped $count flops to $name"
}
if {[llength $refused] > 0} {
  error "[llength $refused] sequential cells have no scan twin, such as [lrange $refused 0 4]"
}

global_connect
save_stage scan_swap
