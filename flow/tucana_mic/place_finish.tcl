# ============================================================================
# place_finish.tcl  Mirroring and repair on global-route parasitics of the top
# ============================================================================

set build   $::env(TOP_BUILD)
set reports $build/reports
read_db $build/5_place_legal.odb

# ----------------------------------------------------------------------------
# Mirroring
# ----------------------------------------------------------------------------
# Mirroring comes first in a fresh session. After the multi-threaded repair
# in the same session, its choice among flips of equal length changed from
# one session to the next on the same database (10,895 or 10,896 cells
# mirrored, 8 threads, runs of commit 0ea6f4b); in a fresh session it
# mirrored 10,896 in eight sessions of eight.
optimize_mirroring

set liberty_corner SS
source flow/common/read_liberty.tcl
read_liberty $::env(TILE_LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_sdc constraints/tucana_mic_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(TOP_DONT_USE)
set layers $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock M4-$::env(TOP_MAX_ROUTING_LAYER)

# Delayed sample bus, SRAM to tile, and the estimate broadcast and reduction
set stages [list \
  sram_to_select       [list -from [get_cells u_delay.u_bank*]] \
  select_to_distribute [list -from [get_cells u_delay.selected_data*]] \
  distribute_to_strip  [list -from [get_cells u_delay.distributed_data*]] \
  strip_to_tile        [list -from [get_cells u_delay.dly_data*]] \
  broadcast_to_tile    [list -from [get_cells u_broadcast.out_*]] \
  tile_to_reduction    [list -from [get_cells u_tile*] -to [get_cells u_reduce.pair*]] \
  reduction_to_kalman  [list -from [get_cells u_reduce.*] -to [get_cells u_kalman.*]]]

proc report_stage_paths {suffix} {
  global reports stages
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/5_place_paths_$suffix.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_place_hold_$suffix.txt
  puts "Place: $suffix worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
  puts "Place: $suffix total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
  foreach {name selection} $stages {
    report_checks -path_delay max {*}$selection -group_path_count 3 -fields {cap fanout} -digits 1 \
      > $reports/5_place_${name}_$suffix.txt
    set path [lindex [find_timing_paths -path_delay max {*}$selection] 0]
    puts "Place: $suffix $name worst slack [sta::format_time [$path slack] 1] ps"
  }
}

estimate_parasitics -placement
report_stage_paths placement

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------
# The top's long nets (scan chains through the tiles, chain ends at the east
# ports) are repaired again once the router has put them on their layers.
# Layers are assigned by resistance, so long nets climb to M6 and M7.

global_route -allow_congestion -resistance_aware \
  -congestion_report_file $reports/5_place_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0

global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware \
  -congestion_report_file $reports/5_place_congestion_incremental.rpt
estimate_parasitics -global_routing
check_placement -verbose

write_db $build/5_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Functional mode as written, scan enable low

report_stage_paths routed
report_design_area
report_cell_usage -file $reports/5_place_cells.txt
