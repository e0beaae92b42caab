# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so chain
# neighbours often sit on different leaf nets and the skew between the two
# leaves falls on a QN to SI path with almost no delay. Each clock's flops are
# stitched again here, leaf by leaf, over the same ports, port buffers and end
# cells, and each chain keeps its length.
set started [clock milliseconds]
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set next [[$driver getInst] findITerm CLK]
    if {$next eq "NULL"} {
      set next [[$driver getInst] findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  return ""
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Open path through every leaf at least total cost: the best nearest-neighbour
# path over all starts, then segment reversals and moves of one to three
# leaves until none gains. The costs are not symmetric, so a reversed
# segment is costed in its new direction.
proc order_leaves {count cost_name} {
  upvar $cost_name cost
  set all {}
  for {set leaf 0} {$leaf < $count} {incr leaf} {
    lappend all $leaf
  }
  if {$count < 3} {
    return $all
  }

  set best_total inf
  foreach start $all {
    set path [list $start]
    set left [lsearch -all -inline -not -exact $all $start]
    set total 0.0
    while {[llength $left]} {
      set from [lindex $path end]
      set next [lindex $left 0]
      foreach leaf $left {
        if {$cost($from,$leaf) < $cost($from,$next)} {
          set next $leaf
        }
      }
      set total [expr {$total + $cost($from,$next)}]
      lappend path $next
      set left [lsearch -all -inline -not -exact $left $next]
    }
    if {$total < $best_total} {
      set best_total $total
      set best $path
    }
  }
  set path $best

  set improved 1
  while {$improved} {
    set improved 0

    # segment reversal
    set forward {0.0}
    set backward {0.0}
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      lappend forward [expr {[lindex $forward end] + $cost($a,$b)}]
      lappend backward [expr {[lindex $backward end] + $cost($b,$a)}]
    }
    for {set i 0} {$i < $count - 1 && !$improved} {incr i} {
      set first [lindex $path $i]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set last [lindex $path $j]
        set delta [expr {[lindex $backward $j] - [lindex $backward $i]
          - [lindex $forward $j] + [lindex $forward $i]}]
        if {$i > 0} {
          set before [lindex $path $i-1]
          set delta [expr {$delta + $cost($before,$last) - $cost($before,$first)}]
        }
        if {$j < $count - 1} {
          set after [lindex $path $j+1]
          set delta [expr {$delta + $cost($first,$after) - $cost($last,$after)}]
        }
        if {$delta < -1e-6} {
          set path [concat [lrange $path 0 $i-1] [lreverse [lrange $path $i $j]] [lrange $path $j+1 end]]
          set improved 1
          break
        }
      }
    }

    # segment moves
    for {set length 1} {$length <= 3 && !$improved} {incr length} {
      for {set i 0} {$i + $length <= $count && !$improved} {incr i} {
        set k [expr {$i + $length - 1}]
        set head [lindex $path $i]
        set tail [lindex $path $k]
        set inside 0.0
        set reversed 0.0
        foreach a [lrange $path $i $k-1] b [lrange $path $i+1 $k] {
          set inside [expr {$inside + $cost($a,$b)}]
          set reversed [expr {$reversed + $cost($b,$a)}]
        }
        set removal 0.0
        if {$i > 0} {
          set removal [expr {$removal - $cost([lindex $path $i-1],$head)}]
        }
        if {$k < $count - 1} {
          set removal [expr {$removal - $cost($tail,[lindex $path $k+1])}]
        }
        if {$i > 0 && $k < $count - 1} {
          set removal [expr {$removal + $cost([lindex $path $i-1],[lindex $path $k+1])}]
        }
        set rest [concat [lrange $path 0 $i-1] [lrange $path $k+1 end]]
        for {set gap 0} {$gap <= [llength $rest]} {incr gap} {
          set forward_delta $removal
          set reverse_delta [expr {$removal + $reversed - $inside}]
          if {$gap > 0} {
            set u [lindex $rest $gap-1]
            set forward_delta [expr {$forward_delta + $cost($u,$head)}]
            set reverse_delta [expr {$reverse_delta + $cost($u,$tail)}]
          }
          if {$gap < [llength $rest]} {
            set v [lindex $rest $gap]
            set forward_delta [expr {$forward_delta + $cost($tail,$v)}]
            set reverse_delta [expr {$reverse_delta + $cost($head,$v)}]
          }
          if {$gap > 0 && $gap < [llength $rest]} {
            set forward_delta [expr {$forward_delta - $cost($u,$v)}]
            set reverse_delta [expr {$reverse_delta - $cost($u,$v)}]
          }
          set segment {}
          if {$forward_delta < -1e-6} {
            set segment [lrange $path $i $k]
          } elseif {$reverse_delta < -1e-6} {
            set segment [lreverse [lrange $path $i $k]]
          }
          if {[llength $segment]} {
            set path [concat [lrange $rest 0 $gap-1] $segment [lrange $rest $gap end]]
            set improved 1
            break
          }
        }
      }
    }
  }
  return $path
}

