source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

# CELLS
# load_design leaves every cell free. The flow's own list is set again:
# without it the ECO of 6a3674a put 482 HB4xp67 of up to 234 ps on hold
# paths, and sign-off then found setup -37.8 ps on scan_in[8] into bank 1 and
# 329 ps of slew. The two delay cells that hold repair may use after the tree
# are freed only for hold repair (section *Hold*): free during the slew
# repair, they served it as buffers, and on the four-way top of e14893d an
# HB1xp67 that it put halfway along a 316 um scan net drove 170 um to
# u_inv_steer.line_q[18]_reg/SI at 336.3 ps of slew against 320 ps.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# FREEZE
# Fillers come out so that new cells can be legalized, and every other cell is
# locked, so that only the cells that this script adds or moves change place.
remove_fillers
set frozen {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen $inst
  }
}
global_route -start_incremental
set touched {}

# PORT BUFFERS
# The scan stitcher wires each chain's scan_in port to the chain's first flop
# after the flow has buffered the ports, so a chain that starts beside its
# port gets none. Such a port gets a buffer at the port and a second one at
# the flop, which also gives hold repair the delay it lacked (scan_in[49],
# -29.9 ps at the slow corner).
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set bare {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend bare $iterm
    }
  }
  if {![llength $bare]} {
    continue
  }
  set name [$bterm getName]
  set tag [string map {[ _ ] {}} $name]
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  lassign [[[lindex $bare 0] getInst] getLocation] load_x load_y
  # insert_buffer may append a number to the names that it is given, so the
  # new cells and nets are found from the port's net.
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name eco_port_$tag -net_name eco_port_net_$tag -location [list $port_x $port_y]
  set port_buffer [[lindex [$net getITerms] 0] getInst]
  set port_net [[$port_buffer findITerm Y] getNet]
  insert_buffer -net [get_nets [$port_net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name eco_hold_$tag -net_name eco_hold_net_$tag \
    -location [list [expr {$load_x / $units}] [expr {$load_y / $units}]]
  set hold_buffer [[lindex [$port_net getITerms] 0] getInst]
  if {[$hold_buffer getName] eq [$port_buffer getName]} {
    set hold_buffer [[lindex [$port_net getITerms] 1] getInst]
  }
  set hold_net [[$hold_buffer findITerm Y] getNet]
  lappend touched $net $port_net $hold_net
  utl::info FLW 971 "$name buffered at the port and at its first flop."
}

# PARASITICS
# The routed wires, extracted beforehand (eco_extract.tcl), are read at each
# corner, since a SPEF read once leaves the fast corner's hold a few ps off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks (at_mean_arrival). The flow's written SDC keeps the one
# picked at the tree stage on estimated wires, and sign-off picks it again on
# the extracted wires: up to 7.7 ps later at the slow corner (run record
# *Hold margin between the flow and sign-off*), so that the 9014cbd top left
# the ECO with every hold slack above 10 ps and sign-off found +1.5 ps on
# ret_data[15]. The ECO therefore starts from an SDC without constraints and
# reads the flow's SDC here, on the extracted wires, as sign-off does.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# BANK CLOCK BALANCE
# The trunk is placed on estimated wires, which cannot see its legs' layer
# mix. On the extracted wires the column whose pins face the keep-out came
# out 7 to 15 ps after the others. Each round tries every size on every
# column buffer and keeps the one change that brings the bank clock pins
# nearest the latest one, by the sum of squares over both corners, until no
# change gains 1 ps². The spread alone would stall where two columns are
# equally early, since delaying either one leaves the other. The resized
# buffers' nets are routed again.
set column_sizes {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
set column_buffers {}
foreach inst [$block getInsts] {
  if {[string match clk_trunk_column_* [$inst getName]]} {
    lappend column_buffers $inst
  }
}

proc bank_pin_balance {columns} {
  ::clock_arrival::measure clk
  set cost 0.0
  set spread 0.0
  foreach corner {slow fast} {
    set arrivals {}
    foreach inst $columns {
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set vertex [lindex [[get_pins [[$iterm getInst] getName]/clk] vertices] 0]
          lappend arrivals [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]]
        }
      }
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set spread [expr {max($spread, $latest - [tcl::mathfunc::min {*}$arrivals])}]
    foreach arrival $arrivals {
      set cost [expr {$cost + ($latest - $arrival) ** 2}]
    }
  }
  return [list $cost $spread]
}

