# ============================================================================
# floorplan.tcl  Outline, rows, taps and pins of mic_tile
# ============================================================================

set build $::env(TILE_BUILD)
read_db $build/1_synth.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline, rows and taps from the synthesized cells and their scan growth
# ----------------------------------------------------------------------------
# Each flop becomes the SDFH of its drive and flavour in the scan stage
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flops
  }
}

set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set aspect      $::env(TILE_ASPECT)
set margin      $::env(TILE_CORE_MARGIN)
set site_width  0.054
set row_height  0.27

# The taps of a first outline are counted in, and the outline is made again.
# The core spans whole sites and pairs of rows, so that rails alternate alike.
set tap_area 0.0
foreach pass {first final} {
  set core_area   [expr {($cell_area + $scan_growth + $tap_area) / $utilization}]
  set core_width  [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_area / $core_width / (2 * $row_height)) * 2 * $row_height}]
  set die_width   [expr {$core_width + 2 * $margin}]
  set die_height  [expr {$core_height + 2 * $margin}]

  initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t

  tapcell \
    -distance $::env(TILE_TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "TAPCELL_ASAP7_75t_L"} {
      set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  if {$pass eq "first"} {
    tapcell_ripup
  }
}

set used [expr {$cell_area + $scan_growth + $tap_area}]
puts "Floorplan: $flops flops, cells [format %.1f $cell_area] um2, scan growth [format %.1f $scan_growth] um2, taps [format %.1f $tap_area] um2"
puts "Floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, [format %.1f [expr {$core_width * $core_height}]] um2, utilization [format %.2f [expr {100 * $used / ($core_width * $core_height)}]]%"
puts "Floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um"
if {$used / ($core_width * $core_height) > $utilization} {
  error "floorplan utilization above $::env(TILE_UTILIZATION)%"
}

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Lane i owns the i-th eighth of the core width on both long edges, with
# its bits in order from west to east. Lane pins keep clear of the M5
# straps, which run the whole core height.
set core_left   $margin
set lane_width  [expr {$core_width / 8.0}]
set spread      $::env(TILE_LANE_PIN_SPREAD)
set spacing     $::env(TILE_PIN_SPACING)

set lane_layer  [[ord::get_db_tech] findLayer $::env(TILE_PIN_LAYER_LANES)]
set west_layer  [[ord::get_db_tech] findLayer $::env(TILE_PIN_LAYER_WEST)]

# Strap keep-outs, with one pitch of the pin layer either side. The strap
# offset counts to the centre of the first strap of a pair.
set lane_pitch  [expr {[$lane_layer getPitchX] / double($dbu)}]
set strap_pair  [expr {2 * $::env(TILE_STRAP_WIDTH) + $::env(TILE_STRAP_SPACING)}]
set keepouts {}
for {set x [expr {$core_left + $::env(TILE_STRAP_OFFSET) - $::env(TILE_STRAP_WIDTH) / 2.0}]} {$x < $core_left + $core_width} {set x [expr {$x + $::env(TILE_STRAP_PITCH)}]} {
  lappend keepouts [list [expr {$x - $lane_pitch}] [expr {$x + $strap_pair + $lane_pitch}]]
}

# Tracks of a layer along one edge, from its track grid
proc edge_tracks {layer direction low high} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$direction eq "x"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set tracks {}
  foreach position $positions {
    set um [expr {$position / double($dbu)}]
    if {$um >= $low && $um <= $high} {
      lappend tracks $um
    }
  }
  return $tracks
}

