set ::clock_tree_built 1
source $::env(TIMING_SDC)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# BANK CLOCK TRUNK
# The eight bank clock pins face the spine in four columns, south and north.
# A buffer at the clock port drives the root buffer in the middle channel,
# which drives one buffer in the channel between each pair of columns. Each
# of those drives a buffer straight below it in the spine, which drives one
# buffer per column, and that one the column's two pins. One buffer driving
# four pins gave them 125 to 140 ps of slew. With the drop to the spine and
# both columns on one buffer, the west columns' buffers saw 85 to 95 ps of
# slew and the east ones 63 ps.
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [[$inst findITerm clk] getBBox]
    lappend bank_pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] [$inst findITerm clk]]
  }
}
set columns [lsort -real -unique [lmap pin $bank_pins {lindex $pin 0}]]
set rows [lsort -real -unique [lmap pin $bank_pins {lindex $pin 1}]]
set ::trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]

# COLUMN LINE
# The column buffers stand on one horizontal line in the spine that clears
# every placement blockage across the columns by TOP_TRUNK_CLEARANCE, as near
# the spine's centre as the blockages allow, so that the column whose pins
# face the keep-out has its buffer where the others have theirs.
set clearance $::env(TOP_TRUNK_CLEARANCE)
set west_end [expr {[lindex $columns 0] - $clearance}]
set east_end [expr {[lindex $columns end] + $clearance}]
set spine_low [expr {[lindex $rows 0] + $clearance}]
set spine_high [expr {[lindex $rows end] - $clearance}]
set spans {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] / double($units) > $west_end && [$box xMin] / double($units) < $east_end} {
    lappend spans [list [expr {[$box yMin] / double($units) - $clearance}] \
      [expr {[$box yMax] / double($units) + $clearance}]]
  }
}
set centre [expr {([lindex $rows 0] + [lindex $rows end]) / 2.0}]
set candidates [list [list 0.0 $centre]]
foreach span $spans {
  foreach y $span {
    lappend candidates [list [expr {abs($y - $centre)}] $y]
  }
}
set column_y ""
foreach candidate [lsort -real -index 0 $candidates] {
  set y [lindex $candidate 1]
  if {$y < $spine_low || $y > $spine_high} {
    continue
  }
  set clear 1
  foreach span $spans {
    if {$y > [lindex $span 0] + 1e-6 && $y < [lindex $span 1] - 1e-6} {
      set clear 0
    }
  }
  if {$clear} {
    set column_y $y
    break
  }
}
if {$column_y eq ""} {
  utl::error FLW 969 "No line between the bank rows clears the placement blockages for the column buffers."
}

proc trunk_buffer {name x y input output} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# The nets take other names than their buffers: a SPEF node of a net named
# like an instance reads as a pin of that instance, and the net stays
# unannotated.
proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set clock_port [$block findBTerm clk]
set box [$clock_port getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
set root_net [trunk_net clknet_trunk_root]
trunk_buffer clk_trunk_port $port_x $port_y [$clock_port getNet] $root_net

# ARMS OVER THE BANKS
# The root and arm buffers stand in the channels between banks, halfway up
# the bank row nearest the clock port, so that both arms between them cross a
# bank on M6, the only layer left to them there. In the spine the west arm
# crossed the keep-out on M6 and the east arm stayed on M4, and the west pins
# came out 18 to 27 ps late on the extracted wires. With the buffers just
# inside the row, the router still took both arms back into the spine.
set near_row [lindex $rows 0]
foreach row $rows {
  if {abs($row - $port_y) < abs($near_row - $port_y)} {
    set near_row $row
  }
}
set macros {}
foreach pin $bank_pins {
  set box [[[lindex $pin 2] getInst] getBBox]
  lappend macros $box
  if {[lindex $pin 1] == $near_row} {
    set arm_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  }
}
proc check_channel {x y macros} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach box $macros {
    if {$x * $units > [$box xMin] && $x * $units < [$box xMax] && $y * $units > [$box yMin] && $y * $units < [$box yMax]} {
      utl::error FLW 971 [format "Trunk buffer at (%.2f, %.2f) um falls on a bank, not in a channel." $x $y]
    }
  }
}

