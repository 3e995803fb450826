# ============================================================================
# route.tcl  Detailed routing of the top
# ============================================================================

set build   $::env(TOP_BUILD)
set reports $build/reports
read_db $build/7_1_global_route.odb

set macro_liberty_slow [list $::env(TILE_LIB_SLOW) $::env(SRAM_LIB)]
set macro_liberty_fast [list $::env(TILE_LIB_FAST) $::env(SRAM_LIB)]
source flow/common/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/tucana_mic_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set layers $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $reports/7_route_drc.rpt \
  -droute_end_iter $::env(TOP_DROUTE_END_ITERATION) \
  -verbose 1

set antenna_round 0
while {[check_antennas] && $antenna_round < $::env(TOP_ANTENNA_ROUNDS)} {
  repair_antennas
  detailed_route \
    -output_drc $reports/7_route_drc.rpt \
    -droute_end_iter $::env(TOP_DROUTE_END_ITERATION) \
    -verbose 1
  incr antenna_round
}
check_antennas -report_file $reports/7_route_antennas.txt

write_db $build/7_route.odb
