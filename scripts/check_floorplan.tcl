# ============================================================================
# check_floorplan.tcl  Holds the placed tile to its floorplan and scan targets
# ============================================================================
#
# openroad -exit -no_init scripts/check_floorplan.tcl, with
#   TILE_CHECK_SETTINGS   the flow's settings (flow/mic_tile/settings.mk)
#   TILE_CHECK_FLOORPLAN  the floorplan database (2_floorplan.odb)
#   TILE_CHECK_DB         the placed database (5_place.odb)
#   TILE_CHECK_SLICE_MAP  the slice map, flow/mic_tile/slice_map.tsv if unset
#   TILE_CHECK_SPARE_MAP  the spare map of the placed database, if it has spares
# Every failure is listed, then the script stops with an error.

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
# The outline is rounded up to whole sites and pairs of rows, which lowers
# utilization by at most 0.6 points at this size, so it may lie up to one
# point under the target and never over it (0.05 for rounding of areas).
set target_utilization  58.0
set utilization_below   1.0
set utilization_above   0.05
set target_top_layer    M5
set target_chains       4
set lanes               8

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# ----------------------------------------------------------------------------
# Settings of the flow
# ----------------------------------------------------------------------------
set settings {}
set file [open $::env(TILE_CHECK_SETTINGS)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

foreach name {TILE_UTILIZATION TILE_MAX_ROUTING_LAYER TILE_STRAP_LAYER TILE_PIN_LAYER_LANES TILE_PIN_LAYER_WEST TILE_SCAN_CHAINS} {
  if {![dict exists $settings $name]} {
    fail "settings: $name is not set"
    dict set settings $name ""
  }
}

set tech_db [odb::dbDatabase_create]
odb::read_db $tech_db $::env(TILE_CHECK_FLOORPLAN)
set tech [$tech_db getTech]
proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return 99
  }
  return [$layer getRoutingLevel]
}
set top_level [layer_level $target_top_layer]

