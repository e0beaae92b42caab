set odb [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : "build/sendai_mob/results/asap7/sendai_mob/base/3_place.odb"}]
set config [expr {[info exists ::env(TOP_CONFIG)] ? $::env(TOP_CONFIG) : "flow/sendai_mob/config.mk"}]
set failures 0

proc judge {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $name  $detail"
  } else {
    puts "FAIL  $name  $detail"
    incr failures
  }
}

proc near {a b} {
  expr {abs($a - $b) < 0.01}
}

if {![file exists $odb]} {
  puts "FAIL  database  $odb not found"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $units}]
set height [expr {[$die dy] / $units}]

# DIE
judge aspect [near [expr {$width / $height}] 2.0] [format "%.3f x %.3f um" $width $height]

# KEEP-OUT
# 30 x 24 um centred at 35% of the width and 55% of the height, with a 4 um
# hard placement halo and M1 to M4 blocked over the keep-out itself.
set keepout [list [expr {0.35 * $width - 15}] [expr {0.55 * $height - 12}] \
  [expr {0.35 * $width + 15}] [expr {0.55 * $height + 12}]]
set halo [list [expr {[lindex $keepout 0] - 4}] [expr {[lindex $keepout 1] - 4}] \
  [expr {[lindex $keepout 2] + 4}] [expr {[lindex $keepout 3] + 4}]]

proc box_um {box} {
  global units
  list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]
}

proc same_box {a b} {
  foreach x $a y $b {
    if {![near $x $y]} {
      return 0
    }
  }
  return 1
}

set hard_halo 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL" \
    && [same_box [box_um [$blockage getBBox]] $halo]} {
    set hard_halo 1
  }
}
judge keepout_halo $hard_halo "hard placement blockage over [lmap v $halo {format %.2f $v}]"

foreach layer {M1 M2 M3 M4} {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [same_box [box_um $box] $keepout]} {
      set found 1
    }
  }
  judge keepout_$layer $found "routing blockage over [lmap v $keepout {format %.2f $v}]"
}

set intruders {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < [lindex $halo 2] - 0.001 && $x1 > [lindex $halo 0] + 0.001 \
    && $y0 < [lindex $halo 3] - 0.001 && $y1 > [lindex $halo 1] + 0.001} {
    lappend intruders [$inst getName]
  }
}
judge halo_empty [expr {[llength $intruders] == 0}] "[llength $intruders] instances inside the halo [lrange $intruders 0 2]"

# BANKS
# Two rows of four, south row R0 and north row MX, no gap within a row over
# 12 um, and the north row clear of the halo.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mob_bank"} {
    continue
  }
  if {![$inst isPlaced]} {
    judge bank_placed 0 "[$inst getName] is not placed"
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set row [expr {$y0 < $height / 2 ? "south" : "north"}]
  dict lappend rows $row [list $x0 $x1 $y0 $y1 [$inst getName] [$inst getOrient]]
}
foreach row {south north} orient {R0 MX} {
  set banks [expr {[dict exists $rows $row] ? [lsort -real -index 0 [dict get $rows $row]] : {}}]
  judge ${row}_row_count [expr {[llength $banks] == 4}] "[llength $banks] banks"
  set wrong {}
  foreach bank $banks {
    if {[lindex $bank 5] ne $orient} {
      lappend wrong [lindex $bank 4]
    }
  }
  judge ${row}_orientation [expr {[llength $wrong] == 0}] "expected $orient, wrong: $wrong"
  for {set i 1} {$i < [llength $banks]} {incr i} {
    set gap [expr {[lindex $banks $i 0] - [lindex $banks [expr {$i - 1}] 1]}]
    judge ${row}_gap_$i [expr {$gap > 0 && $gap <= 12.0}] [format "%.3f um" $gap]
  }
}
if {[dict exists $rows north]} {
  set north_bottom [tcl::mathfunc::min {*}[lmap bank [dict get $rows north] {lindex $bank 2}]]
  judge north_row_clear [expr {$north_bottom >= [lindex $halo 3] - 0.001}] \
    [format "lower edge %.3f um, halo top %.3f um" $north_bottom [lindex $halo 3]]
}

# PINS
# West and east pins on M4 in the spine band and M6 beside a bank row, south
# and north pins on M5 in a channel and M7 over a bank column.
set bank_boxes [lmap bank [concat {*}[dict values $rows]] {lrange $bank 0 3}]
set edges {
  west  {ld_* l1d_*}
  south {ret_* flush_* clk rst_n}
  east  {l2_*}
  north {apb_* pclk presetn scan_* test_mode}
}

