set design $::env(READ_DESIGN)
set label "$design $::env(READ_MODE) $::env(READ_CORNER)"
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $::label: $message"
}

proc finish {} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  puts "HANDOFF TIMING READ $::label $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Every line that a read prints must match one of these, or the view fails.
# The ASAP7 Liberty puts timing groups on some output pins, which the reader
# skips. clk and pclk share no period in func, where their crossings are
# bounded by set_max_delay alone.
set known_lines {
  {^Warning 1212: \S+ line [0-9]+, timing group from output port\.$}
  {^Warning 1010: No common period was found between clocks clk and pclk\.$}
}

proc quiet {step script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  set unknown {}
  foreach text_line [split $text "\n"] {
    if {[string trim $text_line] eq ""} {
      continue
    }
    set known 0
    foreach pattern $::known_lines {
      if {[regexp $pattern $text_line]} {
        set known 1
        break
      }
    }
    if {!$known} {
      lappend unknown $text_line
    }
  }
  foreach text_line [lrange $unknown 0 4] {
    fail "$step printed: $text_line"
  }
  if {[llength $unknown] > 5} {
    fail "$step printed [expr {[llength $unknown] - 5}] more lines"
  }
  if {$code} {
    fail "$step stopped: $result"
    finish
  }
  return $result
}

# INPUTS
set files [list $::env(READ_NETLIST) $::env(READ_SPEF) $::env(READ_SDC) {*}$::env(READ_LIBS)]
foreach name $files {
  if {![file readable $name] || [file size $name] == 0} {
    fail "missing or empty input $name"
  }
}
if {[llength $failures]} {
  finish
}

# LIBRARIES AND NETLIST
# Standard cells come first, so that their picosecond unit holds for the SDC.
foreach lib $::env(READ_LIBS) {
  quiet "read_liberty [file tail $lib]" {read_liberty $lib}
}
quiet "read_verilog" {read_verilog $::env(READ_NETLIST)}
quiet "link_design" {link_design -no_black_boxes $design}
if {[llength $failures]} {
  finish
}

set unlinked {}
set leaves 0
foreach cell [get_cells *] {
  incr leaves
  if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
puts "$label: $leaves instances, [llength $unlinked] without a Liberty cell"
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell, first [lrange $unlinked 0 4]"
}
if {$design eq "sendai_mob"} {
  set banks [get_cells -quiet -filter "ref_name == mob_bank" *]
  if {[llength $banks] != 8} {
    fail "[llength $banks] mob_bank instances, not 8"
  }
}

# PARASITICS
quiet "read_spef" {read_spef $::env(READ_SPEF)}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]

# A driver without a load has no wire to annotate (an unused output bit, a
# tie cell left open), so it is counted apart. Every other unannotated or
# partly annotated driver fails.
set section ""
set unloaded 0
set unannotated {}
set partial {}
foreach text_line $annotation {
  if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $text_line -> count]} {
    set section unannotated
    set unannotated_count $count
  } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $text_line -> count]} {
    set section partial
    set partial_count $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $text_line -> name]} {
    # A port's net carries the port's name.
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set driver [get_ports -quiet $name]
      set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    }
    set loads {}
    if {$net ni {"" NULL}} {
      set loads [lsearch -all -inline -not -exact \
        [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] $driver]
    }
    if {$driver ne "" && ![llength $loads]} {
      incr unloaded
    } else {
      lappend unannotated $name
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $text_line -> name]} {
    lappend partial $name
  } elseif {$section eq "partial" && [regexp {^  \S+$} $text_line]} {
    continue
  } elseif {[string trim $text_line] ne ""} {
    fail "report_parasitic_annotation printed: $text_line"
  }
}
if {![info exists unannotated_count] || ![info exists partial_count]} {
  fail "report_parasitic_annotation gave no counts"
}
puts "$label: unannotated drivers [llength $unannotated] with loads, $unloaded without a load,\
  partly annotated [llength $partial]"
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers with loads have no parasitics, first [lrange $unannotated 0 4]"
}
if {[llength $partial]} {
  fail "[llength $partial] drivers are partly annotated, first [lrange $partial 0 4]"
}

# CONSTRAINTS
# The port budgets are measured from the built clock tree.
set ::clock_tree_built 1
quiet "read_sdc" {read_sdc $::env(READ_SDC)}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "$label: clocks $clocks"
if {![llength $clocks]} {
  fail "the SDC defines no clock"
}

# ONE TIMING REPORT
report_checks -path_delay min_max > $::env(READ_REPORT)
set report [open $::env(READ_REPORT)]
set paths [regexp -all -line {^\s+\S+\s+slack \((MET|VIOLATED)\)$} [read $report]]
close $report
if {$paths == 0} {
  fail "report_checks gave no path"
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {![string is double -strict $setup] || ![string is double -strict $hold] \
    || abs($setup) > 1e20 || abs($hold) > 1e20} {
  fail "no constrained path (setup $setup, hold $hold)"
}
puts [format "%s: worst setup %.1f ps, worst hold %.1f ps (read check only, sign-off judges timing)" \
  $label $setup $hold]

finish