utl::info FLW 970 [format "Column buffers on y = %.2f um at x = %s um, root and arm buffers on y = %.2f um." \
  $column_y [join [lmap column $columns {format %.2f $column}] ", "] $arm_y]

set root_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2.0}]
check_channel $root_x $arm_y $macros
set spine_net [trunk_net clknet_trunk_spine]
trunk_buffer clk_trunk_root $root_x $arm_y $root_net $spine_net

set half [expr {[llength $columns] / 2}]
foreach side {west east} group [list [lrange $columns 0 $half-1] [lrange $columns $half end]] {
  set side_x [expr {([lindex $group 0] + [lindex $group end]) / 2.0}]
  check_channel $side_x $arm_y $macros
  set drop_net [trunk_net clknet_trunk_${side}_drop]
  trunk_buffer clk_trunk_${side}_arm $side_x $arm_y $spine_net $drop_net
  set side_net [trunk_net clknet_trunk_$side]
  trunk_buffer clk_trunk_$side $side_x $column_y $drop_net $side_net
  foreach column $group {
    set index [lsearch -exact $columns $column]
    set column_net [trunk_net clknet_trunk_column_$index]
    trunk_buffer clk_trunk_column_$index $column $column_y $side_net $column_net
    foreach pin $bank_pins {
      if {[lindex $pin 0] == $column} {
        [lindex $pin 2] connect $column_net
      }
    }
  }
}

estimate_parasitics -placement