lassign [bank_pin_balance $column_buffers] cost first_spread
set spread $first_spread
set resized {}
while 1 {
  set best ""
  set best_cost [expr {$cost - 1.0}]
  foreach inst $column_buffers {
    set before [[$inst getMaster] getName]
    regexp {_ASAP7_75t_(.+)$} $before -> flavor
    foreach size $column_sizes {
      set master ${size}_ASAP7_75t_$flavor
      if {$master eq $before} {
        continue
      }
      replace_cell [$inst getName] $master
      lassign [bank_pin_balance $column_buffers] next next_spread
      if {$next < $best_cost} {
        set best [list $inst $master $next_spread]
        set best_cost $next
      }
    }
    replace_cell [$inst getName] $before
  }
  if {$best eq ""} {
    break
  }
  lassign $best inst master spread
  replace_cell [$inst getName] $master
  set cost $best_cost
  lappend resized $inst
  lappend touched [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
}
utl::info FLW 981 [format "%d column buffers resized took the bank clock pins from %.1f to %.1f ps apart: %s." \
  [llength [lsort -unique $resized]] $first_spread $spread \
  [join [lmap inst $column_buffers {format "%s %s" [$inst getName] [[$inst getMaster] getName]}] ", "]]

# CLOCK SLEW
# Hold buffers legalized among a buffer's registers can leave some of them
# far from it, over the 60 ps clock slew limit of the typical corner. Such a
# register first moves to the nearest other leaf buffer of its tree where
# that one is at most half as far, which keeps its latency near the tree's.
# Otherwise its buffer is swapped for the strongest of the tree, and where it
# already is, a buffer of their own is placed among them. In 6a3674a one
# port register got a buffer of its own and came out 74 ps after the mean,
# over sign-off's port skew limit of 5% of the period.
# Slew is judged at the slow corner against the typical corner's limit of
# 60 ps itself: the slow corner's slew is the larger, by 1.43 times on the
# ECO buffer of the 73db9ba three-way top (82.7 ps here, 57.9 ps at sign-off's
# typical corner), so a register at 60 ps here stands near 42 ps at sign-off.
# With 55 ps, the four-way top of bf2d59e got a buffer of its own for one
# register at 55.5 ps, and a buffer so added puts its registers a stage later
# on a net that this round sees only through an estimate (in the four-way top
# of 73db9ba, five registers 41.6 ps later and hold -6.4 ps at sign-off).
# The own buffer is the tree's strongest: a BUFx4 among the four registers of
# the 73db9ba three-way top gave them 57.9 ps at sign-off's typical corner.
set slew_limit 60
set strongest BUFx12_ASAP7_75t_L
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} {
    dict lappend leaves $tree $inst
  }
}
proc leaf_distance {leaf x y} {
  lassign [$leaf getLocation] leaf_x leaf_y
  expr {abs($leaf_x - $x) + abs($leaf_y - $y)}
}
for {set round 1} {$round <= 2} {incr round} {
  set over [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] ne "mob_bank" && [get_property $pin slew_max] > $slew_limit} {
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      if {$driver ne ""} {
        dict lappend over $driver $pin
      }
    }
  }
  if {![dict size $over]} {
    break
  }
  set moved [dict create]
  dict for {driver pins} $over {
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> tree]} {
      continue
    }
    set stay {}
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [[$iterm getInst] getLocation] x y
      set own [leaf_distance $inst $x $y]
      set best ""
      set distance inf
      foreach leaf [dict get $leaves $tree] {
        set d [leaf_distance $leaf $x $y]
        if {$leaf ne $inst && $d < $distance} {
          set best $leaf
          set distance $d
        }
      }
      if {$best ne "" && $distance <= $own / 2.0} {
        set old_net [$iterm getNet]
        set new_net [[$best findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $new_net
        lappend touched $old_net $new_net
        utl::info FLW 979 [format "%s moved from %s to %s, %.1f um from it instead of %.1f um." \
          [[$iterm getInst] getName] [$inst getName] [$best getName] \
          [expr {$distance / double($units)}] [expr {$own / double($units)}]]
      } else {
        lappend stay $pin
      }
    }
    dict set moved $driver $stay
  }
  dict for {driver pins} $moved {
    if {[llength $pins]} {
      dict set over $driver $pins
    } else {
      dict unset over $driver
    }
  }
  dict for {driver pins} $over {
    set inst [sta::sta_to_db_inst [$driver instance]]
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    if {[[$inst getMaster] getName] ne $strongest} {
      replace_cell [$inst getName] $strongest
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend touched [$iterm getNet]
        }
      }
      utl::info FLW 973 [format "%s to %s for %d registers up to %.1f ps." \
        [$inst getName] $strongest [llength $pins] $worst]
    } else {
      set sum_x 0
      set sum_y 0
      foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $pins] / double($units)}] \
        [expr {$sum_y / [llength $pins] / double($units)}]]
      set net [[$inst findITerm Y] getNet]
      insert_buffer -load_pins $pins -buffer_cell $strongest -location $location \
        -buffer_name eco_clock_[$inst getName] -net_name eco_clock_net_[$inst getName]
      lappend touched $net
      foreach iterm [$net getITerms] {
        set owner [$iterm getInst]
        if {[string match eco_clock_* [$owner getName]]} {
          lappend touched [[$owner findITerm Y] getNet]
        }
      }
      utl::info FLW 974 [format "%d registers of %s up to %.1f ps on a buffer of their own." \
        [llength $pins] [$inst getName] $worst]
    }
  }
}
set over_limit 0
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] ne "mob_bank" && [get_property $pin slew_max] > $slew_limit} {
    incr over_limit
  }
}
utl::info FLW 975 "$over_limit register clock pins over $slew_limit ps at the slow corner."

