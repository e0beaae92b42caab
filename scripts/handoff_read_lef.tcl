set design $::env(READ_DESIGN)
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
  puts "HANDOFF LEF READ $::design $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach name [list $::env(READ_TECH_LEF) $::env(READ_LEF) $::env(READ_ODB)] {
  if {![file readable $name] || [file size $name] == 0} {
    judge input 0 "missing or empty $name"
    finish
  }
}

# ABSTRACT
# Only INFO lines may come from the reader. A warning means that a pin, a
# layer or a statement was dropped.
utl::redirectStringBegin
set code [catch {
  read_lef $::env(READ_TECH_LEF)
  read_lef $::env(READ_LEF)
} result]
set text [utl::redirectStringEnd]
set remarks [lsearch -all -inline -not -regexp [split [string trim $text] "\n"] {^(\[INFO |$)}]
judge read_lef [expr {!$code && ![llength $remarks]}] \
  [expr {$code ? $result : "[llength $remarks] warnings [lrange $remarks 0 2]"}]
if {$code} {
  finish
}

set abstract_lib [lindex [[ord::get_db] getLibs] end]
set masters [$abstract_lib getMasters]
judge macros [expr {[llength $masters] == 1 && [[lindex $masters 0] getName] eq $design}] \
  "[llength $masters] in [file tail $::env(READ_LEF)]: [lmap master $masters {$master getName}]"
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  finish
}
judge class [$master isBlock] [$master getType]

# ROUTED DATABASE
# The figures to meet come from the routed bank, in a database of its own.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(READ_ODB)
set block [[$routed getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set lef_units [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc um {value units} {
  format %.3f [expr {$value / double($units)}]
}

# SIZE
set die [$block getDieArea]
set size "[um [$master getWidth] $lef_units] x [um [$master getHeight] $lef_units] um"
judge size [expr {$size eq "[um [$die dx] $units] x [um [$die dy] $units] um"}] \
  "$size, routed die [um [$die dx] $units] x [um [$die dy] $units] um"

# PINS
# Every port of the routed bank must be a pin of the abstract. A signal
# pin must keep its layer and its shape exactly.
set expected [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin] $units] [um [$box yMin] $units] \
        [um [$box xMax] $units] [um [$box yMax] $units]]
    }
  }
  dict set expected [$bterm getName] [list [$bterm getSigType] [lsort $shapes]]
}

set found [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin] $lef_units] \
        [um [$box yMin] $lef_units] [um [$box xMax] $lef_units] [um [$box yMax] $lef_units]]
    }
  }
  dict set found [$mterm getName] [list [$mterm getSigType] [lsort $shapes]]
}

set signal_count 0
dict for {name pin} $found {
  if {[lindex $pin 0] ni {POWER GROUND}} {
    incr signal_count
  }
}
judge pin_count [expr {[dict size $found] == [dict size $expected]}] \
  "[dict size $found] pins ($signal_count signal), routed bank [dict size $expected] ports"

set missing {}
set moved {}
dict for {name pin} $expected {
  if {![dict exists $found $name]} {
    lappend missing $name
  } elseif {[lindex $pin 0] ni {POWER GROUND} && [dict get $found $name] ne $pin} {
    lappend moved $name
  }
}
judge pin_names [expr {![llength $missing]}] "[llength $missing] ports without a pin [lrange $missing 0 4]"
judge pin_shapes [expr {![llength $moved]}] "[llength $moved] signal pins with another layer or shape [lrange $moved 0 4]"

set obstruction_layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
judge obstructions [expr {[llength $obstruction_layers] > 0}] "on $obstruction_layers"

finish
