source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco1_start.odb 6_eco1_start.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# FREEZE
# Every placed cell of the released top is locked, so that only the cells
# that the patch adds are legalized.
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

# PATCH TABLE
# flow/sendai_mob_eco1/eco_cones.py: the patched netlist's cones of every
# changed pin and of every new flop, with the nets that they read.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

set flops {}
set cells {}
set pins {}
set endpoints {}
set channel [open $::env(ECO1_TABLE)]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] kind name field reference
  switch $kind {
    flop {
      lappend flops [list $name $field $reference]
    }
    cell {
      lappend cells [list $name $field]
    }
    pin {
      lappend pins [list $name $field $reference]
    }
    endpoint {
      lappend endpoints [list $name $field $reference]
    }
    default {
      utl::error FLW 1101 "Unknown row in the patch table: $line"
    }
  }
}
close $channel

# NET REFERENCES
# A port is read behind its input and hold buffers, where the released logic
# reads it.
set new_insts [dict create]
set new_nets [dict create]

proc port_net {bterm} {
  set net [$bterm getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc net_of {reference} {
  global block new_insts new_nets touched
  lassign [split $reference ":"] kind name pin
  switch $kind {
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block eco1_net_$name]
      }
      return [dict get $new_nets $name]
    }
    inst {
      if {[dict exists $new_insts $name]} {
        set inst [dict get $new_insts $name]
      } else {
        set inst [$block findInst [db_name $name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 1102 "No instance $name in the released top."
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 1103 "No pin $pin on $name."
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_net_[$inst getId]_$pin"]
        $iterm connect $net
      }
      lappend touched [$net getName]
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 1104 "No port $name."
      }
      set net [port_net $bterm]
      lappend touched [$net getName]
      return $net
    }
    default {
      utl::error FLW 1105 "Unknown net reference $reference."
    }
  }
}

# NEW CELLS
# New flops take the scan twin of their flop, as the released top's did, and
# keep the patched netlist's names. New logic cells are named eco1_ and the
# number that synthesis gave them.
foreach flop $flops {
  lassign $flop name master
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master -> suffix]} {
    utl::error FLW 1106 "New flop $name is a $master, which has no scan twin."
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFH$suffix] [db_name $name]]
  dict set new_insts $name $inst
}
foreach cell $cells {
  lassign $cell name master
  set number [string trim $name _]
  set inst [odb::dbInst_create $block [$db findMaster $master] eco1_$number]
  if {$inst eq "NULL"} {
    utl::error FLW 1107 "Cell $name ($master) could not be made."
  }
  dict set new_insts $name $inst
}

# Outputs first, so that a new flop's QN net exists when logic reads it.
foreach phase {output input} {
  foreach pin $pins {
    lassign $pin name pin_name reference
    set iterm [[dict get $new_insts $name] findITerm $pin_name]
    if {[$iterm isOutputSignal] != ($phase eq "output")} {
      continue
    }
    set net [net_of $reference]
    $iterm connect $net
    lappend touched [$net getName]
  }
}

# CHANGED PINS
set released_nets {}
foreach endpoint $endpoints {
  lassign $endpoint name pin_name reference
  set iterm [[$block findInst [db_name $name]] findITerm $pin_name]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of $reference]
  lappend released_nets [$old_net getName]
  lappend touched [$old_net getName]
}
utl::info FLW 1110 "[llength $flops] flops and [llength $cells] logic cells added, [llength $endpoints] pins reconnected."

# DEAD LOGIC
# The released cones' cells that nothing reads any more are cut loose, back
# to the flops, blocks and ports, and their nets go. Cells that unchanged
# logic still reads stay. The cut cells keep their places through the repair
# round and are removed after it (eco_remove.tcl): removed here, their
# numbers went to the round's new buffers, and the round's router then found
# a buffer with a NAND pin (DRT-0106, "Component pin wire6395/B not found").
set removed {}
set queue $released_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set read 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set read 1
    }
  }
  if {$read || $driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$pin_net getName]
    }
    $iterm disconnect
  }
  lappend removed [$driver getName]
  odb::dbNet_destroy $net
  lappend queue {*}$inputs
  lappend touched {*}$inputs
}
utl::info FLW 1111 "[llength $removed] cells of the released cones cut loose for removal."
set channel [open $::env(ECO1_REMOVED) w]
puts $channel [join [lsort $removed] "\n"]
close $channel