# Puts each pin on the free track nearest its wanted place, keeping
# the given spacing in tracks and clear of the keep-outs. Tracks taken on
# an edge stay taken for later calls. With ordered set, each pin goes east
# of the one before, so a bus keeps its bit order around the keep-outs.
proc place_edge_pins {wanted tracks spacing keepouts layer edge fixed {ordered 0}} {
  global taken_tracks
  if {![info exists taken_tracks($edge)]} {
    set taken_tracks($edge) {}
  }
  set taken $taken_tracks($edge)
  set previous -1
  foreach {name position} $wanted {
    set best -1
    set best_distance 1e9
    set first [expr {$ordered ? $previous + 1 : 0}]
    for {set index $first} {$index < [llength $tracks]} {incr index} {
      set track [lindex $tracks $index]
      set distance [expr {abs($track - $position)}]
      if {$distance >= $best_distance} continue
      set clear 1
      foreach keepout $keepouts {
        if {$track >= [lindex $keepout 0] && $track <= [lindex $keepout 1]} {
          set clear 0
          break
        }
      }
      foreach other $taken {
        if {abs($other - $index) < $spacing} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "no free track for pin $name on the $edge edge"
    }
    lappend taken $best
    set previous $best
    set track [lindex $tracks $best]
    if {$edge eq "west"} {
      set location [list 0 $track]
    } elseif {$edge eq "north"} {
      set location [list $track $fixed]
    } else {
      set location [list $track 0]
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -force_to_die_boundary -placed_status
  }
  set taken_tracks($edge) $taken
}

# North edge: raw then delayed samples of each lane, then the word flags,
# clock and reset at the centre, which is also the boundary of lanes 3 and
# 4. Placed first, the centre pins pushed lane 3's last pin 0.56 um into
# lane 4 on the core of run T5.
set north_tracks [edge_tracks $lane_layer x [expr {$core_left + 0.5}] [expr {$core_left + $core_width - 0.5}]]
set wanted {}
for {set lane 0} {$lane < 8} {incr lane} {
  set names {}
  foreach bus {raw_data dly_data} {
    for {set bit [expr {12 * $lane}]} {$bit < 12 * $lane + 12} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  set lane_centre [expr {$core_left + ($lane + 0.5) * $lane_width}]
  set pitch [expr {$spread * $lane_width / [llength $names]}]
  for {set index 0} {$index < [llength $names]} {incr index} {
    lappend wanted [lindex $names $index] [expr {$lane_centre + ($index - ([llength $names] - 1) / 2.0) * $pitch}]
  }
}
place_edge_pins $wanted $north_tracks $spacing $keepouts $lane_layer north $die_height 1

set wanted {}
set centre [expr {$core_left + $core_width / 2.0}]
set centre_pins {clk rst_n raw_valid raw_last dly_valid dly_first dly_change}
set step [expr {$spacing * $lane_pitch}]
for {set index 0} {$index < [llength $centre_pins]} {incr index} {
  set offset [expr {($index + 1) / 2 * ($index % 2 ? -1 : 1) * $step}]
  lappend wanted [lindex $centre_pins $index] [expr {$centre + $offset}]
}
place_edge_pins $wanted $north_tracks $spacing $keepouts $lane_layer north $die_height

# South edge: corrected samples and decisions of each lane, valid at the
# centre
place_edge_pins [list out_valid $centre] $north_tracks $spacing $keepouts $lane_layer south 0

set wanted {}
for {set lane 0} {$lane < 8} {incr lane} {
  set names {}
  for {set bit [expr {12 * $lane}]} {$bit < 12 * $lane + 12} {incr bit} {
    lappend names "out_data\[$bit\]"
  }
  for {set bit [expr {2 * $lane}]} {$bit < 2 * $lane + 2} {incr bit} {
    lappend names "out_dec\[$bit\]"
  }
  set lane_centre [expr {$core_left + ($lane + 0.5) * $lane_width}]
  set pitch [expr {$spread * $lane_width / [llength $names]}]
  for {set index 0} {$index < [llength $names]} {incr index} {
    lappend wanted [lindex $names $index] [expr {$lane_centre + ($index - ([llength $names] - 1) / 2.0) * $pitch}]
  }
}
place_edge_pins $wanted $north_tracks $spacing $keepouts $lane_layer south 0 1

# West edge, north to south: position, configuration, accumulators,
# estimates and scan, evenly spread
set west_names {}
foreach pattern {tile_index* cfg_threshold* cfg_level* cfg_enable cfg_change acc_sum* acc_count* acc_valid est_value* est_level* est_valid scan_en scan_in* scan_out*} {
  set ports [get_ports $pattern]
  if {![llength $ports]} {
    error "no port matches $pattern"
  }
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  lappend west_names {*}[lsort -dictionary $names]
}
set west_tracks [edge_tracks $west_layer y [expr {$margin + 1.0}] [expr {$margin + $core_height - 1.0}]]
set top    [expr {$margin + $core_height - 1.0}]
set pitch  [expr {($core_height - 2.0) / ([llength $west_names] - 1)}]
set wanted {}
for {set index 0} {$index < [llength $west_names]} {incr index} {
  lappend wanted [lindex $west_names $index] [expr {$top - $index * $pitch}]
}
place_edge_pins $wanted $west_tracks $spacing {} $west_layer west 0

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

write_db $build/2_floorplan.odb
