# SETTINGS
# TRACE_ODB, TRACE_PARASITICS (placement, or one SPEF file for both
# corners), TRACE_BANK_SLOW_LIB, TRACE_BANK_FAST_LIB, TRACE_LAYER_RC and
# TRACE_REGISTERS come from the environment, and TRACE_REFERENCE may.
set corners {slow fast}
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# LIBRARIES
# In the FF set the SIMPLE RVT file is present under a second date as a link
# to the same library, so it is read once.
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
define_corners {*}$corners
foreach corner $corners tag {SS FF} {
  set files {}
  foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_${tag}_nldm_2*]] {
    if {![string match *_250407.lib.gz $lib]} {
      lappend files $lib
    }
  }
  if {[llength $files] != 15} {
    fail "[llength $files] standard-cell libraries at $corner, not 15"
  }
  foreach lib $files {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(TRACE_BANK_[string toupper $corner]_LIB)
}
read_db $::env(TRACE_ODB)
set block [ord::get_db_block]

# CLOCKS
# Defined and driven as in the functional SDC. Derates are left out, since
# the midpoint of early and late arrival that the flow uses is the nominal
# arrival.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_propagated_clock [all_clocks]

# PARASITICS
# The tree stage estimates every clock wire on M5 (flow/scripts/cts_pre.tcl).
# A driver left without parasitics fails unless its net has no load.
set parasitics $::env(TRACE_PARASITICS)
if {$parasitics eq "placement"} {
  source $::env(TRACE_LAYER_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  foreach corner $corners {
    read_spef -corner $corner $parasitics
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set loaded {}
  foreach text_line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $text_line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      set others -1
    } else {
      set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
      set others 0
    }
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]] + $others}]
    if {$loads > 0} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    fail "[llength $loaded] drivers with loads have no parasitics, first [lrange $loaded 0 4]"
  }
}

# Arrival of clk at a pin in ps, midway between early and late, as the tree
# stage's offset loop and the port budgets take it.
source /opt/signoff/sdc.tcl
proc arrival {name corner} {
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} {
    fail "no pin $name"
    return nan
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk $corner]} {
    fail "no clk arrival at $name"
    return nan
  }
  return [expr {[dict get $found clk $corner] * 1e12}]
}

# BANK INSERTION DELAY
# Mean of the shortest and longest clock tree path of the view, rise and
# fall, as cts_post.tcl and the spread check take it.
proc insertion {file} {
  set text [read [set channel [open $file]]]
  close $channel
  set values [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
  if {[llength $values] != 6} {
    fail "no clock tree path in $file"
    return nan
  }
  expr {([lindex $values 1] + [lindex $values 2] + [lindex $values 4] + [lindex $values 5]) / 4.0}
}

sta::worst_slack_cmd max

# BANK TRUNK
# Each buffer in path order from the port, then each bank pin.
set trunk_order {clk_trunk_port clk_trunk_root clk_trunk_west_arm clk_trunk_east_arm clk_trunk_west clk_trunk_east
  clk_trunk_column_0 clk_trunk_column_1 clk_trunk_column_2 clk_trunk_column_3}
foreach name $trunk_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no trunk buffer $name"
    continue
  }
  set line [format "TRUNK %-20s %-20s" $name [[$inst getMaster] getName]]
  foreach corner $corners {
    append line [format "  %s A %6.1f Y %6.1f" $corner [arrival $name/A $corner] [arrival $name/Y $corner]]
  }
  puts $line
}
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
if {[llength $banks] != 8} {
  fail "[llength $banks] banks, not 8"
}
foreach bank $banks {
  set line [format "BANK %-18s" $bank]
  foreach corner $corners {
    set value [arrival $bank/clk $corner]
    dict lappend bank_pins $corner $value
    append line [format "  %s %6.1f" $corner $value]
  }
  puts $line
}

# AHEAD OF THE TOP'S TREE
# From the clk port through single-load cells to the first net that branches,
# which the tree builder drives.
set net [[$block findBTerm clk] getNet]
set chain {}
for {set depth 0} {$depth < 20} {incr depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match clk_trunk_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getInst] eq "NULL"} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    break
  }
  lappend chain [$inst getName]
  set net [$output getNet]
}
if {![llength $chain]} {
  fail "no cell between the clk port and the top's tree"
}
foreach name $chain {
  set line [format "TOP CHAIN %-20s %-20s" $name [[[$block findInst $name] getMaster] getName]]
  foreach corner $corners {
    append line [format "  %s A %6.1f Y %6.1f" $corner [arrival $name/A $corner] [arrival $name/Y $corner]]
  }
  puts $line
}
set root [lindex $chain end]