# COUNTERPARTS
# Each new flop starts on the released flop that does the same job for the
# counter or pipe beside it: CNT_FULL bit k on CNT_FLUSH bit k, its step on
# the refusal step, each pipe's full-set flag on its reply accept flag, and
# the carried TABLE_EN on pipe 0's valid of the same cycle. It shares that
# flop's clock leaf and follows it in its scan chain.
set counterpart_rules {
  {^u_apb_regs\.counter\[(\d+)\]_reg$}   {u_apb_regs.counter[%d]_reg}   -32
  {^u_apb_regs\.step_q\[(\d+)\]_reg$}    {u_apb_regs.step_q[%d]_reg}    -21
  {^u_intake\.reply_full_q\[(\d+)\]_reg$} {u_intake.reply_accept_q[%d]_reg} 0
  {^u_intake\.enabled_c2_reg$}           {u_intake.valid_c2[0]_reg}     0
  {^u_intake\.enabled_c3_reg$}           {u_intake.valid_c3[0]_reg}     0
}
set counterparts [dict create]
foreach flop $flops {
  lassign $flop name
  set twin ""
  foreach {pattern format offset} $counterpart_rules {
    if {![regexp $pattern $name -> index]} {
      continue
    }
    if {$index ne ""} {
      set format [format $format [expr {$index + $offset}]]
    }
    set twin [$block findInst [db_name $format]]
  }
  if {$twin eq "" || $twin eq "NULL"} {
    utl::error FLW 1120 "No counterpart for the new flop $name."
  }
  dict set counterparts $name $twin
}

# PLACEMENT
# New flops start on their counterparts. Each new logic cell starts at the
# mean of the cells that it connects to, where the placed ones and the new
# flops stay and the other new cells move, until the positions settle. Nets
# of more than 24 pins (reset, enables) do not pull. A start inside a hard
# placement blockage (the keep-out and its halo) moves to the blockage's
# nearest edge, since the channel below the keep-out has no room. The soft
# blockages over the bank rows stay open, as they were to the flow's
# legalizer.
proc location {inst} {
  global positions
  if {[info exists positions($inst)]} {
    return $positions($inst)
  }
  lassign [$inst getLocation] x y
  return [list $x $y]
}

set blockages [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]}}]
proc outside_blockages {x y} {
  global blockages units
  foreach box $blockages {
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set step [expr {$units}]
      set choices [list [list [expr {$x0 - $step}] $y [expr {$x - $x0}]] \
        [list [expr {$x1 + $step}] $y [expr {$x1 - $x}]] \
        [list $x [expr {$y0 - $step}] [expr {$y - $y0}]] \
        [list $x [expr {$y1 + $step}] [expr {$y1 - $y}]]]
      lassign [lindex [lsort -real -index 2 $choices] 0] x y
    }
  }
  return [list $x $y]
}

