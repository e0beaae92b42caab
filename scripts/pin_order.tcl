set failures 0

proc judge {name ok detail} {
  if {$ok} {
    puts "PASS  $name  $detail"
  } else {
    puts "FAIL  $name  $detail"
    incr ::failures
  }
}

proc finish {} {
  set verdict [expr {$::failures ? "FAIL" : "PASS"}]
  puts "PIN ORDER $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# The build folder may be a link, so paths are not normalized.
proc project_path {path} {
  set root "[pwd]/"
  if {[string first $root $path] == 0} {
    return [string range $path [string length $root] end]
  }
  return $path
}

set rtl_file rtl/sendai_mob.sv
foreach name [list $::env(PIN_BANK_ODB) $::env(PIN_TOP_ODB) $rtl_file] {
  if {![file readable $name] || [file size $name] == 0} {
    judge input 0 "missing or empty $name"
    finish
  }
}

# DATABASES
# Each level is read into a database of its own.
proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set bank_block [open_block $::env(PIN_BANK_ODB)]
set top_block [open_block $::env(PIN_TOP_ODB)]

proc um {value block} {
  expr {$value / double([$block getDbUnitsPerMicron])}
}

# One row a port: name, direction, edge, layers, and centre x and y in um.
# A supply port has many shapes over the core and gets the edge
# "grid" without a position.
proc port_rows {block} {
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    set direction [dict get {INPUT in OUTPUT out INOUT inout FEEDTHRU feedthrough} [$bterm getIoType]]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend rows [list [$bterm getName] $direction grid $layers "" ""]
      continue
    }
    if {[llength $boxes] != 1} {
      lappend rows [list [$bterm getName] $direction "[llength $boxes] shapes" $layers "" ""]
      continue
    }
    set box [lindex $boxes 0]
    set edges {}
    if {[$box xMin] <= [$die xMin]} { lappend edges W }
    if {[$box xMax] >= [$die xMax]} { lappend edges E }
    if {[$box yMin] <= [$die yMin]} { lappend edges S }
    if {[$box yMax] >= [$die yMax]} { lappend edges N }
    set edge [expr {[llength $edges] ? [join $edges ""] : "none"}]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}] $block]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}] $block]
    lappend rows [list [$bterm getName] $direction $edge $layers $x $y]
  }
  return [lsort -command pin_order $rows]
}

# Edge by edge, west, north, east and south, each along its own axis, and
# the supply ports last.
proc pin_order {first second} {
  set ranks {W 0 N 1 E 2 S 3}
  foreach row [list $first $second] name {rank_a rank_b} {
    lassign $row - - edge - x y
    set $name [list [expr {[dict exists $ranks $edge] ? [dict get $ranks $edge] : 4}] \
      [expr {$edge in {W E} ? $y : ($x eq "" ? 0 : $x)}] [lindex $row 0]]
  }
  foreach a $rank_a b $rank_b {
    if {$a eq $b} {
      continue
    }
    if {[string is double -strict $a] && [string is double -strict $b]} {
      return [expr {$a < $b ? -1 : 1}]
    }
    return [string compare $a $b]
  }
  return 0
}

proc coordinate {value} {
  if {$value eq ""} {
    return ""
  }
  format %.3f $value
}

# ORIENTATIONS
# A point of the bank (x, y) and an edge normal, as seen in the placed
# instance. The point is then shifted by the placed corner nearest the origin.
set orient_maps {
  R0    {1 0 0 1}
  R90   {0 -1 1 0}
  R180  {-1 0 0 -1}
  R270  {0 1 -1 0}
  MY    {-1 0 0 1}
  MX    {1 0 0 -1}
  MXR90 {0 1 1 0}
  MYR90 {0 -1 -1 0}
}
set normals {N {0 1} S {0 -1} E {1 0} W {-1 0}}

proc apply_orient {orient x y} {
  lassign [dict get $::orient_maps $orient] a b c d
  list [expr {$a * $x + $b * $y}] [expr {$c * $x + $d * $y}]
}

proc placed_point {orient x y width height} {
  set corners [list [apply_orient $orient 0 0] [apply_orient $orient $width $height]]
  set left [tcl::mathfunc::min [lindex $corners 0 0] [lindex $corners 1 0]]
  set bottom [tcl::mathfunc::min [lindex $corners 0 1] [lindex $corners 1 1]]
  lassign [apply_orient $orient $x $y] px py
  list [expr {$px - $left}] [expr {$py - $bottom}]
}