# NEW CLOCK WIRES
# The nets that the slew round created or changed have no extracted wire, so
# their new leaves looked early and hold optimistic (+10.5 ps here, +1.0 ps at
# sign-off). Each new net gets the capacitance of a star from its driver on
# M5. Changed nets keep their extracted wire.
set clock_wire_cap 0.1716
set estimated 0
foreach net [lsort -unique $touched] {
  if {![string match eco_clock_net_* [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set length 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set length [expr {$length + (abs($x - $driver_x) + abs($y - $driver_y)) / double($units)}]
  }
  set_load [expr {$length * $clock_wire_cap}] [get_nets [$net getName]]
  incr estimated
}
utl::info FLW 976 "$estimated new clock nets given an estimated wire load."

# DATA SLEW
# The estimates of the flow can leave a long net over the slew limit once it
# is extracted (one net of 74 loads at 347 ps against 320 ps). The design is
# repaired on the extracted wires, and every net of a new or resized cell is
# routed again.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 10 -cap_margin 10
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr repaired
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [$iterm getNet]
    }
  }
}
utl::info FLW 978 "$repaired cells added or resized by the slew and load repair."

# SETUP
# The flow's last setup repair runs at global route, on estimated wires and
# against the tree stage's reference register. In 5e025ab that estimate put
# the flush unit's leaf about 20 ps later against the reference than the
# extracted wires do, and the worst paths into u_flush.range_end[8] reached
# sign-off at +2.9 to +6.8 ps instead of the flow's 10 ps (run record *Thin
# setup path of the top*). Cells on paths below the margin swap to a faster
# threshold voltage here, which keeps their footprint and their routes.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
utl::info FLW 980 "$swapped cells swapped to a faster threshold voltage for setup."
report_worst_slack -max

# HOLD
# Hold is repaired against the extracted wires, and setup keeps its own
# margin of 10 ps, now that the port budgets count from the register that
# sign-off picks (section *Constraints* above). A margin of 20 ps on the
# tree stage's reference added 489 cells on the 6a3674a top, some far from
# their loads, and sign-off then found setup -44.3 ps on ret_data[7] behind
# an HB2xp67 driving 13 fF. Every cell that the repair adds has its nets
# routed again.
set hold_margin 10
set setup_margin 5
unset_dont_use [get_lib_cells $::env(TOP_HOLD_CELLS)]
report_worst_slack -min
report_worst_slack -max
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 5
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
utl::info FLW 972 "$added cells added by hold repair."
report_worst_slack -min
report_worst_slack -max

# SETUP AFTER HOLD
# Hold repair after the tree can put its delay cell on a port net ahead of the
# input buffer, so that a port whose other branch is a long path misses setup
# at the slow corner (flush_count[6] through a 147 ps HB2xp67, -10.5 ps).
# Every delay cell on a failing setup path steps down to a faster cell, and
# hold repair then puts what the hold branch still needs behind the branch.
set stepped 0
for {set round 1} {$round <= 3} {incr round} {
  set swaps [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL" || ![regexp {^HB([12])xp67_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size vt]} {
        continue
      }
      dict set swaps [$inst getName] [expr {$size == 2 ? "HB1xp67_ASAP7_75t_$vt" : "BUFx2_ASAP7_75t_$vt"}]
    }
  }
  if {![dict size $swaps]} {
    break
  }
  dict for {name master} $swaps {
    replace_cell $name $master
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend touched [$iterm getNet]
      }
    }
    incr stepped
  }
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 5
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    incr added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
}
utl::info FLW 977 "$stepped delay cells stepped down on failing setup paths, $added cells added by hold repair in all."
report_worst_slack -min
report_worst_slack -max

# LEGALIZE AND ROUTE
detailed_placement
foreach inst $frozen {
  $inst setPlacementStatus PLACED
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# FILL AND WRITE
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
