# ============================================================================
# views.tcl  Abstract and timing view of mic_tile for one corner
# ============================================================================
#
# One corner a session: with several loaded, each view gets the slow
# clock-to-output. The views' constraints leave out the port driver, which
# write_timing_model would count into every arc.

set results $::env(TILE_BUILD)/results/asap7/mic_tile/base
set corner  $::env(TILE_VIEW_CORNER)
read_db $results/6_final.odb

set liberty_corner [dict get {slow SS typical TT fast FF} $corner]
source flow/common/read_liberty.tcl
set ::clock_tree_built 1
read_sdc constraints/mic_tile_views.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mic_tile_$corner $results/mic_tile_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/mic_tile.lef
}