proc stated_edge {name} {
  global edges
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  return ""
}

set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set name [$bterm getName]
  set edge [stated_edge $name]
  set pins [$bterm getBPins]
  if {$edge eq "" || [llength $pins] != 1} {
    lappend misplaced "$name (no stated edge or [llength $pins] pins)"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  lassign [box_um $shape] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set beside 0
  foreach box $bank_boxes {
    lassign $box bx0 bx1 by0 by1
    if {($edge in {west east} && $y > $by0 && $y < $by1) || ($edge in {south north} && $x > $bx0 && $x < $bx1)} {
      set beside 1
    }
  }
  switch $edge {
    west  { set on_edge [expr {$x0 < 0.001}]; set expected [expr {$beside ? "M6" : "M4"}] }
    east  { set on_edge [expr {$x1 > $width - 0.001}]; set expected [expr {$beside ? "M6" : "M4"}] }
    south { set on_edge [expr {$y0 < 0.001}]; set expected [expr {$beside ? "M7" : "M5"}] }
    north { set on_edge [expr {$y1 > $height - 0.001}]; set expected [expr {$beside ? "M7" : "M5"}] }
  }
  if {!$on_edge || $layer ne $expected} {
    lappend misplaced [format "%s on %s at (%.2f, %.2f), expected %s edge on %s" $name $layer $x $y $edge $expected]
  }
}
judge pins [expr {[llength $misplaced] == 0}] "$count pins, [llength $misplaced] misplaced [lrange $misplaced 0 2]"

# ROUTING LAYERS
# Signals route on M2 to M7 with pins up to M7, and M8 and M9 carry supply
# only. The routed wires are judged by the routing check of the sign-off run.
set file [open $config]
set settings [read $file]
close $file
foreach {variable value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  set set_to [expr {[regexp -line "^export $variable = (\\S+)" $settings -> found] ? $found : "unset"}]
  judge [string tolower $variable] [expr {$set_to eq $value}] "$set_to in $config"
}
foreach net_name {VDD VSS} {
  set layers {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  judge [string tolower $net_name]_mesh [expr {[dict exists $layers M8] && [dict exists $layers M9]}] \
    "layers [lsort [dict keys $layers]]"
}

# SCAN CHAINS
# Each chain of SCAN_CHAINS is traced in the database from its scan_in port
# through buffers, inverters and SI pins to a scan_out port, and held to the
# chain file of the stage (TOP_CHAIN_FILE).
set scan_chains {}
set max_length 0
regexp -line {^export SCAN_CHAINS = (.*\S)} $settings -> scan_chains
regexp -line {^export SCAN_MAX_LENGTH = ([0-9]+)} $settings -> max_length
judge chain_settings [expr {[llength $scan_chains] > 0 && [llength $scan_chains] % 3 == 0 && $max_length > 0}] \
  "SCAN_CHAINS '$scan_chains', SCAN_MAX_LENGTH $max_length in $config"

# chain file
set chain_file [expr {[info exists ::env(TOP_CHAIN_FILE)] ? $::env(TOP_CHAIN_FILE) : ""}]
set listed {}
set unparsed {}
if {$chain_file ne "" && [file readable $chain_file]} {
  set file [open $chain_file]
  set header [gets $file]
  set number 1
  while {[gets $file line] >= 0} {
    incr number
    set fields [split $line "\t"]
    lassign $fields bit scan_in scan_out clock position instance inverted
    if {[llength $fields] != 7 || ![string is integer -strict $bit] \
      || ![string is integer -strict $position] || $inverted ni {0 1}} {
      lappend unparsed $number
      continue
    }
    dict lappend listed $bit [list $position $instance $inverted $scan_in $scan_out $clock]
  }
  close $file
  set expected {}
  foreach {clock count first} $scan_chains {
    for {set bit $first} {$bit < $first + $count} {incr bit} {
      lappend expected $bit
    }
  }
  set file_chains [lsort -integer [dict keys $listed]]
  judge chain_file [expr {[string match "chain\tscan_in\t*" $header] && ![llength $unparsed] \
    && $file_chains eq [lsort -integer $expected]}] \
    "$chain_file: chains $file_chains, [llength $unparsed] lines unparsed [lrange $unparsed 0 2]"
} else {
  judge chain_file 0 "chain file '$chain_file' not readable (TOP_CHAIN_FILE)"
}

# A hop may pass any number of buffers and inverters (hold repair has put
# seven on one), so the search only stops at 64 cells in series and fails
# there rather than cutting the chain short.
set hop_limit 64

proc scan_stages {net inversions cells} {
  global hop_limit
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions $cells]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend found [list flop $inst $inversions $cells]
    } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
      if {$cells >= $hop_limit} {
        lappend found [list deep $inst $inversions $cells]
        continue
      }
      lappend found {*}[scan_stages [[$inst findITerm Y] getNet] \
        [expr {$inversions + [string match INV* $master]}] [expr {$cells + 1}]]
    }
  }
  return $found
}

