# ============================================================================
# global_place.tcl  Sliced lanes, global placement and scan chains of mic_tile
# ============================================================================

set build   $::env(TILE_BUILD)
read_db $build/4_scan.odb

set liberty_corner SS
source flow/common/read_liberty.tcl
read_sdc constraints/mic_tile_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(TILE_DONT_USE_PLACED)
set layers $::env(TILE_MIN_ROUTING_LAYER)-$::env(TILE_MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers

# Scan enable is left free while the flow repairs, so that its tree and the
# chain paths are buffered too
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Netlist clean-up and port buffers
# ----------------------------------------------------------------------------
# Synthesis buffers go, and repair puts back those that placement needs
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Lane registers and global placement
# ----------------------------------------------------------------------------
source flow/mic_tile/mic_tile_slices.tcl

global_placement -density $::env(TILE_PLACE_DENSITY) -timing_driven -routability_driven

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Stitched on the placed flops, so that the chains add short wires only and
# do not pull the placement
source flow/common/scan_stitch.tcl
set chains {}
for {set chain 0} {$chain < $::env(TILE_SCAN_CHAINS)} {incr chain} {
  lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
stitch_scan_chains [scan_flops_of_clock clk] $chains

# Scan input port buffers
# The ports were buffered before the chains existed, so each scan input
# gets its buffer now, beside its pin. In run T8 scan_in[0] met its first
# flop's scan input directly once that flop was clocked early and needed no
# delay cell.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
for {set chain 0} {$chain < $::env(TILE_SCAN_CHAINS)} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name scan_input_buffer_$chain -net_name scan_input_net_$chain
}
global_connect

write_db $build/5_1_global.odb
