# ============================================================================
# eco_route.tcl  Detailed routing of the estimate hold change
# ============================================================================

set build   $::env(HOLD_BUILD)
set reports $build/reports
read_db $build/1_eco.odb

set layers $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

detailed_route \
  -output_drc $reports/2_eco_route_drc.rpt \
  -droute_end_iter $::env(TOP_DROUTE_END_ITERATION) \
  -verbose 1
check_antennas -report_file $reports/2_eco_route_antennas.txt

write_db $build/7_eco.odb