# The clock port behind a CLK pin, through tree buffers and clock gates. Any
# other driver is named instead of a port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName] ($master)"
    }
  }
  return "undriven"
}

# tracing
set chained {}
foreach {clock count first} $scan_chains {
  set lengths {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    set port [$block findBTerm "scan_in\[$bit\]"]
    set stages [expr {$port eq "NULL" ? {} : [scan_stages [$port getNet] 0 0]}]
    set names {}
    set polarity {}
    set sources {}
    set deepest 0
    set end ""
    set broken ""
    set inversions 0
    while 1 {
      if {[llength $stages] != 1} {
        set broken "forks or breaks after [llength $names] flops ([llength $stages] next stages)"
        break
      }
      lassign [lindex $stages 0] kind object inversions cells
      set deepest [expr {max($deepest, $cells)}]
      if {$kind eq "deep"} {
        set broken "passes over $hop_limit buffers or inverters after [llength $names] flops, at [$object getName]"
        break
      }
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[dict exists $chained $object]} {
        set broken "reaches [$object getName] again, already on chain [dict get $chained $object]"
        break
      }
      dict set chained $object $bit
      lappend names [$object getName]
      lappend polarity [expr {$inversions % 2}]
      dict incr sources [clock_source [$object findITerm CLK]]
      set stages [scan_stages [[$object findITerm QN] getNet] [expr {$inversions + 1}] 0]
    }
    set length [llength $names]
    lappend lengths $length
    judge chain_${bit}_trace [expr {$broken eq ""}] \
      [expr {$broken eq "" ? "$length flops, hop depth at most $deepest cells" : "scan_in\[$bit\] $broken"}]
    judge chain_${bit}_end [expr {$end eq "scan_out\[$bit\]"}] "ends on '$end'"
    judge chain_${bit}_polarity [expr {$end ne "" && $inversions % 2 == 0}] "$inversions inversions end to end"
    judge chain_${bit}_clock [expr {[dict keys $sources] eq [list $clock]}] "clock sources $sources, expected $clock"

    # order against the chain file
    set rows [expr {[dict exists $listed $bit] ? [lsort -integer -index 0 [dict get $listed $bit]] : {}}]
    set difference ""
    if {[llength $rows] != $length} {
      set difference "[llength $rows] rows listed"
    }
    set index 0
    foreach row $rows {
      lassign $row position instance inverted scan_in scan_out listed_clock
      if {$position != $index || $instance ne [lindex $names $index] || $inverted != [lindex $polarity $index] \
        || $scan_in ne "scan_in\[$bit\]" || $scan_out ne "scan_out\[$bit\]" || $listed_clock ne $clock} {
        set difference "position $index: [lindex $names $index] traced, row '[join $row]' listed"
        break
      }
      incr index
    }
    judge chain_${bit}_order [expr {$difference eq ""}] \
      [expr {$difference eq "" ? "$length flops as listed" : $difference}]
  }
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
  judge chain_${clock}_lengths [expr {$spread <= 1 && [tcl::mathfunc::max 0 {*}$lengths] <= $max_length}] \
    "lengths $lengths, at most $max_length"
}

# flops on no chain
set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained $inst]} {
      lappend unchained [$inst getName]
    }
  }
}
judge chain_coverage [expr {$scan_flops > 0 && ![llength $unchained]}] \
  "[dict size $chained] of $scan_flops scan flops on the chains, off: [lrange $unchained 0 2]"

if {$failures} {
  puts "TOP FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "TOP FLOORPLAN CHECK PASS"
exit 0
