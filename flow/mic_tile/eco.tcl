# ============================================================================
# eco.tcl  Port buffer flavour swap on the routed mic_tile
# ============================================================================

set build   $::env(TILE_BUILD)
set reports $build/reports
read_db $build/7_route.odb
set block [ord::get_db_block]

source flow/common/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/mic_tile_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Output port buffers
# ----------------------------------------------------------------------------
# The outputs that the top registers hold their data 60 ps after the clock,
# and their LVT port buffers left that hold a few ps short at FF on the
# extracted layout. The same cells in RVT have the same layout and slower
# edges, so the swap needs no routing.

set outputs [get_ports $::env(TILE_ECO_HOLD_PORTS)]

set swapped 0
foreach port $outputs {
  set bterm [$block findBTerm [get_full_name $port]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF.*_ASAP7_75t_)L$} $master -> stem]} continue
    $inst swapMaster [[ord::get_db] findMaster ${stem}R]
    incr swapped
  }
}
puts "ECO: $swapped output port buffers swapped from LVT to RVT"

# The database is written ahead of extraction, which drops the router's
# patches
write_db $build/7_eco.odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -path_delay min -corner fast -to $outputs -digits 1 > $reports/7_eco_hold.txt
report_checks -path_delay max -corner slow -to $outputs -digits 1 > $reports/7_eco_setup.txt
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
