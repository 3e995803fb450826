# ============================================================================
# views.tcl  Abstract and timing view of the top for one corner
# ============================================================================
#
# One corner a session: with several loaded, each view gets the slow
# clock-to-output. The views' constraints leave out the port drivers, which
# write_timing_model would count into every arc.

set results $::env(TOP_BUILD)/results/asap7/tucana_mic/base
set corner  $::env(TOP_VIEW_CORNER)
read_db $results/6_final.odb

set liberty_corner [dict get {slow SS typical TT fast FF} $corner]
source flow/common/read_liberty.tcl
read_liberty [dict get [list slow $::env(TILE_LIB_SLOW) typical $::env(TILE_LIB_TYPICAL) \
  fast $::env(TILE_LIB_FAST)] $corner]
read_liberty $::env(SRAM_LIB)
set ::clock_tree_built 1
read_sdc constraints/tucana_mic_views.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tucana_mic_$corner $results/tucana_mic_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/tucana_mic.lef
}
