# ============================================================================
# place.tcl  Repair and detailed placement of the top
# ============================================================================

set build   $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
read_db $build/5_1_global.odb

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

# ----------------------------------------------------------------------------
# Buffers at tile outputs
# ----------------------------------------------------------------------------
# A tile output whose net spans more than 100 um (the scan chains that pass
# through to the east ports) gets a buffer beside its pin, so that the tile
# drives a short stub. Repair cannot size a macro's driver.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pin_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mic_tile"} continue
  set tile [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span < 100} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    if {[$pin xMin] <= [$tile xMin]} {
      set x [expr {[$tile xMin] / double($dbu) - 2.0}]
    } elseif {[$pin yMax] >= [$tile yMax]} {
      set y [expr {[$tile yMax] / double($dbu) + 2.0}]
    } else {
      set y [expr {[$tile yMin] / double($dbu) - 2.0}]
    }
    insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
      -buffer_name tile_pin_buffer_$pin_buffers -net_name tile_pin_net_$pin_buffers
    incr pin_buffers
  }
}
puts "Place: $pin_buffers buffers at tile outputs"

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis gives each constant one tie cell for the whole die. Each tied
# pin gets one of its own beside it: in run P6 a single TIEHI drove 19 pins
# across the die, the reset synchronizers' among them, at 2.1 ns of slew.

set tie_ports {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      lappend tie_ports [$master getName]/[$mterm getName]
    }
  }
}
foreach port [lsort -unique $tie_ports] {
  repair_tie_fanout -separation $::env(TOP_TIE_SEPARATION) $port
}
set tie_count 0
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    incr tie_count
  }
}
puts "Place: $tie_count tie cells"

# ----------------------------------------------------------------------------
# Repair on placement parasitics
# ----------------------------------------------------------------------------
# Scan enable is left free while the design is repaired, so that its tree
# and the chain nets are buffered too. Setup is repaired in the functional
# mode as written, since the APB clock's delay on scan enable would read as
# a crossing into clk.

estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 120
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0

detailed_placement
optimize_mirroring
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
