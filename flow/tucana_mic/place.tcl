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

# Mirroring, and the repair on global-route parasitics, run in a session of
# their own (place_finish.tcl)
write_db $build/5_place_legal.odb
