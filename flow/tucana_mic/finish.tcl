# ============================================================================
# finish.tcl  Fill, extraction and final database of the top
# ============================================================================

set build   $::env(TOP_BUILD)
set reports $build/reports
set results $build/results/asap7/tucana_mic/base
file mkdir $results
read_db $build/7_eco.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fillers {}
foreach flavour $::env(ASAP7_USE_VT) {
  set tag [string map {VT {}} $flavour]
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

source flow/common/final_names.tcl

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------
set macro_liberty_slow [list $::env(TILE_LIB_SLOW) $::env(SRAM_LIB)]
set macro_liberty_fast [list $::env(TILE_LIB_FAST) $::env(SRAM_LIB)]
source flow/common/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/tucana_mic_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef

report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $reports/8_final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/8_final_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_design_area
report_cell_usage -file $reports/8_final_cells.txt
