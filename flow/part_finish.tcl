# Partition fill, final checks and hand-off files

source $::env(FLOW_DIR)/part_common.tcl
source $::env(FLOW_DIR)/route_common.tcl
source $::env(FLOW_DIR)/finish_common.tcl
read_partition route 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the supply vias whose M4 pad comes closer than the M4 spacing to a
# register file's signal pin. Where an M5 strap runs along a register file's
# pin edge, the grid puts an M4 to M5 via 37 nm from the pins, which breaks
# M4.S.2; the router does not see it, since the pin is not a supply shape.
# Each register file keeps a via to the next strap on every supply pin.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_spacing [expr {round(0.040 * $dbu)}]
set register_file_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer eq $m4} {
        lappend register_file_pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}
set removed_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      set x0 [expr {[$sbox xMin] - $m4_spacing}]
      set x1 [expr {[$sbox xMax] + $m4_spacing}]
      set y0 [expr {[$sbox yMin] - $m4_spacing}]
      set y1 [expr {[$sbox yMax] + $m4_spacing}]
      foreach pin $register_file_pins {
        lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
        if {$pin_x0 < $x1 && $x0 < $pin_x1 && $pin_y0 < $y1 && $y0 < $pin_y1} {
          odb::dbSBox_destroy $sbox
          incr removed_vias
          break
        }
      }
    }
  }
}
puts "removed $removed_vias supply vias beside register file pins"

# Mend the last round's markers, then fill, check and write the layout
clear_markers
set fill_cells [fill_rows]
lassign [check_final] violations antennas
write_final $fill_cells $violations $antennas
