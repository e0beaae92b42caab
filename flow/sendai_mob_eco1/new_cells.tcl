# Boxes of the cells that the ECO added, in um, for the layout picture.
read_db $::env(ECO1_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set start [odb::dbDatabase_create]
odb::read_db $start $::env(ECO1_START_ODB)
set released [[$start getChip] getBlock]
set channel [open $::env(ECO1_MARKS) w]
set count 0
foreach inst [$block getInsts] {
  if {[$released findInst [$inst getName]] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  puts $channel [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
  incr count
}
close $channel
puts "new cells marked: $count"