proc placed_edge {orient edge} {
  if {![dict exists $::normals $edge]} {
    return $edge
  }
  set normal [apply_orient $orient {*}[dict get $::normals $edge]]
  dict for {name vector} $::normals {
    if {abs([lindex $vector 0] - [lindex $normal 0]) < 0.5 && abs([lindex $vector 1] - [lindex $normal 1]) < 0.5} {
      return $name
    }
  }
  return none
}

# TOP RULES
# Interfaces by port prefix, each with its stated edge.
set top_rules {
  ld_*        {records and replies}   W
  l1d_*       {L1D replay read}       W
  ret_*       {retirement and squash} S
  flush_*     {flush}                 S
  clk         {core clock}            S
  rst_n       {core reset}            S
  l2_*        {L2 agent}              E
  apb_*       {APB}                   N
  pclk        {APB clock}             N
  presetn     {APB reset}             N
  test_mode   {test}                  N
  scan_*      {scan}                  N
}

proc top_rule {name} {
  foreach {pattern interface edge} $::top_rules {
    if {[string match $pattern $name]} {
      return [list $interface $edge]
    }
  }
  return {}
}

# Every port of the RTL must fall under one rule.
set rtl [open $rtl_file]
set rtl_text [read $rtl]
close $rtl
regexp {module sendai_mob\s.*?\(\s*(.*?)\n\);} $rtl_text -> port_list
set rtl_ports [regexp -all -inline -line {^\s*(?:input|output)\s+logic\s+(?:\[[^\]]*\]\s+)?(\w+),?\s*$} $port_list]
set rtl_ports [lmap {line name} $rtl_ports {set name}]
set unruled [lmap name $rtl_ports {expr {[llength [top_rule $name]] ? [continue] : $name}}]
judge rtl_ports [expr {[llength $rtl_ports] > 0 && ![llength $unruled]}] \
  "[llength $rtl_ports] ports in $rtl_file, [llength $unruled] without an interface [lrange $unruled 0 4]"

# TOP TABLE
set top_rows [port_rows $top_block]
set table [open $::env(PIN_TOP_TABLE) w]
puts $table "# generated by scripts/pin_order.tcl from [project_path $::env(PIN_TOP_ODB)]"
puts $table "port,direction,interface,edge,stated_edge,layer,x_um,y_um"
set signal_count 0
set misplaced {}
set edge_count [dict create]
foreach row $top_rows {
  lassign $row name direction edge layers x y
  regexp {^[^\[]+} $name base
  set rule [top_rule $base]
  lassign [expr {[llength $rule] ? $rule : {{} {}}}] interface stated
  if {$edge ne "grid"} {
    incr signal_count
    dict incr edge_count $edge
    if {$base ni $rtl_ports} {
      lappend misplaced "$name (not an RTL port)"
    } elseif {$stated eq ""} {
      lappend misplaced "$name (no interface)"
    } elseif {$edge ne $stated} {
      lappend misplaced "$name ($interface) on $edge, stated $stated"
    }
  } else {
    set interface supply
  }
  puts $table [join [list $name $direction $interface $edge $stated [join $layers " "] \
    [coordinate $x] [coordinate $y]] ,]
}
close $table
judge top_edges [expr {$signal_count > 0 && ![llength $misplaced]}] \
  "$signal_count signal ports ([join [lmap {edge count} $edge_count {string cat $edge " " $count}] {, }]),\
  [llength $misplaced] off their stated edge [lrange $misplaced 0 4]"
puts "wrote [project_path $::env(PIN_TOP_TABLE)], [llength $top_rows] ports"

# BANK ORIENTATIONS
# Every placement of the bank in the top, by orientation. The edge that
# faces the spine is the one toward the die's horizontal centre line.
set top_die [$top_block getDieArea]
set centre_y [expr {([$top_die yMin] + [$top_die yMax]) / 2.0}]
set bank_name [$bank_block getName]
set placements {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_name} {
    set box [$inst getBBox]
    set facing [expr {([$box yMin] + [$box yMax]) / 2.0 < $centre_y ? "N" : "S"}]
    dict lappend placements [$inst getOrient] [list $inst $facing]
  }
}
# The south row comes first.
set orients [lsort -real -index 1 [lmap orient [dict keys $placements] {
  list $orient [tcl::mathfunc::min {*}[lmap placement [dict get $placements $orient] {
    [[lindex $placement 0] getBBox] yMin
  }]]
}]]
set orients [lmap orient $orients {lindex $orient 0}]
judge bank_placements [expr {[llength $orients] > 0}] \
  [join [lmap orient $orients {string cat $orient " " [llength [dict get $placements $orient]]}] ", "]

