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

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------
# Global placement buffers the ports before the scan chains are stitched, so
# a scan input reaches its first flop with no port buffer unless hold repair
# happens to put a delay cell there. Each input that still meets a cell other
# than a buffer gets a BUFx4 beside its pin, and the two nets are routed
# again.
set layers $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(TILE_MIN_CLOCK_LAYER)-$::env(TILE_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers $::env(TILE_ROUTING_ADJUSTMENT)
global_route -start_incremental

set buffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {max([$box xMin], [[$block getCoreArea] xMin]) / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  set index [llength $buffered]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name input_port_buffer_$index -net_name input_port_net_$index
  odb::dbWire_destroy [$net getWire]
  lappend buffered [$bterm getName]
}
puts "ECO: [llength $buffered] input ports buffered: $buffered"

# Only the new buffers move
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match input_port_buffer_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/7_eco_antennas.txt

# The database is written ahead of extraction, which drops the router's
# patches
write_db $build/7_eco.odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -path_delay min -corner fast -to $outputs -digits 1 > $reports/7_eco_hold.txt
report_checks -path_delay max -corner slow -to $outputs -digits 1 > $reports/7_eco_setup.txt
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