if {[dict get $settings TILE_UTILIZATION] != $target_utilization} {
  fail "settings: TILE_UTILIZATION is [dict get $settings TILE_UTILIZATION], the target is $target_utilization"
}
if {[dict get $settings TILE_MAX_ROUTING_LAYER] ne $target_top_layer} {
  fail "settings: TILE_MAX_ROUTING_LAYER is [dict get $settings TILE_MAX_ROUTING_LAYER], tiles route to $target_top_layer"
}
if {[dict get $settings TILE_STRAP_LAYER] ne $target_top_layer} {
  fail "settings: TILE_STRAP_LAYER is [dict get $settings TILE_STRAP_LAYER], the supply pins belong on $target_top_layer"
}
foreach name {TILE_PIN_LAYER_LANES TILE_PIN_LAYER_WEST} {
  if {[layer_level [dict get $settings $name]] > $top_level} {
    fail "settings: $name is [dict get $settings $name], above $target_top_layer"
  }
}
if {[dict get $settings TILE_SCAN_CHAINS] != $target_chains} {
  fail "settings: TILE_SCAN_CHAINS is [dict get $settings TILE_SCAN_CHAINS], the tile has $target_chains chains"
}

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
# Cells as synthesized, each flop with the growth of its SDFH twin, and taps
set floorplan [[$tech_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$tech_db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set used [expr {$used + $area}]
}
set core [$floorplan getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "Floorplan check: core %.3f x %.3f um, utilization at floorplan %.2f%%" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $utilization]
if {$utilization > $target_utilization + $utilization_above || $utilization < $target_utilization - $utilization_below} {
  fail [format "utilization at floorplan %.2f%%, outside %.2f to %.2f%%" $utilization \
    [expr {$target_utilization - $utilization_below}] [expr {$target_utilization + $utilization_above}]]
}

# ----------------------------------------------------------------------------
# Placed tile
# ----------------------------------------------------------------------------
read_db $::env(TILE_CHECK_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
if {[$die dx] != [[$floorplan getDieArea] dx] || [$die dy] != [[$floorplan getDieArea] dy]} {
  fail "placed outline differs from the floorplan's"
}

set placed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed [expr {$placed + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    fail "macro [$inst getName]: the tile holds no macro"
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail "cell [$inst getName] is not placed"
  }
}
puts [format "Floorplan check: placed utilization %.2f%% (not a target)" \
  [expr {100.0 * $placed * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]

# ----------------------------------------------------------------------------
# Pins: sides, lanes, layers and strap keep-outs
# ----------------------------------------------------------------------------
set sides {
  north {clk rst_n raw_data* raw_valid raw_last dly_data* dly_valid dly_first dly_change}
  south {out_data* out_dec* out_valid}
  west  {tile_index* cfg_* acc_* est_* scan_*}
}
set lane_width [expr {[$core dx] / double($lanes)}]

# M5 strap spans, from the supply nets' special wires
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      if {[$layer getRoutingLevel] > $top_level} {
        fail "supply [$net getName] has a shape on [$layer getName], above $target_top_layer"
      }
      if {[$layer getName] eq [dict get $settings TILE_STRAP_LAYER] && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail "supply pin $net is missing"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $target_top_layer} {
        fail "supply pin $net on [[$box getTechLayer] getName], not $target_top_layer"
      }
    }
  }
}

set pins 0
set order {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    fail "pin $name belongs to no side"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "pin $name has [llength $bpins] shapes"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} {
    fail "pin $name on [$layer getName], above $target_top_layer"
  }
  set on_side [dict create \
    north [expr {[$box yMax] == [$die yMax]}] \
    south [expr {[$box yMin] == [$die yMin]}] \
    west  [expr {[$box xMin] == [$die xMin]}]]
  if {![dict get $on_side $side]} {
    fail "pin $name is not on the $side edge"
  }

  # Lane of a data bit, and clearance from the straps of the same layer
  if {$side in {north south}} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {[regexp {^(raw_data|dly_data|out_data)\[(\d+)\]$} $name -> bus bit]} {
      set lane [expr {$bit / 12}]
    } elseif {[regexp {^out_dec\[(\d+)\]$} $name -> bit]} {
      set lane [expr {$bit / 2}]
    } else {
      set lane ""
    }
    if {$lane ne ""} {
      set low  [expr {[$core xMin] + $lane * $lane_width}]
      set high [expr {$low + $lane_width}]
      if {$centre < $low || $centre > $high} {
        fail "pin $name is outside lane $lane"
      }
      dict lappend order [regsub {\[\d+\]$} $name {}] [list $bit $centre]
    }
    if {[$layer getName] eq [dict get $settings TILE_STRAP_LAYER]} {
      foreach span $straps {
        if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
          fail "pin $name overlaps a supply strap"
          break
        }
      }
    }
  }
  incr pins
}

# Bits from west to east in bit order
dict for {bus bits} $order {
  set previous -1e12
  foreach entry [lsort -integer -index 0 $bits] {
    if {[lindex $entry 1] <= $previous} {
      fail "pins of $bus are out of bit order at bit [lindex $entry 0]"
      break
    }
    set previous [lindex $entry 1]
  }
}
puts "Floorplan check: $pins pins on their sides, [llength $straps] strap shapes kept clear"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# From each scan input through SI and QN, and through buffers and
# inverters, to its scan output
proc next_on_chain {net} {
  set found {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

set on_chain {}
set lengths {}
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  $bterm getName
}]]
if {[llength $chain_ports] != $target_chains} {
  fail "[llength $chain_ports] scan inputs, the tile has $target_chains chains"
}
foreach scan_in $chain_ports {
  regexp {\[(\d+)\]} $scan_in -> chain
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set clocks {}
  set end ""
  while {$net ne "NULL" && $length <= 100000} {
    set next [next_on_chain $net]
    if {[llength $next] != 1} {
      fail "chain $chain: [llength $next] successors after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      fail "chain $chain: [$object getName] is on a chain twice"
      break
    }
    dict set on_chain [$object getName] $chain
    dict set clocks [clock_port $object] 1
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from $scan_in ends at '$end', not scan_out\[$chain\]"
  }
  if {[dict size $clocks] != 1} {
    fail "chain $chain mixes clocks [dict keys $clocks]"
  }
  lappend lengths $length
  puts "Floorplan check: chain $chain, $length flops on clock [dict keys $clocks]"
}

