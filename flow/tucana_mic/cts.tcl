# ============================================================================
# cts.tcl  Clock trees and timing repair of the top
# ============================================================================

set build   $::env(TOP_BUILD)
set reports $build/reports
read_db $build/5_spares.odb

set macro_liberty_slow [list $::env(TILE_LIB_SLOW) $::env(SRAM_LIB)]
set macro_liberty_fast [list $::env(TILE_LIB_FAST) $::env(SRAM_LIB)]
source flow/common/read_corners.tcl
read_sdc constraints/tucana_mic_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires go on M5 and above, whose resistance is well below the
# platform's clock wire estimate
set_wire_rc -clock -layer M5

set_dont_use $::env(TOP_DONT_USE_PLACED)

# Hold repair may use the delay cells, which give three times a small
# buffer's delay for 1.4 times its area
unset_dont_use $::env(TOP_HOLD_DELAY_CELLS)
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
# Input port registers off the tree
# ----------------------------------------------------------------------------
# The eq_data and eq_valid inputs have 0 ps of minimum input delay against
# the mean register arrival, with no common path credit between the
# reference register's early arrival and an input register's late one. On
# run P10's tree an input register at the mean missed hold at FF by about
# 35 ps on placement parasitics, and the inputs took 1,554 delay cells.
# These registers join leaves of their own once the tree is built, clocked
# early within the port skew limit.

source flow/tucana_mic/port_clocks.tcl
set root_net [[$block findBTerm clk] getNet]
set input_clock_pins {}
foreach pin [dict values [input_register_clocks]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getNet] ne $root_net} continue
  lappend input_clock_pins [list $iterm $pin]
  $iterm disconnect
}
puts "CTS: [llength $input_clock_pins] input port registers off the tree"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The tiles are macro sinks, balanced by the insertion that their timing
# views give. The dummy loads that balance a tree are inverters without a
# layout in this database, so the trees are balanced by buffers alone. The
# tree may place its buffers over a tile's outline, since the band leaves
# only the channels and strips free, and avoiding the tiles unbalanced the
# west end by 80 ps. Detailed placement then moves those buffers into the
# nearest rows.

clock_tree_synthesis \
  -buf_list $::env(TOP_CLOCK_BUFFERS) \
  -root_buf $::env(TOP_CLOCK_ROOT_BUFFER) \
  -tree_buf $::env(TOP_CLOCK_TREE_BUFFER) \
  -sink_clustering_buffer $::env(TOP_CLOCK_LEAF_BUFFER) \
  -sink_clustering_enable \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets \
  {*}$::env(TOP_CTS_ARGS)

# ----------------------------------------------------------------------------
# Tree drivers beside their loads
# ----------------------------------------------------------------------------
# The builder puts each branch buffer at its branch point. Where the tiles
# leave a region's registers only in the strips and channels, that point can
# lie far from every load: in run P9 one buffer at (83.6, 111.5) um drove 20
# leaves from x = 17.5 um, 0.126 ns of slew at the far leaf. A driver whose
# farthest load lies beyond the reach moves to the centre of its loads.

set reach [expr {$::env(TOP_CLOCK_DRIVER_REACH) * [$block getDbUnitsPerMicron]}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] driver_x driver_y
  set xs {}
  set ys {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $farthest} { set farthest $distance }
  }
  if {$farthest <= $reach || [llength $xs] < 2} continue
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setLocation $centre_x $centre_y
  incr moved
}
puts "CTS: $moved tree drivers moved to the centre of their loads"
detailed_placement

# Port budgets follow the tree once it is built, measured on its parasitics
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc constraints/tucana_mic_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Register leaves of the tree
# ----------------------------------------------------------------------------

