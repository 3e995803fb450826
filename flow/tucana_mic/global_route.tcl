# ============================================================================
# global_route.tcl  Global routing and repair of the top
# ============================================================================

set build   $::env(TOP_BUILD)
set reports $build/reports
read_db $build/6_cts.odb

set macro_liberty_slow [list $::env(TILE_LIB_SLOW) $::env(SRAM_LIB)]
set macro_liberty_fast [list $::env(TILE_LIB_FAST) $::env(SRAM_LIB)]
source flow/common/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/tucana_mic_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(TOP_DONT_USE_PLACED)

# Hold repair may use the delay cells, which give three times a small
# buffer's delay for 1.4 times its area
unset_dont_use $::env(TOP_HOLD_DELAY_CELLS)
set layers $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
foreach {layer adjustment} $::env(TOP_ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -resistance_aware -congestion_iterations 50 \
  -congestion_report_file $reports/7_route_congestion.rpt

# Repair on global-route parasitics, each mode as written
estimate_parasitics -global_routing
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)

# Chain hold in the shift mode, which holds scan enable high
read_sdc constraints/tucana_mic_shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)
read_sdc constraints/tucana_mic_func.sdc
set_propagated_clock [all_clocks]
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware \
  -congestion_report_file $reports/7_route_congestion_repair.rpt

# Antennas
repair_antennas -iterations 5 -ratio_margin 20

# ----------------------------------------------------------------------------
# Pin access afresh
# ----------------------------------------------------------------------------
# The incremental route's own pin access numbers the access patterns of
# some cells in an order that changes from one session to the next, so the
# stored patterns are cleared and computed again over the whole block
set block [ord::get_db_block]
set used [dict create]
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getPinAccessIdx] 1
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![dict exists $used [$master getName]]} continue
    foreach index [lsort -integer [dict keys [dict get $used [$master getName]]]] {
      if {$index >= 0} {
        $master clearPinAccess $index
      }
    }
  }
}
foreach inst [$block getInsts] {
  $inst setPinAccessIdx -1
}
pin_access

write_db $build/7_1_global_route.odb
