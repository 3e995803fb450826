# ============================================================================
# pdn.tcl  Power grid of mic_tile, with supply pins on M5
# ============================================================================

set build $::env(TILE_BUILD)
read_db $build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 along every row, and M5 straps across them. The straps
# are the tile's supply pins, so the top joins them from its M6 straps and
# nothing of the tile's grid lies above M5.
define_pdn_grid -name tile -voltage_domains CORE -pins $::env(TILE_STRAP_LAYER)

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer $::env(TILE_STRAP_LAYER) \
  -width   $::env(TILE_STRAP_WIDTH) \
  -spacing $::env(TILE_STRAP_SPACING) \
  -pitch   $::env(TILE_STRAP_PITCH) \
  -offset  $::env(TILE_STRAP_OFFSET)

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $::env(TILE_STRAP_LAYER)]

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
