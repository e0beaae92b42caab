# CLOCK PLAN AND HOLD CLASSES
# Run through the flow's `run` target (make top-clock-report): REPORT_ODB and
# REPORT_SDC name a stage's database and SDC in the results folder. The flow
# SDC is read again with the tree built, as the tree stage's repair reads it,
# and wires are estimated from placement, as there.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)

# The tree stage sizes clock wires on M5 (cts_pre.tcl) and has estimated
# every wire when its hook reads the SDC, whose reference pins depend on it.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set margin [expr {[info exists ::env(REPORT_HOLD_MARGIN)] ? $::env(REPORT_HOLD_MARGIN) : 25}]
set block [ord::get_db_block]

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return nan
  }
  return [lindex $sorted [expr {$count / 2}]]
}

# REGISTER ARRIVALS
# Latency of each register's active edge, midway between early and late.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock [dict keys $latencies] {
  foreach corner {slow fast} {
    set values {}
    dict for {pin corners} [dict get $latencies $clock] {
      if {[dict exists $corners $corner]} {
        lappend values [expr {[dict get $corners $corner] * 1e12}]
      }
    }
    if {![llength $values]} {
      error "no register latency for $clock at $corner"
    }
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $values]}]
    dict set ::mean_arrival $clock $corner $mean
    puts [format "ARRIVAL %-5s %-4s registers %5d  min %7.1f  mean %7.1f  max %7.1f ps" $clock $corner \
      [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    set bins {}
    foreach value $values {
      dict incr bins [expr {int(floor(($value - $mean) / 20.0)) * 20}]
    }
    set text {}
    foreach bin [lsort -integer [dict keys $bins]] {
      lappend text "${bin}:[dict get $bins $bin]"
    }
    puts "ARRIVAL $clock $corner spread from mean in 20 ps bins: $text"
  }
}

# BANK CLOCK PINS
# The banks' registers sit a further insertion delay (from the bank's Liberty
# view) behind these pins.
foreach corner {slow fast} {
  set values {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mob_bank"} {
      continue
    }
    set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
    lappend values [format %.1f [expr {$arrival * 1e12}]]
  }
  puts "ARRIVAL bank clk pins $corner: $values"
}

# TREE SHAPE
# Clock buffers by depth from the port, and the single-fanout chains among them.
foreach clock {clk pclk} {
  set net [[$block findBTerm $clock] getNet]
  set frontier [list $net]
  set depth 0
  while {[llength $frontier] && $depth < 40} {
    set next {}
    set buffers 0
    set single 0
    set sinks 0
    set banks 0
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          incr banks
        } elseif {[$master isSequential]} {
          incr sinks
        } elseif {[$inst findITerm Y] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} {
          set output [$inst findITerm Y]
          if {$output eq "NULL"} {
            set output [$inst findITerm GCLK]
          }
          set out_net [$output getNet]
          if {$out_net ne "NULL"} {
            incr buffers
            if {[llength [$out_net getITerms]] == 2} {
              incr single
            }
            lappend next $out_net
          }
        }
      }
    }
    puts "TREE $clock depth $depth: $buffers buffers or gates ($single with one load), $sinks registers, $banks bank pins"
    set frontier $next
    incr depth
  }
}

# HOLD ENDPOINTS BY CLASS
proc path_class {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set start_clock [get_name [get_property $path_end startpoint_clock]]
  set end_clock [get_name [get_property $path_end endpoint_clock]]
  set start_is_port [expr {[llength [get_ports -quiet $start]] > 0}]
  set start_inst [expr {$start_is_port ? "" : [file dirname $start]}]
  set end_inst [file dirname $end]
  set start_bank [expr {!$start_is_port && [string match g_bank* $start_inst]}]
  set end_bank [expr {[llength [get_ports -quiet $end]] == 0 && [string match g_bank* $end_inst]}]
  if {$start_is_port} {
    return [expr {[string match scan_in* $start] ? "scan input port" : "input port"}]
  }
  if {$start_clock ne $end_clock} {
    return "$start_clock to $end_clock"
  }
  if {$start_bank} {
    return "bank output to top"
  }
  if {$end_bank} {
    return "top to bank input"
  }
  if {[string match */SI $end]} {
    return "scan path in top"
  }
  return "top register to top"
}

foreach corner {slow fast} {
  set classes {}
  set offsets {}
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set class [path_class $path_end]
    dict lappend classes $class [get_property $path_end slack]
    set end_pin [get_property $path_end endpoint]
    set clock_pin [get_pins -quiet [file dirname [get_full_name $end_pin]]/CLK]
    if {[llength $clock_pin] == 1} {
      set vertex [lindex [[sta::find_pin [get_full_name $clock_pin]] vertices] 0]
      set arrivals [::clock_arrival::at_vertex $vertex rise]
      set end_clock [get_name [get_property $path_end endpoint_clock]]
      if {[dict exists $arrivals $end_clock $corner]} {
        dict lappend offsets $class [expr {[dict get $arrivals $end_clock $corner] * 1e12
          - [dict get $::mean_arrival $end_clock $corner]}]
      }
    }
  }
  dict for {class slacks} $classes {
    set offset "at a bank pin"
    if {[dict exists $offsets $class]} {
      set offset [format "%+.1f ps from the mean" [median [dict get $offsets $class]]]
    }
    puts [format "HOLD %-4s %-22s endpoints %5d  worst %7.1f  median %7.1f ps, capture clock %s" \
      $corner $class [llength $slacks] [tcl::mathfunc::min {*}$slacks] [median $slacks] $offset]
  }
}

# HOLD BUFFERS BY CLASS
set hold_classes {}
set count 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr count
  set paths [find_timing_paths -path_delay min -through [get_pins [$inst getName]/Y]]
  if {![llength $paths]} {
    dict incr hold_classes "no path"
    continue
  }
  dict incr hold_classes [path_class [lindex $paths 0]]
}
puts "HOLD BUFFERS $count"
dict for {class number} $hold_classes {
  puts [format "HOLD BUFFERS %-22s %5d" $class $number]
}