# BANK OFFSET
# The banks' registers are clocked TOP_BANK_OFFSET ps before the top's mean at
# the fast corner, where the spine's hold into the banks is decided (doc/
# budgets.rst). The trunk is mostly wire and scales less than the trees from
# the fast corner to the slow one, so the offset is larger at the slow corner
# and is reported. The bank's mean insertion delay is taken from its Liberty
# view as the mean of the shortest and longest clock tree path, rise and fall.
# Delay goes in at the root of whichever side is early.
proc bank_insertion {file} {
  set text [read [set channel [open $file]]]
  close $channel
  set values [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
  if {[llength $values] != 6} {
    utl::error FLW 966 "No clock tree path in $file."
  }
  return [expr {([lindex $values 1] + [lindex $values 2] + [lindex $values 4] + [lindex $values 5]) / 4.0}]
}
set insertion [dict create slow [bank_insertion $::env(TOP_BANK_SLOW_LIB)] fast [bank_insertion $::env(TOP_BANK_FAST_LIB)]]

proc bank_offset {insertion corner} {
  set top_mean [mean_clock_arrival clk $corner]
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
      lappend arrivals [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
    }
  }
  set bank_mean [expr {[sta::time_sta_ui [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    + [dict get $insertion $corner]}]
  return [expr {$top_mean - $bank_mean}]
}

# A buffer moves the offset by its own delay, about 23 ps at the fast corner,
# so the loop stops once the gap is within half of the step that the first
# buffer made. A fixed 3 ps stop let a build of 6cbd8df add buffers to each
# side in turn, 40 in all, and put about 600 ps of latency on both trees.
set step 0.0
set gap [expr {$::env(TOP_BANK_OFFSET) - [bank_offset $insertion fast]}]
set first_gap $gap
for {set count 0} {$count < 40} {incr count} {
  if {abs($gap) < 3 || ($step > 0 && abs($gap) <= $step / 2.0)} {
    break
  }
  if {$gap > 0} {
    set late [lindex [lmap iterm [[$clock_port getNet] getITerms] {
      expr {[[$iterm getInst] getName] eq "clk_trunk_port" ? [continue] : [[$iterm getInst] getName]}
    }] 0]
  } else {
    set late clk_trunk_root
  }
  lassign [[$block findInst $late] getLocation] x y
  insert_buffer -load_pins [get_pins $late/A] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name clk_balance_$count -net_name clk_balance_net_$count \
    -location [list [expr {$x / $units}] [expr {$y / $units}]]
  estimate_parasitics -placement
  set next [expr {$::env(TOP_BANK_OFFSET) - [bank_offset $insertion fast]}]
  if {$step == 0} {
    set step [expr {abs($next - $gap)}]
  }
  set gap $next
}
if {abs($gap) > 15} {
  utl::error FLW 968 [format "The banks stand %.1f ps from the offset of %s ps at the fast corner after %d buffers." \
    $gap $::env(TOP_BANK_OFFSET) $count]
}
utl::info FLW 967 [format "%d buffers put the banks %.1f ps (fast) and %.1f ps (slow) before the top's mean, from %.1f ps (fast)." \
  $count [bank_offset $insertion fast] [bank_offset $insertion slow] [expr {$::env(TOP_BANK_OFFSET) - $first_gap}]]

# CLOCK BALANCE BETWEEN DOMAINS
# In shift both clock ports carry the scan clock, and the paths between the
# clk and pclk registers are timed as synchronous. The small pclk tree reaches
# its registers well before the clk tree, and those paths would then miss
# hold by the difference. Buffers at the pclk port delay its tree to the mean
# arrival of clk, taken as the average of both corners.
lassign $::env(CTS_BALANCE) late reference
set port [$block findBTerm $late]
set box [$port getBBox]
set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
  [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
for {set count 0} {$count < 40} {incr count} {
  set gap [expr {([mean_clock_arrival $reference slow] - [mean_clock_arrival $late slow]
    + [mean_clock_arrival $reference fast] - [mean_clock_arrival $late fast]) / 2}]
  if {$gap < 10} {
    break
  }
  insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name clock_balance_$count -net_name clock_balance_net_$count -location $location
  estimate_parasitics -placement
}
utl::info FLW 962 [format "%d buffers delay %s to %s, %.1f ps apart." $count $late $reference $gap]
detailed_placement

# SINKS ON BRANCH NETS
# The tree left one register of the first routed top on a branch net that
# runs 100 um between clock buffers, and its clock slew was 101 ps against the
# 60 ps limit. Such a register is moved to the nearest leaf net of the same
# tree, which the tree builder names after the tree's root net.
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} {
    set output [$inst findITerm Y]
    dict lappend leaves $tree [list {*}[$inst getLocation] [$output getNet]]
  }
}
set moved 0
foreach net [$block getNets] {
  set branches 0
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkbuf_* [$inst getName]]} {
      incr branches
    } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  if {$branches == 0 || ![regexp {^clknet_(?:[0-9]+_)+(.+)$} [$net getName] -> tree]
      || ![dict exists $leaves $tree]} {
    continue
  }
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    set best ""
    set distance inf
    foreach leaf [dict get $leaves $tree] {
      lassign $leaf leaf_x leaf_y leaf_net
      set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $leaf_net
      }
    }
    $sink disconnect
    $sink connect $best
    incr moved
    utl::info FLW 963 "[[$sink getInst] getName] moved from [$net getName] to [$best getName]."
  }
}
utl::info FLW 964 "$moved registers moved from branch nets to leaf nets."

# CHAIN ORDER
source $::env(SHARED_FLOW)/scan_order.tcl

# HOLD DELAY CELLS
# The platform bars every fractional-drive cell, the delay cells among them.
# Hold repair may use HB1xp67 and HB2xp67, since one of them replaces two or
# three buffers on a port path, and the tree is built by then, so none lands
# on a clock net. HB3xp67 and HB4xp67 took 200 ps at the slow corner on a
# port path with 610 ps of input delay.
unset_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]

# TIMING AFTER THE TREE
source $::env(SHARED_FLOW)/cts_post.tcl
