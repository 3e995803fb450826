# ============================================================================
# eco_apply.tcl  Applies the chosen flavour swaps to the routed top
# ============================================================================

set build $::env(TOP_BUILD)
read_db $build/7_access.odb
set block [ord::get_db_block]

# A fresh session, since extraction drops the router's patches from the
# database that it reads
set file [open $build/7_eco_swaps.txt]
set count 0
# Names stay as the database wrote them (u_delay.selected_data\[260\]$_DFF_P_),
# so each line is split on its space and not read as a Tcl list
while {[gets $file line] >= 0} {
  lassign [split $line " "] name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  incr count
}
close $file
puts "ECO: $count cells swapped"

write_db $build/7_eco.odb