set movable [dict values $new_insts]
set new_flops [lmap flop $flops {dict get $new_insts [lindex $flop 0]}]
foreach flop $flops {
  lassign $flop name
  set positions([dict get $new_insts $name]) [[dict get $counterparts $name] getLocation]
}
foreach inst $movable {
  set neighbours($inst) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set others [$net getITerms]
    if {[llength $others] > 24} {
      continue
    }
    foreach other $others {
      if {[$other getInst] ne $inst} {
        lappend neighbours($inst) [$other getInst]
      }
    }
  }
  if {![info exists positions($inst)]} {
    set fixed [lmap other $neighbours($inst) {expr {[dict exists $new_insts [$other getName]] ? [continue] : $other}}]
    set sum_x 0.0
    set sum_y 0.0
    foreach other $fixed {
      lassign [$other getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $fixed]
    set positions($inst) [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : [list 0 0]}]
  }
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $movable {
    if {$inst in $new_flops || ![llength $neighbours($inst)]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach other $neighbours($inst) {
      lassign [location $other] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $neighbours($inst)]
    set positions($inst) [outside_blockages [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}
foreach inst $movable {
  lassign $positions($inst) x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
set moved 0.0
set farthest ""
foreach inst $movable {
  lassign $positions($inst) x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($units)}]
  if {$distance > $moved} {
    set moved $distance
    set farthest [$inst getName]
  }
}
utl::info FLW 1112 [format "%d new cells legalized, at most %.1f um from their start (%s)." \
  [llength $movable] $moved $farthest]
if {$moved > 20.0} {
  utl::error FLW 1121 "The legalizer moved $farthest $moved um: the new logic has no room where it joins."
}

# CLOCK
# A new flop joins its counterpart's clock leaf, after a check that both
# leaves hang from the same source in the patched netlist: the counters'
# clock gate or the clk port.
proc clock_root {net} {
  while 1 {
    if {[llength [$net getBTerms]]} {
      return port:[[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return inst:[$driver getName]
    }
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
}

foreach flop $flops {
  lassign $flop name master reference
  lassign [split $reference ":"] kind source pin
  set root [expr {$kind eq "port" ? "port:$source" : "inst:[db_name $source]"}]
  set twin [dict get $counterparts $name]
  set leaf [[$twin findITerm CLK] getNet]
  if {[clock_root $leaf] ne $root} {
    utl::error FLW 1113 "$name is clocked from $root, its counterpart [$twin getName] from [clock_root $leaf]."
  }
  set inst [dict get $new_insts $name]
  [$inst findITerm CLK] connect $leaf
  lappend touched [$leaf getName]
  utl::info FLW 1114 "[$inst getName] clocked from [$leaf getName] beside [$twin getName]."
}

# SCAN
# A new flop follows its counterpart in the counterpart's chain, or comes
# before it where the counterpart ends its chain, so that chain ports, end
# cells and pin order stay. Each clk chain takes the same even number of new
# flops (8 for 40 flops and five chains), so that the chains stay within one
# flop of each other and each keeps its polarity end to end with its
# released end cell. A flop whose counterpart's chain is full follows the
# nearest flop of a chain that has room.
set chains [dict create]
set first_inverted [dict create]
set chain_rows [dict create]
set chain_of [dict create]
set channel [open $::env(ECO1_CHAINS_IN)]
gets $channel header
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] chain scan_in scan_out clock position instance inverted
  dict lappend chains $chain $instance
  dict set chain_rows $chain [list $scan_in $scan_out $clock]
  dict set chain_of $instance $chain
  if {$position == 0} {
    dict set first_inverted $chain $inverted
  }
}
close $channel

set clk_chains [lmap chain [dict keys $chains] {expr {[lindex [dict get $chain_rows $chain] 2] eq "clk" ? $chain : [continue]}}]
set quota [expr {int(ceil(double([llength $flops]) / [llength $clk_chains]))}]
incr quota [expr {$quota % 2}]
set added [dict create]
foreach chain $clk_chains {
  dict set added $chain 0
}

proc insert_after {inst chain index} {
  global block chains chain_of touched added
  set members [dict get $chains $chain]
  set previous [$block findInst [lindex $members $index]]
  set next [$block findInst [lindex $members [expr {$index + 1}]]]
  set next_si [$next findITerm SI]
  set net [$next_si getNet]
  $next_si disconnect
  [$inst findITerm SI] connect $net
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  $next_si connect [$output getNet]
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  lappend touched [$net getName] [[$output getNet] getName]
  dict set chains $chain [linsert $members [expr {$index + 1}] [$inst getName]]
  dict set chain_of [$inst getName] $chain
  dict incr added $chain
  utl::info FLW 1115 "[$inst getName] stitched into chain $chain after [$previous getName]."
}

foreach flop $flops {
  lassign $flop name
  set inst [dict get $new_insts $name]
  set twin [dict get $counterparts $name]
  if {![dict exists $chain_of [$twin getName]]} {
    utl::error FLW 1122 "The counterpart [$twin getName] of $name is on no chain."
  }
  set chain [dict get $chain_of [$twin getName]]
  if {[dict exists $added $chain] && [dict get $added $chain] < $quota} {
    set members [dict get $chains $chain]
    set index [lsearch -exact $members [$twin getName]]
    if {$index == [llength $members] - 1} {
      incr index -1
    }
    insert_after $inst $chain $index
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set distance inf
  foreach chain $clk_chains {
    if {[dict get $added $chain] >= $quota} {
      continue
    }
    set members [dict get $chains $chain]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      lassign [[$block findInst [lindex $members $index]] getLocation] other_x other_y
      set d [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$d < $distance} {
        set best [list $chain $index]
        set distance $d
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1123 "No clk chain has room for $name."
  }
  insert_after $inst {*}$best
}
dict for {chain count} $added {
  if {$count % 2} {
    utl::error FLW 1124 "Chain $chain took $count new flops, which would invert it end to end."
  }
}
utl::info FLW 1125 "New flops per clk chain: $added."

set channel [open $::env(ECO1_CHAINS_OUT) w]
puts $channel $header
dict for {chain members} $chains {
  lassign [dict get $chain_rows $chain] scan_in scan_out clock
  set position 0
  foreach member $members {
    set inverted [expr {([dict get $first_inverted $chain] + $position) % 2}]
    puts $channel "$chain\t$scan_in\t$scan_out\t$clock\t$position\t$member\t$inverted"
    incr position
  }
}
close $channel

# PIN ACCESS
# A pin that the router finds no access point for once its neighbours have
# changed stops detailed_route with DRT-1231 as soon as its net is ripped up
# (u_replay.read_data_q[18]_reg/D in the first run of this ECO, a net that
# the patch did not touch). Such a net loses its wire and is routed afresh.
pin_access
set no_access {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$iterm getPrefAccessPoints]]} {
      continue
    }
    lappend no_access "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend touched [$net getName]
  }
}
utl::info FLW 1117 "[llength $no_access] pins without an access point: [lrange $no_access 0 9]"

# ROUTE
# The new and changed nets are routed again. The repair round that follows
# (flow/sendai_mob/eco.tcl, on this database's extracted wires) places its
# buffers and fill.
foreach inst $frozen {
  $inst setPlacementStatus PLACED
}
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 1116 "$rerouted nets routed again."
global_route -end_incremental

# A pin without an access point that the check above missed stops the router
# (DRT-1231). Its net loses its wire and the route starts again, at most
# twice. The router's output is kept to find the pin.
set route_log $::env(LOG_DIR)/6_eco1_route.log
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -file $route_log [list detailed_route -output_drc $::env(REPORTS_DIR)/6_eco1_drc.rpt -verbose 1]} message]
  if {!$failed} {
    break
  }
  set channel [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {$attempt > 2 || ![llength $pins]} {
    utl::error FLW 1118 "Detailed route failed: $message"
  }
  foreach {match pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 1119 "$pin without an access point: [$net getName] loses its wire, route attempt [expr {$attempt + 1}]."
  }
}

global_connect
orfs_write_db $::env(RESULTS_DIR)/6_eco_start.odb
