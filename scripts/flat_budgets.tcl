# ROWS OF EACH SESSION
# Each flat timing session writes one row per bank, budget group and check
# to its budgets.tsv. The table keeps the worst bank of each group.
set runs {}
set groups {}
set budgets [dict create]
set worst [dict create]
set over_count [dict create]
set failed 0

foreach path $argv {
  set run [file tail [file dirname $path]]
  if {![file readable $path] || [file size $path] == 0} {
    puts "FAIL  no budget rows from $run ($path)"
    set failed 1
    continue
  }
  lappend runs $run
  set file [open $path]
  set text [read $file]
  close $file
  foreach row [split [string trimright $text \n] \n] {
    set fields [split $row \t]
    if {[llength $fields] != 11} {
      puts "FAIL  unparsed line in $path: $row"
      set failed 1
      continue
    }
    lassign $fields mode corner bank group direction check budget margin port over ports
    set key [list $group $direction $check]
    if {$key ni $groups} {
      lappend groups $key
    }
    dict lappend budgets $key $budget
    dict incr over_count $key,$run $over
    set index $bank
    regexp {\[([0-9]+)\]} $bank -> index
    if {![string is double -strict $margin]} {
      if {![dict exists $worst $key,$run]} {
        dict set worst $key,$run [list $margin]
      }
    } elseif {![dict exists $worst $key,$run] || ![string is double -strict [lindex [dict get $worst $key,$run] 0]]
        || $margin < [lindex [dict get $worst $key,$run] 0]} {
      dict set worst $key,$run [list $margin $index $port]
    }
  }
}

# TABLE
puts "Bank port budgets, worst port over the eight banks (ps, positive inside the budget)."
puts "Each session gives the margin, the bank, its port and the ports over budget in all banks."
puts ""
set header [format "%-13s %-9s %-6s %-9s" group direction check budget]
foreach run $runs {
  append header [format " | %-34s" [string map {_ " "} $run]]
}
puts $header
puts [string repeat - [string length $header]]
foreach key $groups {
  lassign $key group direction check
  set line [format "%-13s %-9s %-6s %-9s" $group $direction $check [join [lsort -unique -real [dict get $budgets $key]] /]]
  foreach run $runs {
    if {![dict exists $worst $key,$run]} {
      set cell "not timed in this mode"
    } elseif {[llength [dict get $worst $key,$run]] == 1} {
      set cell [lindex [dict get $worst $key,$run] 0]
    } else {
      lassign [dict get $worst $key,$run] margin index port
      set cell [format "%+7.1f  %s %-18s %3d" $margin $index $port [dict get $over_count $key,$run]]
    }
    append line [format " | %-34s" $cell]
  }
  puts $line
}
exit $failed