# BANK TABLE
set bank_die [$bank_block getDieArea]
set width [um [$bank_die dx] $bank_block]
set height [um [$bank_die dy] $bank_block]
set bank_rows [port_rows $bank_block]

set table [open $::env(PIN_BANK_TABLE) w]
puts $table "# generated by scripts/pin_order.tcl from [project_path $::env(PIN_BANK_ODB)],\
  orientations from [project_path $::env(PIN_TOP_ODB)]"
foreach orient $orients {
  set names [lsort -dictionary [lmap placement [dict get $placements $orient] {
    string map {\\ ""} [[lindex $placement 0] getName]
  }]]
  puts $table "# $orient: [join $names { }], spine to the [dict get {N north S south} [lindex [dict get $placements $orient] 0 1]]"
}
set header {port direction edge layer x_um y_um}
foreach orient $orients {
  lappend header edge_$orient x_${orient}_um y_${orient}_um
}
puts $table [join $header ,]

set off_edge {}
set not_facing {}
foreach row $bank_rows {
  lassign $row name direction edge layers x y
  set fields [list $name $direction $edge [join $layers " "] [coordinate $x] [coordinate $y]]
  if {$edge ne "grid" && $edge ne "N"} {
    lappend off_edge "$name on $edge"
  }
  foreach orient $orients {
    if {$x eq ""} {
      lappend fields $edge "" ""
      continue
    }
    set turned [placed_edge $orient $edge]
    lassign [placed_point $orient $x $y $width $height] px py
    lappend fields $turned [coordinate $px] [coordinate $py]
    foreach placement [dict get $placements $orient] {
      lassign $placement inst facing
      if {$turned ne $facing} {
        lappend not_facing "$name in [string map {\\ ""} [$inst getName]] ($orient) on $turned, spine $facing"
      }
    }
  }
  puts $table [join $fields ,]
}
close $table
judge bank_edge [expr {![llength $off_edge]}] \
  "every bank signal port on the north edge, [llength $off_edge] elsewhere [lrange $off_edge 0 4]"
judge bank_facing [expr {![llength $not_facing]}] \
  "[llength $not_facing] placed pins not facing the spine [lrange $not_facing 0 2]"

# PLACED PINS
# The derived position of every pin must be where the top's abstract puts it
# in each placed bank, to the database unit, which also shows that the top
# was built on this bank's pins.
set positions [dict create]
foreach row $bank_rows {
  lassign $row name direction edge layers x y
  if {$x ne ""} {
    dict set positions $name [list $x $y]
  }
}
set mismatched {}
set compared 0
foreach orient $orients {
  foreach placement [dict get $placements $orient] {
    set inst [lindex $placement 0]
    set origin [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![dict exists $positions $name]} {
        continue
      }
      set box [$iterm getBBox]
      set got_x [um [expr {([$box xMin] + [$box xMax]) / 2.0 - [$origin xMin]}] $top_block]
      set got_y [um [expr {([$box yMin] + [$box yMax]) / 2.0 - [$origin yMin]}] $top_block]
      lassign [placed_point $orient {*}[dict get $positions $name] $width $height] want_x want_y
      incr compared
      if {abs($got_x - $want_x) > 0.001 || abs($got_y - $want_y) > 0.001} {
        lappend mismatched [format "%s in %s at (%.3f, %.3f), derived (%.3f, %.3f)" \
          $name [string map {\\ ""} [$inst getName]] $got_x $got_y $want_x $want_y]
      }
    }
  }
}
judge placed_pins [expr {$compared > 0 && ![llength $mismatched]}] \
  "$compared placed pins compared, [llength $mismatched] off [lrange $mismatched 0 2]"
puts "wrote [project_path $::env(PIN_BANK_TABLE)], [llength $bank_rows] ports"

finish