# TOP REGISTERS
# Active-edge latency of every register, banks left out, as the tree stage's
# mean takes it, by module and written to TRACE_REGISTERS.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set out [open $::env(TRACE_REGISTERS) w]
foreach clock {clk pclk} {
  if {![dict exists $latencies $clock]} {
    fail "no register on $clock"
    continue
  }
  dict for {pin times} [dict get $latencies $clock] {
    set name [sta::get_full_name $pin]
    set owner [expr {[regexp {^(u_[^.]+)\.} $name -> module] ? $module : "top"}]
    set slow [expr {[dict get $times slow] * 1e12}]
    set fast [expr {[dict get $times fast] * 1e12}]
    puts $out [format "%s\t%s\t%.2f\t%.2f" $clock $name $slow $fast]
    dict set register $clock $name [list $slow $fast]
    if {$clock eq "clk"} {
      dict lappend modules $owner $name
    }
  }
}
close $out
foreach clock {clk pclk} {
  foreach corner $corners index {0 1} {
    set values [lmap {name times} [dict get $register $clock] {lindex $times $index}]
    dict set top_mean $clock $corner [mean $values]
    puts [format "TOP %-4s %-4s registers %5d  min %6.1f  mean %6.1f  max %6.1f ps" $clock $corner \
      [llength $values] [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  }
}

# MODULES AGAINST AN EARLIER STAGE
# With TRACE_REFERENCE (the register file of an earlier run) each module's
# mean change and its share of the change of the mean over all clk registers.
if {[info exists ::env(TRACE_REFERENCE)] && $::env(TRACE_REFERENCE) ne ""} {
  set channel [open $::env(TRACE_REFERENCE)]
  while {[gets $channel text_line] >= 0} {
    lassign [split $text_line "\t"] clock name slow fast
    dict set reference $clock $name [list $slow $fast]
  }
  close $channel
  set count [dict size [dict get $register clk]]
  set missing 0
  dict for {owner names} $modules {
    set line [format "MODULE %-18s %5d" $owner [llength $names]]
    foreach corner $corners index {0 1} {
      set before {}
      set after {}
      foreach name $names {
        if {![dict exists $reference clk $name]} {
          incr missing
          continue
        }
        lappend before [lindex [dict get $reference clk $name] $index]
        lappend after [lindex [dict get $register clk $name] $index]
      }
      set change [expr {[mean $after] - [mean $before]}]
      append line [format "  %s %6.1f to %6.1f (%+5.1f, share %+5.1f)" $corner [mean $before] [mean $after] \
        $change [expr {$change * [llength $after] / $count}]]
    }
    puts $line
  }
  if {$missing || [dict size [dict get $reference clk]] != $count} {
    fail "the reference has [dict size [dict get $reference clk]] clk registers, this run $count, $missing not matched"
  }
}

# OFFSET
# The top's mean parts: its shared port net, the cells ahead of its tree and
# the tree; the banks' mean register arrival is the pins' mean plus the view's
# insertion delay.
set views [dict create slow [insertion $::env(TRACE_BANK_SLOW_LIB)] fast [insertion $::env(TRACE_BANK_FAST_LIB)]]
foreach corner $corners {
  set port_top [arrival [lindex $chain 0]/A $corner]
  set port_trunk [arrival clk_trunk_port/A $corner]
  set tree_root [arrival $root/Y $corner]
  set top [dict get $top_mean clk $corner]
  set pins [mean [dict get $bank_pins $corner]]
  set spread [expr {[tcl::mathfunc::max {*}[dict get $bank_pins $corner]] - [tcl::mathfunc::min {*}[dict get $bank_pins $corner]]}]
  set view [dict get $views $corner]
  puts [format "PARTS %s top: port net %5.1f, ahead of the tree %5.1f, tree %5.1f; banks: port net %5.1f, trunk %5.1f, insertion %5.1f ps" \
    $corner $port_top [expr {$tree_root - $port_top}] [expr {$top - $tree_root}] $port_trunk [expr {$pins - $port_trunk}] $view]
  puts [format "OFFSET %s top mean %6.1f, bank pins %6.1f (spread %.1f), insertion %6.1f, banks %6.1f ps before the top" \
    $corner $top $pins $spread $view [expr {$top - $pins - $view}]]
}

if {$failures} {
  puts "BANK OFFSET TRACE FAIL ($failures failures)"
  exit 1
}
puts "BANK OFFSET TRACE DONE"
