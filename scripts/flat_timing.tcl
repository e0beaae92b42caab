# SETTINGS
# One mode at one corner. FLAT_MODE, FLAT_CORNER, FLAT_SDC, FLAT_LIBS,
# FLAT_TOP_NETLIST, FLAT_BANK_NETLIST, FLAT_TOP_SPEF, FLAT_BANK_SPEF,
# FLAT_BANK_SDC, FLAT_BUDGETS and FLAT_OUT come from make.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set started [clock milliseconds]
set failures {}
set lines {}

file mkdir $out
set paths_file [file join $out paths.rpt]
close [open $paths_file w]

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $::mode $::corner: $message"
}

proc line {text} {
  lappend ::lines $text
}

# Every line that a step prints must be one of these, or the run fails.
# The ASAP7 Liberty puts timing groups on some output pins, which the reader
# skips. Tap, filler and decap cells have no Liberty view and carry no signal.
# clk and pclk have no common period in func, and their crossings are bounded
# by set_max_delay alone.
set known_lines {
  {^Warning 1212: \S+ line [0-9]+, timing group from output port\.$}
  {^Warning 198: \S+ line [0-9]+, module (TAPCELL|FILLER|DECAP)\S* not found\. Creating black box for \S+\.$}
  {^Warning 1010: No common period was found between clocks clk and pclk\.$}
}

set known_count [dict create]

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
        regexp {^\S+ [0-9]+} $text_line warning
        dict incr ::known_count $warning
        set known 1
        break
      }
    }
    if {!$known} {
      lappend unknown $text_line
    }
  }
  foreach text_line [lrange $unknown 0 4] {
    fail "unparsed line from $step: $text_line"
  }
  if {[llength $unknown] > 5} {
    fail "[expr {[llength $unknown] - 5}] more unparsed lines from $step"
  }
  if {$code} {
    fail "$step stopped: $result"
    finish
  }
  return $result
}

