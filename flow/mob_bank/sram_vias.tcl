# SRAM SUPPLY VIAS
# The generated V4 via fills the crossing of a 0.216 um M5 strap with the
# SRAM's 0.096 um M4 bar, and a 0.096 um tall M4 shape breaks M4.W.3 (no even
# multiple of the 24 nm minimum width). Each one is swapped for a single-cut
# via whose M4 landing is 0.072 um tall and stays inside the bar.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set sram_via [odb::dbVia_create $block sram_v4_216x72]
odb::dbBox_create $sram_via [$tech findLayer M4] -108 -36 108 36
odb::dbBox_create $sram_via [$tech findLayer V4] -108 -12 108 12
odb::dbBox_create $sram_via [$tech findLayer M5] -108 -36 108 36

set swapped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via == "NULL"} continue
      set m4_height 0
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] == "M4"} {
          set m4_height [expr {[$shape yMax] - [$shape yMin]}]
        }
      }
      if {$m4_height != 96} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $sram_via $x $y $type
      incr swapped
    }
  }
}
if {$swapped == 0} {
  error "sram_vias: no 0.096 um M4 via landing found on the SRAM supply bars"
}
puts "sram_vias: $swapped SRAM supply vias swapped to [$sram_via getName]"