# Flops of one leaf from the one nearest the previous flop, each time to the
# nearest one left, and out through the one nearest the next leaf.
proc walk_leaf {flops from to} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set last {}
  if {$to ne ""} {
    set last [lindex [lsort -real -index 0 [lmap flop $flops {
      list [distance [lrange $flop 1 2] $to] $flop}]] 0 1]
    set flops [lsearch -all -inline -not -exact $flops $last]
  }
  if {$from eq ""} {
    set from [lrange [lindex [lsort -real -index 1 $flops] 0] 1 2]
  }
  set order {}
  while {[llength $flops]} {
    set next [lindex [lsort -real -index 0 [lmap flop $flops {
      list [distance [lrange $flop 1 2] $from] $flop}]] 0 1]
    lappend order $next
    set flops [lsearch -all -inline -not -exact $flops $next]
    set from [lrange $next 1 2]
  }
  if {[llength $last]} {
    lappend order $last
  }
  return $order
}

# CHAINS AS STITCHED
# Each chain is traced back from its scan_out port. The cells between the
# last flop and the port (the end cell and any port buffer) and those between
# the port and the first SI pin are kept. Cells between flops only fed the
# old order.
set chains {}
set members {}
foreach {clock count first} $::env(SCAN_CHAINS) {
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set flops {}
    set tail {}
    set inversions 0
    while {[set driver [net_driver $net]] ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set pin [[$driver getMTerm] getName]
      if {$pin eq "QN" && [string match SDFH* $master]} {
        if {![llength $flops]} {
          set tail_inversions $inversions
        }
        set flops [linsert $flops 0 $inst]
        set inversions 0
        set net [[$inst findITerm SI] getNet]
      } elseif {$pin eq "Y" && [regexp {^(BUF|INV|HB)} $master]} {
        if {![llength $flops]} {
          lappend tail $inst
        }
        incr inversions [string match INV* $master]
        set net [[$inst findITerm A] getNet]
      } else {
        utl::error FLW 943 "scan_out\[$bit\] traces back to pin $pin of [$inst getName] ($master)."
      }
      if {$net eq "NULL"} {
        utl::error FLW 944 "Chain $bit is open at [$inst getName]."
      }
    }
    if {"scan_in\[$bit\]" ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
      utl::error FLW 945 "scan_out\[$bit\] does not trace back to scan_in\[$bit\]."
    }
    if {![llength $flops] || ![llength $tail]} {
      utl::error FLW 946 "Chain $bit has no flops or no end cell."
    }

    # The end cell is rewired and may change between buffer and inverter, so
    # it must feed nothing but the chain.
    set end [lindex $tail end]
    set end_net [[$end findITerm Y] getNet]
    if {[llength [$end_net getITerms]] + [llength [$end_net getBTerms]] != 2} {
      utl::error FLW 947 "End cell [$end getName] of chain $bit has loads outside the chain."
    }
    dict set chains $bit [dict create clock $clock source [[[lindex $flops 0] findITerm SI] getNet] \
      source_inversions $inversions end $end tail_inversions $tail_inversions length [llength $flops]]
    dict lappend members $clock {*}$flops
  }
}

set on_chains {}
foreach flop [concat {*}[dict values $members]] {
  dict set on_chains $flop 1
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chains $inst]} {
    utl::error FLW 948 "Scan flop [$inst getName] is on no chain."
  }
}
dict for {clock flops} $members {
  foreach flop $flops {
    if {[clock_root [$flop findITerm CLK]] ne $clock} {
      utl::error FLW 949 "[$flop getName] on a $clock chain is clocked from [clock_root [$flop findITerm CLK]]."
    }
  }
}

