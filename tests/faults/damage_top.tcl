# DAMAGE TO THE PLACED TOP
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# bank 5 not mirrored, and moved 4 um east
set bank [$block findInst {g_bank\[5\].u_bank}]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation [expr {$x + 4000}] $y

# M3 blockage over the keep-out removed
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# end cells of scan chains 49 and 51 trade inputs, so each chain keeps its
# flops and order but ends on the other's scan_out
set first [[$block findInst scan_end_49] findITerm A]
set second [[$block findInst scan_end_51] findITerm A]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

write_db $::env(BAD_ODB)
