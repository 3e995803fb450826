# ============================================================================
# cts.tcl  Clock tree and timing repair of mic_tile
# ============================================================================

set build   $::env(TILE_BUILD)
set reports $build/reports
read_db $build/5_spares.odb

source flow/common/read_corners.tcl
read_sdc constraints/mic_tile_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires go on M5, whose resistance is well below the platform's
# clock wire estimate
set_wire_rc -clock -layer M5

set_dont_use $::env(TILE_DONT_USE_PLACED)
set layers $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(TILE_MIN_CLOCK_LAYER)-$::env(TILE_MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The dummy loads that balance the tree are inverters without a layout in
# this database, so the tree is balanced by its buffers alone.
clock_tree_synthesis \
  -buf_list $::env(TILE_CLOCK_BUFFERS) \
  -root_buf $::env(TILE_CLOCK_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_buffer $::env(TILE_CLOCK_LEAF_BUFFER) \
  -sink_clustering_size $::env(TILE_CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TILE_CLOCK_CLUSTER_DIAMETER) \
  -dont_use_dummy_load \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Port register leaves
# ----------------------------------------------------------------------------
# Sample input registers on a branch from three buffers above their leaves,
# estimate input registers on one from two buffers above, and output
# registers one buffer below their leaves
source flow/mic_tile/port_leaves.tcl
set early 0
foreach {name ports levels} [list \
  samples {raw_* dly_*} $::env(TILE_CLOCK_SAMPLE_LEVELS) \
  estimates {est_*} $::env(TILE_CLOCK_ESTIMATE_LEVELS)] {
  incr early [clock_leaves_early $name [port_input_registers $ports] $::env(TILE_CLOCK_EARLY_BRANCH) \
    $::env(TILE_CLOCK_EARLY_LEAF) $::env(TILE_CLOCK_EARLY_FANOUT) $levels]
}
set late [clock_leaves_late [port_output_registers] $::env(TILE_CLOCK_LATE_LEAF) \
  $::env(TILE_CLOCK_LATE_FANOUT)]
puts "Clock: $early early leaves for the input registers, $late late leaves for the output registers"
detailed_placement

# Port budgets follow the tree once it is built
set ::clock_tree_built 1
read_sdc constraints/mic_tile_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Scan chain order
# ----------------------------------------------------------------------------
# Neighbours on a chain share a leaf where they can, ahead of hold repair
estimate_parasitics -placement
source flow/common/scan_reorder.tcl
reorder_scan_chains

# Scan enable is left free while the flow repairs, so that shift paths get
# hold repair too
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN)
detailed_placement
check_placement -verbose

write_db $build/6_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $reports/6_cts_latency.txt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $reports/6_cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/6_cts_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