# LEAVES
# A leaf is the net on the flops' CLK pins, gated branches included. Clock
# arrivals are the earliest rise that OpenSTA gives (the fast corner, where
# hold between leaves is lost), at each flop and at each tree buffer above
# its leaf.
estimate_parasitics -placement
set order {}
set leaf_count 0
dict for {clock flops} $members {
  set leaves {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set arrival [get_property [sta::find_pin "[$flop getName]/CLK"] arrival_min_rise]
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] \
      [list $flop [expr {$x / $units}] [expr {$y / $units}] $arrival]
  }
  set names [dict keys $leaves]
  set count [llength $names]
  incr leaf_count $count
  set centres {}
  set arrivals {}
  set ancestors {}
  foreach name $names {
    set group [dict get $leaves $name]
    set size [llength $group]
    lappend centres [list [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 1}]] / $size}] \
      [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 2}]] / $size}]]
    lappend arrivals [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 3}]] / $size}]
    set path {}
    set net [$block findNet $name]
    while 1 {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        lappend path [list [$net getName] 0.0]
        break
      }
      set inst [$driver getInst]
      set pin [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
      lappend path [list [$net getName] [get_property $pin arrival_min_rise]]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} {
        break
      }
    }
    lappend ancestors $path
  }

  # The hold lost on a hop is the capture leaf's lateness plus the 5% early
  # and late derate of the constraints on the clock path that the two leaves
  # do not share, below their last common net (the clock port at worst, so a
  # gated branch and the ungated tree share nothing). A hop that gains more
  # than 8 ps is worth no more, because a chain neighbour on the same leaf
  # already sits close to the hold margin. Length adds 0.1 ps per um.
  array unset cost
  for {set a 0} {$a < $count} {incr a} {
    set shared {}
    foreach node [lindex $ancestors $a] {
      dict set shared {*}$node
    }
    for {set b 0} {$b < $count} {incr b} {
      set common [lindex $arrivals $a]
      foreach node [lindex $ancestors $b] {
        if {[dict exists $shared [lindex $node 0]]} {
          set common [lindex $node 1]
          break
        }
      }
      set early [lindex $arrivals $a]
      set late [lindex $arrivals $b]
      set loss [expr {$late - $early + 0.05 * ($early - $common + $late - $common)}]
      set cost($a,$b) [expr {max(-8.0, $loss) + 0.1 * [distance [lindex $centres $a] [lindex $centres $b]]}]
    }
  }
  set path [order_leaves $count cost]

  set from ""
  set sequence {}
  foreach leaf $path next [lrange $path 1 end] {
    set to [expr {$next eq "" ? "" : [lindex $centres $next]}]
    foreach flop [walk_leaf [dict get $leaves [lindex $names $leaf]] $from $to] {
      lappend sequence [list [lindex $flop 0] $leaf [lindex $arrivals $leaf]]
      set from [lrange $flop 1 2]
    }
  }
  dict set order $clock $sequence
}

# STITCHING
# Every SI pin and end cell input is let go first. Each clock's sequence is
# then cut into its chains with the stitcher's lengths, which differ by at
# most one flop.
set old_nets {}
dict for {clock flops} $members {
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
  }
}
dict for {bit chain} $chains {
  set end_input [[dict get $chain end] findITerm A]
  lappend old_nets [[$end_input getNet] getName]
  $end_input disconnect
}

set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "chain\tscan_in\tscan_out\tclock\tposition\tinstance\tinverted"
foreach {clock count first} $::env(SCAN_CHAINS) {
  set sequence [dict get $order $clock]
  set total [llength $sequence]
  for {set index 0} {$index < $count} {incr index} {
    set bit [expr {$first + $index}]
    set chain [dict get $chains $bit]
    set slice [lrange $sequence [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set length [llength $slice]
    if {$length > $::env(SCAN_MAX_LENGTH)} {
      utl::error FLW 954 "Chain $bit on $clock would get $length flops."
    }

    set net [dict get $chain source]
    set position 0
    set hops 0
    set later 0
    set previous {}
    foreach entry $slice {
      lassign $entry flop leaf arrival
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
      }
      if {[llength $previous] && [lindex $previous 0] != $leaf} {
        incr hops
        incr later [expr {$arrival > [lindex $previous 1]}]
      }
      set previous [list $leaf $arrival]
      set inverted [expr {([dict get $chain source_inversions] + $position) % 2}]
      puts $file "$bit\tscan_in\[$bit\]\tscan_out\[$bit\]\t$clock\t$position\t[$flop getName]\t$inverted"
      incr position
    }

    # The end cell moves to the new last flop. With the stitcher's lengths
    # its polarity stays, otherwise it is swapped between buffer and
    # inverter to keep every chain non-inverting from scan_in to scan_out.
    set end [dict get $chain end]
    [$end findITerm A] connect $net
    lassign [[lindex $slice end 0] getLocation] x y
    $end setLocation $x $y
    $end setPlacementStatus PLACED
    if {([dict get $chain source_inversions] + $length + [dict get $chain tail_inversions]) % 2} {
      set swap [expr {[string match INV* [[$end getMaster] getName]] ? $::env(SCAN_BUFFER) : $::env(SCAN_INVERTER)}]
      $end swapMaster [[ord::get_db] findMaster $swap]
    }
    utl::info FLW 955 "Chain $bit on $clock: $length flops, $hops hops between leaves, $later of them to a later leaf."
  }
}
close $file

# CLEAN-UP
# Buffers left without a load by the old order go, back to the first net
# that still has one.
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set driver [net_driver $net]
    if {$loads || $driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
utl::info FLW 956 [format "%d flops on %d leaves stitched again in %.1f s, %d buffers of the old order removed." \
  [dict size $on_chains] $leaf_count [expr {([clock milliseconds] - $started) / 1000.0}] $removed]