proc ps {value} {
  format "%+.1f" $value
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc finish {} {
  global mode corner out lines failures started
  set minutes [expr {([clock milliseconds] - $started) / 60000.0}]
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  set file [open [file join $out section.rpt] w]
  puts $file "MODE $mode, CORNER $corner"
  puts $file ""
  foreach text $lines {
    puts $file $text
  }
  set known {}
  dict for {warning count} $::known_count {
    lappend known "$warning ($count)"
  }
  puts $file ""
  puts $file "Known tool warnings, each explained in the script: [join $known {, }]."
  if {[llength $failures]} {
    puts $file ""
    puts $file "Failures:"
    foreach message $failures {
      puts $file "  $message"
    }
  }
  puts $file ""
  puts $file [format "Run time %.1f min." $minutes]
  puts $file "VERDICT $mode $corner $verdict"
  close $file
  set figures ""
  if {[info exists ::worst_slack(hold)]} {
    set figures "setup WNS $::worst_slack(setup) ps, hold WNS $::worst_slack(hold) ps, "
  }
  puts [format "flat timing %s %s: %s (%s%d failures, %.1f min)" \
    $mode $corner $verdict $figures [llength $failures] $minutes]
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# INPUTS
set files [list $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST) \
  $::env(FLAT_TOP_SPEF) $::env(FLAT_BANK_SPEF) $::env(FLAT_BANK_SDC) $::env(FLAT_BUDGETS) {*}$::env(FLAT_LIBS)]
foreach name $files {
  if {![file readable $name]} {
    fail "missing input $name"
  }
}
if {[llength $failures]} {
  finish
}

# DESIGN
# Standard cells come first, so that their picosecond unit holds for the SDC.
foreach lib $::env(FLAT_LIBS) {
  quiet "read_liberty [file tail $lib]" {read_liberty $lib}
}
quiet "read_verilog top" {read_verilog $::env(FLAT_TOP_NETLIST)}
quiet "read_verilog bank" {read_verilog $::env(FLAT_BANK_NETLIST)}
quiet link_design {link_design sendai_mob}

# BANK INSTANCES
# Each bank must be linked to its netlist, never to a Liberty view.
set banks [lsort -dictionary [lmap bank [get_cells -quiet -filter "ref_name == mob_bank" *] {
  get_full_name $bank
}]]
set expected [lmap index {0 1 2 3 4 5 6 7} {string cat "g_bank\[" $index "\].u_bank"}]
if {$banks ne $expected} {
  fail "bank instances are {$banks}, not {$expected}"
  finish
}
foreach bank $banks {
  if {![get_property [get_cells [escaped $bank]] is_hierarchical]} {
    fail "$bank is a leaf cell, not the bank netlist"
  }
}
if {[llength $failures]} {
  finish
}

# PARASITICS
# The top goes first. A bank's nets at its pins join the top's networks, and
# a later top read would start those networks afresh.
quiet "read_spef top" {read_spef $::env(FLAT_TOP_SPEF)}
foreach bank $banks {
  quiet "read_spef $bank" {read_spef -path [escaped $bank] $::env(FLAT_BANK_SPEF)}
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]

# A driver without a load has no wire to annotate, such as an unused input
# bit or a dummy load of the clock tree. Every other unannotated or partly
# annotated driver fails.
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
      set net [get_nets -quiet [escaped $name]]
    }
    set others {}
    if {$net ni {"" NULL}} {
      set others [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
      set others [lsearch -all -inline -not -exact $others $driver]
    }
    if {$driver ne "" && ![llength $others]} {
      incr unloaded
    } else {
      lappend unannotated $name
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $text_line -> name]} {
    lappend partial $name
  } elseif {$section eq "partial" && [regexp {^  \S+$} $text_line]} {
    continue
  } elseif {[string trim $text_line] ne ""} {
    fail "unparsed line from report_parasitic_annotation: $text_line"
  }
}
if {![info exists unannotated_count] || ![info exists partial_count]} {
  fail "report_parasitic_annotation gave no counts"
}
line "Parasitics: top [file tail $::env(FLAT_TOP_SPEF)], every bank [file tail $::env(FLAT_BANK_SPEF)]."
line "Unannotated drivers: [llength $unannotated] with loads, $unloaded without a load,\
  partly annotated [llength $partial]."
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers with loads have no parasitics, first [lrange $unannotated 0 4]"
}
if {[llength $partial]} {
  fail "[llength $partial] drivers are partly annotated, first [lrange $partial 0 4]"
}

