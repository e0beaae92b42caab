source $::env(SHARED_FLOW)/cts_pre.tcl

# BANK CLOCK PINS
# The banks are clocked by a trunk of their own, built after the tree
# (cts_post.tcl). The tree builder would put them on a macro tree and delay
# every top register behind chains of buffers to match their insertion delay,
# so it sees only the top's registers and clock gates.
set unhooked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
    incr unhooked
  }
}
utl::info FLW 965 "$unhooked bank clock pins taken off the tree."

