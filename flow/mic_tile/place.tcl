# ============================================================================
# place.tcl  Repair and detailed placement of mic_tile
# ============================================================================

set build   $::env(TILE_BUILD)
set reports $build/reports
file mkdir $reports
read_db $build/5_1_global.odb

set liberty_corner SS
source flow/common/read_liberty.tcl
read_sdc constraints/mic_tile_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(TILE_DONT_USE_PLACED)
set layers $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers

# Scan enable is left free while the flow repairs, so that its tree and the
# chain paths are buffered too. The reports below hold it low again.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

write_db $build/5_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Functional mode as written, scan enable low
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_place_paths.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area
report_cell_usage -file $reports/5_place_cells.txt
report_floating_nets -verbose

# Picture without supplies and taps
save_image -resolution 0.08 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $reports/5_place.png

# Congestion, from a global route on the tile's layers
global_route -allow_congestion -verbose -congestion_report_file $reports/5_place_congestion.rpt