# CONSTRAINTS
# The top's SDC counts its port budgets from the register nearest the mean
# clock arrival (at_mean_arrival). In the top's sign-off the banks are macros,
# so that mean is the top's own registers', which face the ports, and the
# hand-off asks the chip to clock its registers at that mean
# (doc/integration.rst, Insertion delay). Here the banks' registers are cells
# too, and being clocked ahead and many they would move the mean about 60 ps
# earlier at the slow corner, which is not the contract. The SDC is read from a
# run-time copy in which at_mean_arrival is replaced by top_mean_arrival below,
# which takes the top's registers only, midway between early and late rising
# arrival as at_mean_arrival does. The bank budgets below count from each
# bank's own mean.
proc top_mean_arrival {clock_name} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set pins {}
  set middles {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match {g_bank\[*\].u_bank/*} $name]} {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$clocks ne [list $clock_name] || ![finite $late] || ![finite $early]} {
      continue
    }
    lappend pins $pin
    lappend middles [expr {($late + $early) / 2.0}]
  }
  if {![llength $pins]} {
    fail "top_mean_arrival: no top register on clock $clock_name"
    return [list -clock $clock_name]
  }
  set mean [expr {[tcl::mathop::+ {*}$middles] / double([llength $middles])}]
  set best 0
  foreach middle $middles index [lsearch -all $middles *] {
    if {abs($middle - $mean) < abs([lindex $middles $best] - $mean)} {
      set best $index
    }
  }
  set ::top_reference($clock_name) [list [get_full_name [lindex $pins $best]] $mean [llength $pins]]
  return [list -clock $clock_name -reference_pin [lindex $pins $best]]
}

set file [open $::env(FLAT_SDC)]
set sdc_text [read $file]
close $file
set replaced [regsub -all {\[at_mean_arrival } $sdc_text {[top_mean_arrival } sdc_text]
if {!$replaced} {
  fail "[file tail $::env(FLAT_SDC)] calls no at_mean_arrival"
}
set sdc_copy [file join $out [file tail $::env(FLAT_SDC)]]
set file [open $sdc_copy w]
puts -nonewline $file $sdc_text
close $file

# at_mean_arrival measures the built tree only where the session says so,
# and it must see the parasitics.
set ::clock_tree_built 1
quiet "read_sdc [file tail $::env(FLAT_SDC)]" {read_sdc $sdc_copy}
foreach clock_name [lsort [array names ::top_reference]] {
  lassign $::top_reference($clock_name) pin mean count
  line "Top port budgets on $clock_name count from $pin, nearest the mean of $count top registers\
    ([format %.1f $mean] ps); the SDC's at_mean_arrival was replaced by top_mean_arrival in the copy read."
}
if {[llength [array names ::top_reference]] != $replaced} {
  fail "$replaced at_mean_arrival calls in the SDC, [llength [array names ::top_reference]] references found"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}

# Bank ports that the SDC holds at a constant
set held_ports [dict create]
foreach bank $banks {
  foreach pin [get_pins [escaped $bank]/*] {
    set port [string range [get_full_name $pin] [string length $bank/] end]
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet [escaped $bank]/$port]] {
      set value [sta::pin_sim_logic_value $leaf]
      if {$value in {0 1}} {
        dict set held_ports $bank/$port $value
      }
    }
  }
}

# CLOCK ARRIVAL
# Latency at each register's clock pin, midway between early and late, kept
# by owner (the top or one bank) and clock. A clock pin that misses either
# edge leaves its register untimed, as behind a clock gate whose SE is held
# at 1, where OpenSTA passes a falling edge only.
set clock_pins [dict create]
set latency [dict create]
set spread [dict create]
set unclocked [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set owner top
  regexp {^(g_bank\[[0-7]\]\.u_bank)/} $name -> owner
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![llength $clocks] || ![finite $late] || ![finite $early]
      || ![finite [get_property $pin arrival_max_fall]]} {
    dict incr unclocked $owner
    continue
  }
  set middle [expr {($late + $early) / 2.0}]
  dict set clock_pins $name $middle
  dict lappend latency [list $owner [join $clocks +]] $middle
  dict lappend latency [list all [join $clocks +]] $middle
  dict lappend spread $owner [expr {($late - $early) / 2.0}]
}

# PATH SUMMARY
# The SRAM has a typical view only, so a slack on a path that touches it is
# an estimate.
set report_options {}
quiet "report format" {sta::parse_report_path_options flat_timing report_options full_clock_expanded 0}

proc on_sram {pin} {
  expr {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_32x46"}
}

proc summary {path_end} {
  set points [get_property $path_end points]
  set estimate 0
  set previous ""
  set delays {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port]} {
      if {[on_sram $pin]} {
        set estimate 1
      }
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        lappend delays [list [expr {$arrival - $previous}] \
          "[get_full_name $cell] ([get_property $cell ref_name])"]
      }
    }
    set previous $arrival
  }
  set dominant [lmap delay [lrange [lsort -real -decreasing -index 0 $delays] 0 2] {
    format "%s %.1f ps" [lindex $delay 1] [lindex $delay 0]
  }]
  if {![llength $dominant]} {
    set dominant [list "none, the data path is a wire"]
  }
  set start [get_property $path_end startpoint]
  set launch port
  if {![get_property $start is_port]} {
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
      if {[dict exists $::clock_pins [get_full_name $pin]]} {
        set launch [format "%.1f ps" [dict get $::clock_pins [get_full_name $pin]]]
      }
    }
  }
  set capture port
  if {![catch {get_full_name [get_property $path_end endpoint_clock_pin]} name]
      && [dict exists $::clock_pins $name]} {
    set capture [format "%.1f ps" [dict get $::clock_pins $name]]
  }
  dict create slack [get_property $path_end slack] estimate $estimate \
    start [get_full_name $start] end [get_full_name [get_property $path_end endpoint]] \
    dominant [join $dominant ", "] clocks "launch $launch, capture $capture"
}

# The worst path of one kind, with its full report in paths.rpt. A negative
# slack adds its path to the list below the table.
proc worst {title min_max args} {
  set ends [quiet "find_timing_paths $title" {
    find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack {*}$args
  }]
  if {![llength $ends]} {
    fail "$title: no path"
    return "no path"
  }
  set path_end [lindex $ends 0]
  set path [summary $path_end]
  sta::redirect_file_append_begin $::paths_file
  sta::report_line "$::mode $::corner, $title"
  sta::report_path_ends [list $path_end]
  sta::report_line ""
  sta::redirect_file_end
  set slack [dict get $path slack]
  set text [ps $slack]
  if {[dict get $path estimate]} {
    append text " est"
  }
  if {$slack < 0} {
    lappend ::negative "  $title: slack [ps $slack] ps from [dict get $path start] to [dict get $path end]"
    lappend ::negative "    cells: [dict get $path dominant]"
    lappend ::negative "    clock latency: [dict get $path clocks]"
    fail "$title: slack [ps $slack] ps"
  }
  return $text
}

proc negative_paths {} {
  if {[llength $::negative]} {
    line "  Negative slack:"
    foreach text $::negative {
      line $text
    }
  }
  set ::negative {}
}

# WHOLE DESIGN
set negative {}
line "Whole design (ps; est marks a path through the SRAM's typical-only model):"
line [format "  %-6s %14s %12s %11s" check WNS TNS violators]
foreach {check min_max} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
  set violators [sta::endpoint_violation_count $min_max]
  set mark [worst "whole design $check" $min_max]
  if {[string match "* est" $mark]} {
    set worst_slack($check) "[ps $wns] est"
  } else {
    set worst_slack($check) [ps $wns]
  }
  line [format "  %-6s %14s %12s %11d" $check $worst_slack($check) [ps $tns] $violators]
  if {$violators > 0} {
    fail "$check: $violators violating endpoints, TNS [ps $tns] ps"
  }
}
negative_paths

# BANK BOUNDARIES
# Paths into a bank pass one of its input pins, paths out of it one of its
# output pins. Paths inside start and end on the bank's own cells.
line ""
line "Worst slack by bank (ps):"
line [format "  %-17s %11s %11s %13s %11s %11s %13s" bank \
  "into setup" "out setup" "inside setup" "into hold" "out hold" "inside hold"]
foreach bank $banks {
  set name [escaped $bank]
  set inputs [get_pins -filter "direction == input" $name/*]
  set outputs [get_pins -filter "direction == output" $name/*]
  set cells [get_cells $name/*]
  set row {}
  foreach min_max {max min} {
    set check [expr {$min_max eq "max" ? "setup" : "hold"}]
    lappend row [worst "$bank into, $check" $min_max -through $inputs]
    lappend row [worst "$bank out, $check" $min_max -through $outputs]
    lappend row [worst "$bank inside, $check" $min_max -from $cells -to $cells]
  }
  line [format "  %-17s %11s %11s %13s %11s %11s %13s" $bank {*}$row]
}
negative_paths

# CLOCK LATENCY
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

line ""
line "Clock latency at the registers (ps, mean of early and late):"
line [format "  %-17s %-6s %9s %9s %9s %9s %10s" owner clock registers mean min max "to top"]
foreach key [lsort -dictionary [dict keys $latency]] {
  lassign $key owner clock
  if {$owner eq "top"} {
    set top_mean($clock) [mean [dict get $latency $key]]
  }
}
foreach owner [concat top $banks all] {
  set found 0
  dict for {key values} $latency {
    if {[lindex $key 0] ne $owner} {
      continue
    }
    set found 1
    set clock [lindex $key 1]
    set owner_mean [mean $values]
    set offset ""
    if {[info exists top_mean($clock)]} {
      set offset [ps [expr {$owner_mean - $top_mean($clock)}]]
    }
    line [format "  %-17s %-6s %9d %9.1f %9.1f %9.1f %10s" [expr {$owner eq "all" ? "all registers" : $owner}] \
      $clock [llength $values] $owner_mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $offset]
  }
  if {!$found} {
    fail "no clocked register in $owner"
  }
}
line "  The top SDC's port budgets count from the register nearest the mean of the top's registers of the clock."
dict for {owner count} $unclocked {
  line "  $owner: $count register clock pins miss a clock edge, so their registers are not timed."
  fail "$count register clock pins in $owner miss a clock edge"
}

# BANK PORT BUDGETS
# The top's side of every path across a bank port, against the table that
# the bank SDCs read. M is the bank's mean register clock arrival from above,
# S the group's setup share in this mode, H its hold figure, P the period and
# U the setup uncertainty of the bank SDC. Arrivals and required times are the
# session's own with its derates, late for setup and early for hold:
#   input setup    M + S - latest arrival
#   input hold     earliest arrival - (M + H)
#   output setup   earliest setup required time - (M + P - U - S)
#   output hold    M + H - latest hold required time
# An output is taken to change at M + P - U - S at the latest, where the
# bank's sign-off holds it, and at M + H at the earliest. U thus falls on the
# bank's side, and the hold uncertainty on the side that captures.
# The boundary net is charged whole to the top: an input is measured at its
# loads inside the bank, an output at its driver inside the bank.
# The bank SDC refers its delays to the register nearest its mean, at that
# register's late arrival for -max and early arrival for -min. The mean serves
# both here, as the budget defines it, and the spread is reported.
line ""
set budget_file $::env(FLAT_BUDGETS)
set reader [interp create]
if {[catch {$reader eval [list source $budget_file]; $reader eval {set bank_port_budgets}} bank_port_budgets]
    || ![string is list $bank_port_budgets] || ![llength $bank_port_budgets]} {
  fail "budget table [file tail $budget_file] gives no bank_port_budgets: $bank_port_budgets"
  set bank_port_budgets {}
}
interp delete $reader

set budget_groups [dict create]
set other_mode {}
foreach row $bank_port_budgets {
  if {![string is list $row] || [llength $row] != 7} {
    fail "budget row {$row} has no seven fields"
    continue
  }
  lassign $row group direction patterns setup_func setup_shift hold modes
  if {$direction ni {input output} || $modes ni {both func shift} || [dict exists $budget_groups $group]
      || ![string is list $patterns] || ![llength $patterns]
      || ![string is double -strict $setup_func] || ![string is double -strict $setup_shift]
      || ![string is double -strict $hold]} {
    fail "budget row {$row} is malformed"
    continue
  }
  if {$modes ni [list both $mode]} {
    lappend other_mode $group
  }
  dict set budget_groups $group [dict create direction $direction patterns $patterns \
    share [expr {$mode eq "func" ? $setup_func : $setup_shift}] hold $hold \
    timed [expr {$modes in [list both $mode]}]]
}

# Period and setup uncertainty of the bank
set file [open $::env(FLAT_BANK_SDC)]
set bank_sdc [read $file]
close $file
set periods [regexp -all -inline {(?n)^\s*create_clock\s.*-period\s+(\S+)} $bank_sdc]
set uncertainties [regexp -all -inline {(?n)^\s*set_clock_uncertainty\s+-setup\s+(\S+)} $bank_sdc]
set bank_period [lindex $periods 1]
set uncertainty [lindex $uncertainties 1]
if {[llength $periods] != 2 || [llength $uncertainties] != 2
    || ![string is double -strict $bank_period] || ![string is double -strict $uncertainty]} {
  fail "[file tail $::env(FLAT_BANK_SDC)] gives no single clock period and setup uncertainty"
  set budget_groups {}
}

set budget_rows {}
set unclocked_ports [dict create]
if {[dict size $budget_groups]} {
  quiet "required times" {sta::find_requireds}
  line "Bank port budgets, the top's side (ps from the bank's mean register clock arrival,\
    margin positive inside the budget):"
  line [format "  %-17s %-13s %-9s %-6s %6s %9s  %-22s %5s %5s" bank group direction check budget margin \
    "worst port" over ports]
}
foreach bank $banks {
  if {![dict size $budget_groups]} {
    break
  }
  set name [escaped $bank]
  set keys [lsearch -all -inline -index 0 -exact [dict keys $latency] $bank]
  if {[llength $keys] != 1} {
    fail "$bank: no single register clock to count its budgets from"
    continue
  }
  set clock [lindex $keys 0 1]
  set reference [mean [dict get $latency [lindex $keys 0]]]
  set period [get_property [get_clocks $clock] period]
  if {abs($period - $bank_period) > 0.01} {
    fail "$bank: clock $clock has a period of $period ps here and $bank_period ps in the bank SDC"
    continue
  }

  # Port groups
  set group_of [dict create]
  dict for {group budget} $budget_groups {
    foreach pattern [dict get $budget patterns] {
      set pins [get_pins -quiet $name/$pattern]
      if {![llength $pins]} {
        fail "$bank: no port matches $pattern of budget group $group"
      }
      foreach pin $pins {
        set port [string range [get_full_name $pin] [string length $bank/] end]
        if {[dict exists $group_of $port] && [dict get $group_of $port] ne $group} {
          fail "$bank: port $port is in budget groups [dict get $group_of $port] and $group"
        }
        dict set group_of $port $group
        if {[get_property $pin direction] ne [dict get $budget direction]} {
          fail "$bank: port $port of budget group $group is an [get_property $pin direction]"
        }
      }
    }
  }

  # Every port outside the table must be a clock port.
  foreach pin [get_pins $name/*] {
    set port [string range [get_full_name $pin] [string length $bank/] end]
    if {[dict exists $group_of $port]} {
      continue
    }
    set leaves [get_pins -quiet -of_objects [get_nets -quiet $name/$port]]
    if {![llength $leaves] || 0 in [lmap leaf $leaves {sta::is_clock $leaf}]} {
      fail "$bank: port $port is in no budget group"
    }
  }

  # Worst port of each group
  dict for {group budget} $budget_groups {
    if {![dict get $budget timed]} {
      continue
    }
    set direction [dict get $budget direction]
    set share [dict get $budget share]
    set hold [dict get $budget hold]
    set worst [dict create]
    set over [dict create setup 0 hold 0]
    set timed 0
    set constant {}
    foreach port [lsort -dictionary [dict keys [dict filter $group_of value $group]]] {
      set leaves [get_pins -quiet -filter "direction == $direction" -of_objects [get_nets -quiet $name/$port]]
      if {![llength $leaves]} {
        fail "$bank: port $port has no [expr {$direction eq "input" ? "load" : "driver"}] inside the bank"
        continue
      }
      # A port that the SDC holds has no path to judge.
      if {[dict exists $held_ports $bank/$port]} {
        lappend constant [dict get $held_ports $bank/$port]
        continue
      }
      set late {}
      set early {}
      foreach leaf $leaves {
        set vertex [lindex [$leaf vertices] 0]
        foreach transition {rise fall} {
          foreach min_max {max min} {
            set iterator [$vertex path_iterator $transition $min_max]
            while {[$iterator has_next]} {
              set path [$iterator next]
              set tag [$path tag]

              # An arrival from an unclocked start has no clock edge to count
              # from. It is listed only.
              if {[regexp {^\S+ \S+ [v^](?:max|min) unclocked } $tag]} {
                dict set unclocked_ports $port $bank 1
                continue
              }
              if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) [v^] } $tag -> launch] || [string match "* Filter *" $tag]} {
                fail "$bank: port $port has a path that the check cannot read: $tag"
                continue
              }
              if {$launch ne $clock} {
                fail "$bank: port $port has a path of clock $launch, which its budget does not cover"
                continue
              }
              set time [sta::time_sta_ui [expr {$direction eq "input" ? [$path arrival] : [$path required]}]]
              if {[finite $time]} {
                lappend [expr {$min_max eq "max" ? "late" : "early"}] $time
              }
            }
            $iterator finish
          }
        }
      }

      if {![llength $late] || ![llength $early]} {
        fail "$bank: port $port is not timed for both setup and hold"
        continue
      }
      incr timed
      if {$direction eq "input"} {
        set margins [list setup [expr {$reference + $share - [tcl::mathfunc::max {*}$late]}] \
          hold [expr {[tcl::mathfunc::min {*}$early] - $reference - $hold}]]
      } else {
        set margins [list setup [expr {[tcl::mathfunc::min {*}$late] - ($reference + $period - $uncertainty - $share)}] \
          hold [expr {$reference + $hold - [tcl::mathfunc::max {*}$early]}]]
      }
      foreach {check margin} $margins {
        if {$margin < 0} {
          dict incr over $check
        }
        if {![dict exists $worst $check] || $margin < [lindex [dict get $worst $check] 0]} {
          dict set worst $check [list $margin $port]
        }
      }
    }

    if {!$timed && ![llength $constant]} {
      fail "$bank: budget group $group has no port to judge"
    }
    foreach check {setup hold} {
      set figure [format %.0f [expr {$check eq "setup" ? $share : $hold}]]
      set count [dict get $over $check]
      if {$timed} {
        lassign [dict get $worst $check] margin port
        set text [ps $margin]
        set value [format %.1f $margin]
        set label $port
        if {[llength $constant]} {
          append label ", [llength $constant] held"
        }
      } elseif {[llength $constant]} {
        set label "held at [join [lsort -unique $constant] ,]"
        set text held
        set value held
      } else {
        set label "no port judged"
        set text none
        set value none
      }
      line [format "  %-17s %-13s %-9s %-6s %6s %9s  %-22s %5d %5d" $bank $group $direction $check \
        $figure $text $label $count $timed]
      lappend budget_rows [join [list $mode $corner $bank $group $direction $check $figure $value $label \
        $count $timed] "\t"]
      if {$count} {
        fail "$bank: $group, $direction $check over budget at $count ports, worst $port by [format %.1f [expr {-$margin}]] ps"
      }
    }
  }
}

if {[llength $budget_rows]} {
  line "  Period [format %.0f $bank_period] ps and setup uncertainty [format %.0f $uncertainty] ps from\
    [file tail $::env(FLAT_BANK_SDC)], budgets from [file tail $budget_file]."
  set halves [lmap bank $banks {
    if {![dict exists $spread $bank]} continue
    mean [dict get $spread $bank]
  }]
  line [format "  Half the early-late spread of the bank register clock arrivals is %.1f to %.1f ps. The bank\
    SDC's reference register is that much later for -max and earlier for -min." \
    [tcl::mathfunc::min {*}$halves] [tcl::mathfunc::max {*}$halves]]
  if {[llength $other_mode]} {
    line "  Timed in the other mode only: [join $other_mode {, }]."
  }
  if {[dict size $unclocked_ports]} {
    set ports [lmap {port found} $unclocked_ports {format "%s (%d banks)" $port [dict size $found]}]
    line "  Unclocked arrivals, which no budget can judge, also reach [join $ports {, }]."
  }
}
set file [open [file join $out budgets.tsv] w]
foreach row $budget_rows {
  puts $file $row
}
close $file

finish
