# ============================================================================
# global_place.tcl  Global placement of the top
# ============================================================================

set build $::env(TOP_BUILD)
read_db $build/4_scan.odb

set liberty_corner SS
source flow/common/read_liberty.tcl
read_liberty $::env(TILE_LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_sdc constraints/tucana_mic_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(TOP_DONT_USE)
set layers $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock M4-$::env(TOP_MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Netlist clean-up and port buffers
# ----------------------------------------------------------------------------
# Synthesis buffers go, and repair puts back those that placement needs

remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -density $::env(TOP_PLACE_DENSITY) -timing_driven

# The regions guide global placement only. The detailed placer would keep
# every other cell out of them, port and repair buffers too.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

write_db $build/5_1_global.odb
