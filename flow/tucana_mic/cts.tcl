# ============================================================================
# cts.tcl  Clock trees and timing repair of the top
# ============================================================================

set build   $::env(TOP_BUILD)
set reports $build/reports
read_db $build/5_place.odb

set macro_liberty_slow [list $::env(TILE_LIB_SLOW) $::env(SRAM_LIB)]
set macro_liberty_fast [list $::env(TILE_LIB_FAST) $::env(SRAM_LIB)]
source flow/common/read_corners.tcl
read_sdc constraints/tucana_mic_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires go on M5 and above, whose resistance is well below the
# platform's clock wire estimate
set_wire_rc -clock -layer M5

set_dont_use $::env(TOP_DONT_USE_PLACED)
set layers $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on the tiles' macro tree, and clock
# them far ahead of the registers that they feed. They join the register
# tree once it is built.

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
  set clock_pin [$inst findITerm clk]
  lappend srams [list $inst [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The tiles are macro sinks, balanced by the insertion that their timing
# views give. The dummy loads that balance a tree are inverters without a
# layout in this database, so the trees are balanced by buffers alone.

clock_tree_synthesis \
  -buf_list $::env(TOP_CLOCK_BUFFERS) \
  -root_buf $::env(TOP_CLOCK_ROOT_BUFFER) \
  -sink_clustering_enable \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets

# Each SRAM joins the nearest leaf net of the register tree that no clock
# gate drives
proc ungated_clock_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || ![ungated_clock_net $net]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0} continue
  lappend leaves [list $net {*}[$inst getLocation]]
}
foreach entry $srams {
  lassign $entry sram original_net
  set box [[$sram findITerm clk] getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$sram findITerm clk] connect $best
  puts "CTS: [$sram getName] clocked from [$best getName], [expr {$best_distance / 1000.0}] um from its pin"
}
detailed_placement

# Port budgets follow the tree once it is built
set ::clock_tree_built 1
read_sdc constraints/tucana_mic_func.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $reports/6_cts_latency.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Each mode is repaired as written. With scan enable free, its APB clock
# input delay would read as a crossing into every clk register.

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)

# Chain hold in the shift mode, which holds scan enable high
read_sdc constraints/tucana_mic_shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)
read_sdc constraints/tucana_mic_func.sdc
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

write_db $build/6_cts.odb
report_clock_latency -digits 1 > $reports/6_cts_latency_repaired.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $reports/6_cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/6_cts_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
