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

# A strap that crosses the macro's edge meets the bar over part of its width
# only. A full-width via there stood 23 nm past the strap in the four-way
# bank and broke M5.AUX.3 (M5 may not bend), so such a crossing gets no via.
# Every SRAM is still crossed in full by two straps of each net.
set swapped 0
set dropped 0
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
      set width [expr {[$box xMax] - [$box xMin]}]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      if {$width < 216} {
        incr dropped
        continue
      }
      odb::dbSBox_create $swire $sram_via $x $y $type
      incr swapped
    }
  }
}
if {$swapped == 0} {
  error "sram_vias: no 0.096 um M4 via landing found on the SRAM supply bars"
}
puts "sram_vias: $swapped SRAM supply vias swapped to [$sram_via getName], $dropped on partial crossings dropped"

# Every SRAM via must lie inside an M5 strap of its own net.
set outside 0
foreach net_name {VDD VSS} {
  set straps {}
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[$box getBlockVia] ne "NULL" && [[$box getBlockVia] getName] eq "sram_v4_216x72"} {
          lappend vias $box
        }
      } elseif {[[$box getTechLayer] getName] eq "M5"} {
        lappend straps $box
      }
    }
  }
  foreach via $vias {
    set inside 0
    foreach strap $straps {
      if {[$via xMin] >= [$strap xMin] && [$via xMax] <= [$strap xMax]
          && [$via yMin] >= [$strap yMin] && [$via yMax] <= [$strap yMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      incr outside
    }
  }
}
if {$outside > 0} {
  error "sram_vias: $outside SRAM supply vias reach past their M5 strap"
}
