# ============================================================================
# eco_apply.tcl  Applies the chosen flavour swaps to the routed top
# ============================================================================

set build $::env(TOP_BUILD)
read_db $build/7_route.odb
set block [ord::get_db_block]

# A fresh session, since extraction drops the router's patches from the
# database that it reads
set file [open $build/7_eco_swaps.txt]
set count 0
while {[gets $file line] >= 0} {
  lassign $line name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  incr count
}
close $file
puts "ECO: $count cells swapped"

write_db $build/7_eco.odb
