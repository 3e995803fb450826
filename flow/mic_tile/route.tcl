# ============================================================================
# route.tcl  Global and detailed routing of mic_tile
# ============================================================================

set build   $::env(TILE_BUILD)
set reports $build/reports
read_db $build/6_cts.odb

source flow/common/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/mic_tile_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
unset_case_analysis [get_ports scan_en]

set_dont_use $::env(TILE_DONT_USE_PLACED)
set layers $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(TILE_MIN_CLOCK_LAYER)-$::env(TILE_MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $layers $::env(TILE_ROUTING_ADJUSTMENT)
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/7_route_congestion.rpt

# Repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_route_congestion_repair.rpt

# Antennas
repair_antennas -iterations 5 -ratio_margin 20

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc $reports/7_route_drc.rpt \
  -verbose 1

set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
  repair_antennas
  detailed_route \
    -output_drc $reports/7_route_drc.rpt \
    -verbose 1
  incr antenna_round
}
check_antennas -report_file $reports/7_route_antennas.txt

write_db $build/7_route.odb
