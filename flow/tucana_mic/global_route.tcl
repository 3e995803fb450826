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

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# Long nets and nets over a tile grow most from global route to extraction.
# They are repaired to the long net margin first, with every other net
# held, and then every net to the common margin.

set block [ord::get_db_block]
set reach [expr {$::env(TOP_LONG_NET_LENGTH) * [$block getDbUnitsPerMicron]}]
# A net crosses a tile where its pins' box reaches 2 um inside the tile's
# outline, past the tile's own pins
set inside [expr {2 * [$block getDbUnitsPerMicron]}]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    set box [$inst getBBox]
    lappend tiles [list [expr {[$box xMin] + $inside}] [expr {[$box yMin] + $inside}] \
                     [expr {[$box xMax] - $inside}] [expr {[$box yMax] - $inside}]]
  }
}
set held {}
set long 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] \
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set box [$net getTermBBox]
  set grows [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin] >= $reach}]
  foreach tile $tiles {
    lassign $tile x_min y_min x_max y_max
    if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
      set grows 1
    }
  }
  if {$grows} {
    incr long
  } else {
    lappend held $net
  }
}
puts "Repair: $long long nets or nets over a tile, [llength $held] held"
foreach net $held { $net setDoNotTouch 1 }
repair_design -slew_margin $::env(TOP_LONG_NET_SLEW_MARGIN) -cap_margin $::env(TOP_LONG_NET_SLEW_MARGIN)
foreach net $held { $net setDoNotTouch 0 }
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

write_db $build/7_1_global_route.odb