proc ungated_clock_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc driver_arrival {inst} {
  return [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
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

# ----------------------------------------------------------------------------
# Input port register leaves
# ----------------------------------------------------------------------------
# The input registers, west to east along the north strip, form clusters of
# at most TOP_INPUT_CLOCK_CLUSTER registers within TOP_INPUT_CLOCK_DIAMETER
# um, each with a leaf buffer at its centre, first driven as a sibling of
# the nearest register leaf. Each round then tries, for each leaf buffer,
# the register tree net with a pin within TOP_INPUT_CLOCK_REACH um whose
# arrival at that pin, corrected by the previous tries, is predicted to
# give its earliest register a lead over the reference register at SS
# nearest to TOP_INPUT_CLOCK_LEAD less 3 ps, and reads the lead. Each leaf
# buffer keeps the net tried that gave the largest lead within the limit.
# The builder's levels are 20 to 60 ps apart at SS, too coarse to climb one
# by one (top placement record, section 21).
#
# A net is within reach by its pin nearest the buffer, where the buffer's
# wire would join it, not by its driver. On the main line's placement (run
# SK1) the drivers of the two nets that suit the leaves of word_data[207]
# to [224] stood 71 to 76 um from them and their nets passed within 43 to
# 47 um.
# Measured to the drivers, those leaves found no net between 36 ps behind
# the reference and 56 ps ahead, kept the net 36 ps behind, and their
# registers stayed 46.3 ps after the mean although the SLVT step below
# had swapped every driver up to the fifth level.

proc cluster_centre {registers} {
  set xs {}
  set ys {}
  foreach register $registers {
    lassign [[lindex $register 0] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

set ordered {}
foreach entry $input_clock_pins {
  lassign [[lindex $entry 0] getAvgXY] found x y
  lappend ordered [list $x $y $entry]
}
set diameter [expr {$::env(TOP_INPUT_CLOCK_DIAMETER) * [$block getDbUnitsPerMicron]}]
set clusters {}
set members {}
foreach entry [lsort -real -index 0 $ordered] {
  lassign $entry x y register
  if {[llength $members]} {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set span [expr {max([tcl::mathfunc::max {*}$xs], $x) - min([tcl::mathfunc::min {*}$xs], $x) \
                  + max([tcl::mathfunc::max {*}$ys], $y) - min([tcl::mathfunc::min {*}$ys], $y)}]
    if {[llength $members] >= $::env(TOP_INPUT_CLOCK_CLUSTER) || $span > $diameter} {
      lappend clusters [lmap member $members {lindex $member 2}]
      set members {}
    }
  }
  lappend members [list $x $y $register]
}
if {[llength $members]} { lappend clusters [lmap member $members {lindex $member 2}] }

proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set input_buffer_master [[ord::get_db] findMaster $::env(TOP_INPUT_CLOCK_BUFFER)]
set input_leaves {}
set index 0
foreach registers $clusters {
  lassign [cluster_centre $registers] centre_x centre_y
  set buffer [odb::dbInst_create $block $input_buffer_master input_clock_buffer_$index]
  set net [odb::dbNet_create $block input_clock_net_$index]
  $net setSigType CLOCK
  $buffer setLocation $centre_x $centre_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach register $registers { [lindex $register 0] connect $net }
  set parent [[[net_driver [nearest_leaf $leaves $centre_x $centre_y]] findITerm A] getNet]
  [$buffer findITerm A] connect $parent
  lappend input_leaves [list $buffer $registers $parent]
  incr index
}
puts "CTS: [llength $input_leaves] input port register leaves"

# Register tree nets, with the pins of the tree on each: its driver and
# its loads other than the input leaf buffers
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![ungated_clock_net $net]} continue
  set points {}
  foreach iterm [$net getITerms] {
    if {[string match input_clock_buffer_* [[$iterm getInst] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y [$iterm getInst] [$iterm getMTerm]]
  }
  lappend tree_nets [list $net $points]
}

proc leaf_leads {registers reference_arrival} {
  set leads {}
  foreach register $registers {
    lappend leads [expr {$reference_arrival - [clock_arrival [lindex $register 1]]}]
  }
  return [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# The tree nets within reach of each leaf buffer, each with its pin
# nearest the buffer, where the buffer's wire would join the net
set reach [expr {$::env(TOP_INPUT_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]
set candidates [dict create]
set joins [dict create]
foreach leaf $input_leaves {
  set buffer [lindex $leaf 0]
  lassign [$buffer getLocation] buffer_x buffer_y
  dict set candidates $buffer {}
  foreach entry $tree_nets {
    lassign $entry net points
    set nearest ""
    set nearest_distance 0
    foreach point $points {
      lassign $point x y inst mterm
      set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest "[$inst getName]/[$mterm getName]"
        set nearest_distance $distance
      }
    }
    if {$nearest_distance > $reach} continue
    dict lappend candidates $buffer [list $net $nearest]
    dict set joins $nearest 1
  }
}

set target [expr {$::env(TOP_INPUT_CLOCK_LEAD) - 3}]
set tried [dict create]
set errors [dict create]
set rounds $::env(TOP_INPUT_CLOCK_ROUNDS)
for {set round 0} {$round <= $rounds} {incr round} {
  estimate_parasitics -placement
  set reference_arrival [clock_arrival [lindex [at_mean_arrival clk] end]]
  set arrivals [dict create]
  foreach pin [dict keys $joins] {
    dict set arrivals $pin [clock_arrival [get_pins $pin]]
  }
  foreach leaf $input_leaves {
    lassign $leaf buffer registers first
    set input_net [[$buffer findITerm A] getNet]
    lassign [leaf_leads $registers $reference_arrival] least most
    if {[dict exists $tried $buffer $input_net]} {
      lassign [dict get $tried $buffer $input_net] read predicted
      if {$read eq ""} { dict lappend errors $buffer [expr {$most - $predicted}] }
    }
    dict set tried $buffer $input_net [list $most $most]
    if {$round == $rounds} continue
    # Delay from the buffer's input to its earliest register
    set above [expr {$reference_arrival - $most - [clock_arrival [get_pins [$buffer getName]/A]]}]
    set error 0.0
    if {[dict exists $errors $buffer]} {
      set list [dict get $errors $buffer]
      set error [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    }
    set best ""
    set best_lead 0
    foreach candidate [dict get $candidates $buffer] {
      lassign $candidate net pin
      if {[dict exists $tried $buffer $net]} continue
      set lead [expr {$reference_arrival - [dict get $arrivals $pin] - $above + $error}]
      if {$best eq "" || abs($lead - $target) < abs($best_lead - $target)} {
        set best $net
        set best_lead $lead
      }
    }
    if {$best eq ""} continue
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    dict set tried $buffer $best [list "" $best_lead]
  }
  puts "CTS: input leaves, round $round"
}

# Each leaf buffer takes the net tried with the largest lead within the
# limit, or its first net. Leaves that move together load the nets above
# them and move the mean, so a leaf still beyond the limit steps down to
# the tried net of the next smaller lead, until none is beyond.
proc settle_leaf {buffer first tried ceiling} {
  set best $first
  set best_lead -1e9
  dict for {net entry} $tried {
    set lead [lindex $entry 0]
    if {$lead eq "" || $lead >= $ceiling} continue
    if {$lead > $best_lead} {
      set best $net
      set best_lead $lead
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  return $best_lead
}
set chosen [dict create]
foreach leaf $input_leaves {
  lassign $leaf buffer registers first
  dict set chosen $buffer [settle_leaf $buffer $first [dict get $tried $buffer] \
                             [expr {$::env(TOP_INPUT_CLOCK_LEAD) + 1e-6}]]
}
for {set round 0} {$round < $::env(TOP_INPUT_CLOCK_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set reference_arrival [clock_arrival [lindex [at_mean_arrival clk] end]]
  set stepped 0
  foreach leaf $input_leaves {
    lassign $leaf buffer registers first
    lassign [leaf_leads $registers $reference_arrival] least most
    if {$most <= $::env(TOP_INPUT_CLOCK_LEAD)} continue
    dict set chosen $buffer [settle_leaf $buffer $first [dict get $tried $buffer] [dict get $chosen $buffer]]
    incr stepped
  }
  puts "CTS: input leaves, $stepped stepped down"
  if {$stepped == 0} break
}
estimate_parasitics -placement
set reference_arrival [clock_arrival [lindex [at_mean_arrival clk] end]]
set leads {}
foreach leaf $input_leaves {
  lappend leads {*}[leaf_leads [lindex $leaf 1] $reference_arrival]
}
puts [format "CTS: input port registers lead the reference by %.1f to %.1f ps at SS" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# ----------------------------------------------------------------------------
# SRAM clock pins ahead of the registers
# ----------------------------------------------------------------------------
# Each SRAM takes its clock through a buffer of its own beside its clock
# pin, driven from the first tree net upstream of the SRAM's nearest
# ungated leaf at which the SRAM leads that leaf by TOP_SRAM_CLOCK_LEAD.
# The SRAM's 50 ps hold on its write inputs then needs fewer delay cells,
# and its read gains the same time. The buffer keeps the SRAM's 25 fF pin
# off the tree net.

set sram_buffer_master [[ord::get_db] findMaster $::env(TOP_SRAM_CLOCK_BUFFER)]
set index 0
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
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  set buffer_net [odb::dbNet_create $block sram_clock_net_$index]
  $buffer_net setSigType CLOCK
  $buffer setLocation [expr {[$box xMax] + 1000}] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $buffer_net
  [$sram findITerm clk] connect $buffer_net
  set sram_pin [get_pins [$sram getName]/clk]
  set leaf_driver [net_driver $best]
  set net [[$leaf_driver findITerm A] getNet]
  while {1} {
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set lead [expr {[driver_arrival $leaf_driver] - [get_property $sram_pin arrival_max_rise]}]
    if {$lead >= $::env(TOP_SRAM_CLOCK_LEAD)} break
    set driver [net_driver $net]
    set upstream [net_driver [[$driver findITerm A] getNet]]
    if {$upstream eq "" || ![string match BUF* [[$upstream getMaster] getName]]} break
    [$buffer findITerm A] disconnect
    set net [[$driver findITerm A] getNet]
  }
  puts [format "CTS: %s clocked from %s, %.1f ps ahead of leaf %s" [$sram getName] [$net getName] $lead [$best getName]]
  incr index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Port register leaf drivers
# ----------------------------------------------------------------------------
# The specification holds every port register within 5% of the period of
# the mean register arrival, and the base keeps a reserve under that for
# metal-only changes. The tree drivers of each port register later than
# TOP_PORT_CLOCK_RESERVE after the mean at SS, from its leaf up the given
# number of levels, take the SLVT flavour of the same buffer, before timing
# repair sees the tree. The input registers' own leaf buffers count as tree
# drivers, and so do the scan ports' retiming registers, which run P13's
# tree stage left 53.2 ps after the mean. The step reads the tree once the
# SRAM buffers load it and detailed placement has moved its buffers: on
# run P13's placement, the worst port register read 35.9 ps from the mean
# ahead of those steps, and the egress registers of one leaf 41.4 ps after.

estimate_parasitics -placement
report_worst_slack -max -digits 1

set port_registers [concat [port_register_clocks] [scan_port_register_clocks]]
report_port_skew "after the tree" $port_registers

# Each round climbs from each register still beyond the reserve past the
# drivers already SLVT, and swaps the next given number of levels. On run
# P13's placement one round left egress registers 40.2 ps after the mean,
# and two left every port register within 36.7 ps of it.
for {set round 0} {$round < $::env(TOP_PORT_CLOCK_ROUNDS)} {incr round} {
  lassign [port_skews $port_registers] mean skews
  set port_drivers [dict create]
  foreach pin $port_registers {
    if {[dict get $skews [get_full_name $pin]] < $::env(TOP_PORT_CLOCK_RESERVE)} continue
    set buffer [driver_of $pin]
    set level 0
    while {$level < $::env(TOP_PORT_CLOCK_LEVELS)} {
      if {![regexp {^(clkbuf_|input_clock_buffer_)} [get_full_name $buffer]]} break
      if {[string match *_SL [get_property $buffer ref_name]]} {
        set buffer [driver_of [get_pins -of_objects $buffer -filter "direction==input"]]
        continue
      }
      dict set port_drivers [get_full_name $buffer] $buffer
      set buffer [driver_of [get_pins -of_objects $buffer -filter "direction==input"]]
      incr level
    }
  }
  set swaps 0
  dict for {name cell} $port_drivers {
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp {^(BUFx[0-9]+f?_ASAP7_75t_)L$} [[$inst getMaster] getName] -> stem]} continue
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    incr swaps
  }
  puts "CTS: round $round, $swaps port register tree drivers take the SLVT flavour"
  if {$swaps == 0} break
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_port_skew "with SLVT drivers" $port_registers
}

# The reference register of the port budgets, nearest the mean once the
# input registers lead, chosen on the parasitics of the tree as it is now
estimate_parasitics -placement
read_sdc constraints/tucana_mic_func.sdc
set_propagated_clock [all_clocks]
report_clock_skew -digits 1
report_clock_latency -digits 1 > $reports/6_cts_latency.txt

# ----------------------------------------------------------------------------
# Scan chain order
# ----------------------------------------------------------------------------
# Neighbours on a chain share a leaf where they can, ahead of hold repair.
# Run P10 held 2,030 delay cells on scan paths.
source flow/common/scan_reorder.tcl
puts "CTS: [reorder_scan_chains] scan flops change neighbour"
estimate_parasitics -placement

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
report_port_skew "after repair" $port_registers
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $reports/6_cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/6_cts_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
