set corner $::env(SPREAD_CORNER)
set limit $::env(SPREAD_LIMIT)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $::corner: $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "BANK CLOCK SPREAD $::corner FAIL ([llength $::failures] failures)"
    exit 1
  }
  puts "BANK CLOCK SPREAD $::corner PASS"
  exit 0
}

# Every line that a step prints must match one of these, or the run fails.
# The ASAP7 Liberty puts timing groups on some output pins, which the reader
# skips, tap, filler and decap cells have no Liberty view, and clk and pclk
# have no common period.
set known_lines {
  {^Warning 1212: \S+ line [0-9]+, timing group from output port\.$}
  {^Warning 198: \S+ line [0-9]+, module (TAPCELL|FILLER|DECAP)\S* not found\. Creating black box for \S+\.$}
  {^Warning 1010: No common period was found between clocks clk and pclk\.$}
}

proc quiet {step script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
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
      fail "unparsed line from $step: $text_line"
    }
  }
  if {$code} {
    fail "$step stopped: $result"
    finish
  }
  return $result
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# INPUTS
set files [list $::env(SPREAD_NETLIST) $::env(SPREAD_SPEF) $::env(SPREAD_BANK_LIB) {*}$::env(SPREAD_LIBS)]
foreach name $files {
  if {![file readable $name] || [file size $name] == 0} {
    fail "missing or empty input $name"
  }
}
if {[llength $::env(SPREAD_LIBS)] != 15} {
  fail "[llength $::env(SPREAD_LIBS)] standard-cell libraries, not 15"
}
if {[llength $failures]} {
  finish
}

# DESIGN
# Standard cells come first, so that their picosecond unit holds.
foreach lib $::env(SPREAD_LIBS) {
  quiet "read_liberty [file tail $lib]" {read_liberty $lib}
}
quiet "read_liberty [file tail $::env(SPREAD_BANK_LIB)]" {read_liberty $::env(SPREAD_BANK_LIB)}
quiet "read_verilog" {read_verilog $::env(SPREAD_NETLIST)}
quiet "link_design" {link_design sendai_mob}

set banks [lsort -dictionary [lmap bank [get_cells -quiet -filter "ref_name == mob_bank" *] {
  get_full_name $bank
}]]
if {[llength $banks] != 8} {
  fail "[llength $banks] mob_bank instances, not 8"
}
foreach bank $banks {
  if {[get_lib_cells -quiet -of_objects [get_cells $bank]] eq ""} {
    fail "$bank has no Liberty cell"
  }
}
if {[llength $failures]} {
  finish
}

# BANK INSERTION DELAY
# The bank's registers sit behind its clock pin by the mean of the shortest
# and longest clock tree path of its view, rise and fall.
set text [read [set channel [open $::env(SPREAD_BANK_LIB)]]]
close $channel
set values [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
if {[llength $values] != 6} {
  fail "no clock tree path in [file tail $::env(SPREAD_BANK_LIB)]"
  finish
}
set insertion [expr {([lindex $values 1] + [lindex $values 2] + [lindex $values 4] + [lindex $values 5]) / 4.0}]

# PARASITICS
quiet "read_spef" {read_spef $::env(SPREAD_SPEF)}

# CLOCKS
# Nominal arrivals without derates, which equal the midpoint of early and
# late that the flat timing and the insertion-delay table use. The ports are
# driven as in the functional SDC.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_propagated_clock [all_clocks]
quiet "timing update" {sta::find_timing}

# CLOCK PATHS TO THE BANKS
# Each bank pin is traced back to the clk port through single-input cells,
# and every driver on the way must be fully annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set unannotated {}
set counts 0
foreach text_line $annotation {
  if {[regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $text_line]} {
    incr counts
  } elseif {[regexp {^ (\S+)$} $text_line -> name]} {
    lappend unannotated $name
  }
}
if {$counts != 2} {
  fail "report_parasitic_annotation gave $counts counts, not 2"
}

set stages {}
foreach bank $banks {
  set pin [get_pins $bank/clk]
  set path {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      fail "[get_full_name $pin] on the clock path of $bank has no net"
      break
    }
    if {[llength [get_ports -quiet -of_objects $net]]} {
      set driver [get_full_name [get_ports -of_objects $net]]
    } else {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1} {
        fail "net [get_full_name $net] on the clock path of $bank has [llength $drivers] drivers"
        break
      }
      set driver [get_full_name $drivers]
    }
    if {$driver in $unannotated} {
      fail "$driver on the clock path of $bank is not fully annotated"
    }
    lappend path $driver
    if {[llength [get_ports -quiet $driver]]} {
      break
    }
    set inputs [get_pins -of_objects [get_cells -of_objects [get_pins $driver]] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      fail "$driver on the clock path of $bank is not a single-input cell"
      break
    }
    set pin $inputs
  }
  if {[lindex $path end] ne "clk"} {
    fail "the clock path of $bank does not reach the clk port: [lreverse $path]"
  }
  dict set stages $bank [llength $path]
}

# BANK CLOCK PINS
set arrivals {}
foreach bank $banks {
  set pin [get_pins $bank/clk]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} {
    fail "$bank/clk has no clock arrival"
    continue
  }
  set arrival [expr {($early + $late) / 2.0}]
  dict set arrivals $bank $arrival
  puts [format "%s %-18s clk pin %7.1f ps, registers %7.1f ps, %d drivers from the port" \
    $corner $bank $arrival [expr {$arrival + $insertion}] [dict get $stages $bank]]
}
if {[dict size $arrivals] != 8} {
  finish
}

# TOP REGISTERS
# Mean arrival at the top's own registers, the banks left out.
foreach clock {clk pclk} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "mob_bank"} {
      continue
    }
    if {[lmap each [get_property $pin clocks] {get_name $each}] ne [list $clock]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[finite $early] && [finite $late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    fail "no top register on $clock"
    continue
  }
  set top_mean($clock) [expr {$sum / $count}]
  puts [format "%s top registers on %-4s mean %7.1f ps over %d registers" $corner $clock $top_mean($clock) $count]
}

# SPREAD
set values [dict values $arrivals]
set low [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]
set spread [expr {$high - $low}]
set mean [expr {[tcl::mathop::+ {*}$values] / 8.0}]
puts [format "%s bank clock pins %.1f to %.1f ps, spread %.1f ps (limit %s ps)" $corner $low $high $spread $limit]
puts [format "%s bank registers %.1f to %.1f ps (view insertion %.1f ps), mean %.1f ps" \
  $corner [expr {$low + $insertion}] [expr {$high + $insertion}] $insertion [expr {$mean + $insertion}]]
if {[info exists top_mean(clk)]} {
  puts [format "%s banks' mean register arrival %.1f ps before the top's" $corner [expr {$top_mean(clk) - $mean - $insertion}]]
}
if {$spread > $limit} {
  fail [format "bank clock pins spread %.1f ps, over the limit of %s ps" $spread $limit]
}
finish
