source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]

# CUT CELLS
# The patch cut these cells loose (eco_patch.tcl). Each must still have no
# signal net before it goes.
set channel [open $::env(ECO1_REMOVED)]
set names [split [string trim [read $channel]] "\n"]
close $channel
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1130 "Cut cell $name is missing."
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      utl::error FLW 1131 "Cut cell $name still drives or reads [[$iterm getNet] getName]."
    }
  }
  odb::dbInst_destroy $inst
}
utl::info FLW 1132 "[llength $names] cut cells removed."

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
