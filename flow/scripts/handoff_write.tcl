# ROUTED DATABASE
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_size [format "%.3f %.3f" [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
puts "handoff write: [$block getName], die [join $die_size { x }] um, [llength [$block getInsts]] instances"

# FACTS FOR THE READ-BACK
# The die and the macro placements, which the layout must show.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr macros [[$inst getMaster] getName]
  }
}
set facts [open $::env(HANDOFF_FACTS) w]
puts $facts "design [$block getName]"
puts $facts "die $die_size"
dict for {name count} $macros {
  puts $facts "macro $name $count"
}
close $facts

# NETLIST
# Taps, fillers and decaps have no signal pin and no Liberty view, so they
# are left out as in the flow's own netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {![llength $signals]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)

# PARASITICS
# The kit's extraction rules hold one process corner (model 0), which serves
# every timing corner. Cut resistances come from the tech LEF.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