# Spare flops stay out of every chain. Those of the spare map, by name and
# with the spare master, are set aside; the map must describe the database.
set spare_flops {}
set spare_map ""
if {[info exists ::env(TILE_CHECK_SPARE_MAP)] && $::env(TILE_CHECK_SPARE_MAP) ne ""} {
  set spare_map $::env(TILE_CHECK_SPARE_MAP)
}
source scripts/spare_map.tcl
if {$spare_map eq ""} {
  set named [::spare_map::named_spares [lmap inst [$block getInsts] {$inst getName}]]
  if {[llength $named]} {
    fail "[llength $named] cells are named as spares ([lindex $named 0] first) but TILE_CHECK_SPARE_MAP is not set"
  }
} elseif {[catch {::spare_map::read $spare_map} spare_cells]} {
  fail $spare_cells
} else {
  set masters {}
  dict for {name entry} $spare_cells {
    set inst [$block findInst $name]
    dict set masters $name [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
  }
  foreach problem [::spare_map::compare $spare_cells $masters] {
    fail $problem
  }
  dict for {name entry} $spare_cells {
    if {[lindex $entry 2] eq "flop"} {
      dict set spare_flops $name 1
    }
  }
}

set scan_flops 0
set spares_set_aside 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    fail "flop [$inst getName] is no scan flop"
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
    set name [$inst getName]
    set spare [expr {[dict exists $spare_flops $name] && $master eq [lindex [dict get $spare_cells $name] 1]}]
    if {$spare && [dict exists $on_chain $name]} {
      fail "spare flop $name is on chain [dict get $on_chain $name]"
    } elseif {$spare} {
      incr spares_set_aside
    } elseif {![dict exists $on_chain $name]} {
      fail "scan flop $name is on no chain"
    }
  }
}
if {$spare_map eq ""} {
  puts "Floorplan check: spares set aside: 0 (no spare map)"
} else {
  puts "Floorplan check: spares set aside: $spares_set_aside spare flops on no chain (map $spare_map)"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains are unbalanced: $lengths"
}
puts "Floorplan check: $scan_flops scan flops, [dict size $on_chain] on chains"

# ----------------------------------------------------------------------------
# Lane registers in their slices
# ----------------------------------------------------------------------------
set map_file [expr {[info exists ::env(TILE_CHECK_SLICE_MAP)] ? $::env(TILE_CHECK_SLICE_MAP) : "flow/mic_tile/slice_map.tsv"}]
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  dict lappend registers $name $inst
}
set rows [lsort -integer -decreasing [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set sliced 0
set file [open $map_file]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign [split $line \t] register lane column order
  if {![dict exists $registers $register] || [llength [dict get $registers $register]] != 1} {
    fail "slice: $register is not one instance"
    continue
  }
  set inst [dict get $registers $register]
  set box  [$inst getBBox]
  set low  [expr {[$core xMin] + $lane * $lane_width}]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "slice: $register is not fixed"
  }
  if {[$box xMin] < $low || [$box xMax] > $low + $lane_width} {
    fail "slice: $register lies outside lane $lane"
  }
  if {[$box yMin] != [lindex $rows $order]} {
    fail "slice: $register is not on row $order"
  }
  incr sliced
}
close $file
puts "Floorplan check: $sliced lane registers fixed in their slices"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] floorplan check failures"
}
puts "PASS floorplan, pins, layers, scan chains and slices"
