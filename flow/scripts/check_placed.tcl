# SETTINGS
# CHECK_ODB, CHECK_LIBS and CHECK_MODES (pairs of mode and SDC) come from make.
# Modes are read in the order given, so func comes first.
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# DESIGN
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Every pattern of an SDC query must find something. The queries are wrapped
# for the check, so that one pattern that matches nothing among others that
# match is counted, not just warned about.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    if {"-quiet" in $args} {
      return $found
    }
    set options [lrange $args 0 end-1]
    if {[llength $args] == 0 || [lindex $options end] eq "-of_objects"} {
      if {$found eq ""} {
        lappend ::unmatched "COMMAND $args"
      }
      return $found
    }
    foreach pattern [lindex $args end] {
      if {[::unchecked_COMMAND {*}$options -quiet [list $pattern]] eq ""} {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    return $found
  }]
}

foreach {mode sdc} $::env(CHECK_MODES) {
  set ::unmatched {}
  if {[catch {read_sdc $sdc} message]} {
    fail "$mode: $sdc does not read: $message"
  }
  foreach query $::unmatched {
    fail "$mode: $query matches nothing"
  }

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -multiple_clock -loops -generated_clocks
  set report [string trim [sta::redirect_string_end]]
  if {$report ne ""} {
    fail "$mode: check_setup is not clean:\n$report"
  }

  # Register and SRAM clock pins need a rising edge in every mode. Behind a
  # clock gate whose SE or ENA is held at 1, OpenSTA passes a falling edge only.
  set edgeless {}
  set clock_pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend clock_pins {*}[::unchecked_get_pins -of_objects [sta::find_instance [$inst getName]] -filter "is_clock==1"]
    }
  }
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![llength [get_property $pin clocks]]
        || ![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend edgeless [get_full_name $pin]
    }
  }
  if {[llength $edgeless]} {
    fail "$mode: [llength $edgeless] register clock pins have no rising clock edge, such as [lindex $edgeless 0]"
  }
}

# MACROS
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
    && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name is not inside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
foreach row [$block getRows] {
  foreach inst $macros {
    if {[overlap [$row getBBox] [$inst getBBox]]} {
      fail "row [$row getName] runs under macro [$inst getName]"
    }
  }
}

# SUPPLY
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    fail "supply net [$net getName] has no block pin"
  }
  if {[catch {check_power_grid -net [$net getName]} message] || !$message} {
    fail "supply net [$net getName] fails check_power_grid"
  }
}

# RESULT
if {[llength $failures] > 0} {
  puts "check_placed: [llength $failures] failures in $::env(CHECK_ODB)"
  exit 1
}
puts "check_placed: clean, [llength $macros] macros, modes [dict keys $::env(CHECK_MODES)]"
