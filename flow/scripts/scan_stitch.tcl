# SCAN CHAINS
# Each entry of SCAN_CHAINS names a clock port, its number of chains and the
# first scan_in and scan_out bit that they use. Flops are cut into vertical
# slices, one a chain, and every slice is walked south on its west half and
# north on its east half, so both ends of a chain lie near the north edge.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set band 1.08                                  ;# serpentine band, four rows

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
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

proc walk {flops descending band} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  set order {}
  set direction -increasing
  foreach row $keys {
    lappend order {*}[lsort -real $direction -index 1 [dict get $rows $row]]
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $order
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "No port $name for a scan chain."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Ports are buffered before global placement, while the scan_in ports still
# have no load, so the stitcher puts a buffer at each one itself. A chain wired
# straight to its port leaves hold repair without a driver to work on.
proc chain_source {block name} {
  set net [port_net $block $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $loads] > 0} {
    utl::error FLW 937 "$name already has [llength $loads] loads that are not a port buffer."
  }

  regexp {\[([0-9]+)\]} $name -> bit
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER)] \
    "scan_in_buffer_$bit"]
  [$buffer findITerm A] connect $net
  set chain_net [odb::dbNet_create $block "scan_in_chain_$bit"]
  [$buffer findITerm Y] connect $chain_net
  set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr ::scan_in_buffers
  return $chain_net
}

# The RTL ties scan_out low, so the tie cell (and any port buffer behind it)
# gives way to the chain end.
proc chain_sink {block name} {
  set net [port_net $block $name]
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      $driver disconnect
      odb::dbInst_destroy $inst
      return $net
    }
    if {[$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
      utl::error FLW 932 "$name is driven by [$inst getName] ($master), not by a tie."
    }
    set net [[$inst findITerm A] getNet]
  }
}

# FLOPS BY CLOCK
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend domains [clock_root [$inst findITerm CLK]] \
    [list $inst [expr {$x / $units}] [expr {$y / $units}]]
}

# STITCHING
set ::scan_in_buffers 0
set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "chain\tscan_in\tscan_out\tclock\tposition\tinstance\tinverted"
foreach {clock count first} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    utl::error FLW 933 "No scan flops on clock $clock."
  }
  set flops [lsort -real -index 1 [dict get $domains $clock]]
  dict unset domains $clock
  set total [llength $flops]

  for {set chain 0} {$chain < $count} {incr chain} {
    set slice [lrange $flops [expr {$chain * $total / $count}] \
      [expr {($chain + 1) * $total / $count - 1}]]
    set length [llength $slice]
    if {$length > $::env(SCAN_MAX_LENGTH)} {
      utl::error FLW 934 "Chain $chain of $clock has $length flops."
    }
    set half [expr {$length / 2}]
    set order [concat [walk [lrange $slice 0 [expr {$half - 1}]] 1 $band] \
      [walk [lrange $slice $half end] 0 $band]]

    set bit [expr {$first + $chain}]
    set net [chain_source $block "scan_in\[$bit\]"]
    set position 0
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
      puts $file "$bit\tscan_in\[$bit\]\tscan_out\[$bit\]\t$clock\t$position\t[$inst getName]\t[expr {$position % 2}]"
      incr position
    }

    # Every flop inverts on QN, so an odd chain ends on an inverter and each
    # chain passes its bits unchanged from scan_in to scan_out.
    set end_master [expr {$length % 2 ? $::env(SCAN_INVERTER) : $::env(SCAN_BUFFER)}]
    set end [odb::dbInst_create $block [[ord::get_db] findMaster $end_master] "scan_end_$bit"]
    [$end findITerm A] connect $net
    [$end findITerm Y] connect [chain_sink $block "scan_out\[$bit\]"]
    lassign [[lindex $order end 0] getLocation] x y
    $end setLocation $x $y
    $end setPlacementStatus PLACED
    utl::info FLW 935 "Chain $bit on $clock: $length flops, ends on $end_master."
  }
}
close $file
utl::info FLW 938 "$::scan_in_buffers scan_in ports given a buffer at the port."

if {[dict size $domains] > 0} {
  utl::error FLW 936 "Scan flops on clocks without chains: [dict keys $domains]"
}
