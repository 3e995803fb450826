# ============================================================================
# floorplan.tcl  Outline, tiles, SRAM columns and ports of the top
# ============================================================================

set build $::env(TOP_BUILD)
read_db $build/1_synth.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The band holds the tiles, so its height is the tile's. The strips add the
# same height north and south, and the width is five times the height. The
# band starts on a multiple of 2.16 um, where rows (0.27 um) and M4 tracks
# (0.048 um) meet, so the macro pins sit on tracks.

set site_width 0.054
set row_height 0.270
set row_step   2.160
set macro_step 0.432

set tile_master [$db findMaster mic_tile]
set sram_master [$db findMaster fakeram7_64x256]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

set core_margin [expr {4 * $row_height}]
set band_y      [snap_near [expr {$core_margin + $::env(TOP_STRIP_HEIGHT)}] $row_step]
set strip       [expr {$band_y - $core_margin}]
set die_height  [expr {2 * $band_y + $tile_height}]
set die_width   [snap_up [expr {5 * $die_height}] $site_width]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Band
# ----------------------------------------------------------------------------
# West to east: APB, T0, C0, T1, T2, T3, C1 with the estimator, T4, T5, T6,
# C2, T7, scan. Every SRAM column turns its pins east, into the channel that
# also faces the west pins of the next tile, and its back abuts the halo of
# the tile before it, which has no pins on that side. The tile to tile
# channels take what is left of the 5:1 outline up to 12 um, and the
# estimator channel the rest.

set halo        $::env(TOP_MACRO_HALO)
set channel     $::env(TOP_CHANNEL_WIDTH)
set back_gap    [expr {2 * $halo}]
set fixed_width [expr {2 * $core_margin + $::env(TOP_APB_WIDTH) + $::env(TOP_SCAN_WIDTH) \
                         + 8 * $tile_width + 3 * $sram_width + 3 * $channel + 3 * $back_gap \
                         + $::env(TOP_ESTIMATOR_WIDTH)}]
set spare        [expr {$die_width - $fixed_width}]
set tile_channel [expr {min($channel, $spare / 4.0)}]
set estimator    [expr {$::env(TOP_ESTIMATOR_WIDTH) + $spare - 4 * $tile_channel}]
if {$tile_channel < 4.0} {
  error "floorplan: the band needs [format %.2f [expr {16.0 - $spare}]] um more than the 5:1 outline gives"
}

set sequence [list \
  tile 0 gap $back_gap column 0 gap $channel \
  tile 1 gap $tile_channel tile 2 gap $tile_channel tile 3 gap $back_gap \
  column 1 gap [expr {$channel + $estimator}] \
  tile 4 gap $tile_channel tile 5 gap $tile_channel tile 6 gap $back_gap \
  column 2 gap $channel tile 7]

# ----------------------------------------------------------------------------
# Tiles and SRAM columns
# ----------------------------------------------------------------------------
# The delay buffer names its SRAMs by bank and column. Bank 0 lies under
# bank 1, and both turn the same way, so both pin rows stay on the M4
# tracks. The banks stand TOP_SRAM_GAP apart, a whole number of M4 tracks:
# abutted, the upper SRAM's first read-data wire broke M4 spacing to the
# lower SRAM's obstruction.

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  if {![regexp {bank(\d)_col(\d)} [$inst getName] -> bank column]} {
    error "floorplan: SRAM [$inst getName] has no bank and column in its name"
  }
  dict set srams $column $bank $inst
}
if {[dict size $srams] != 3} {
  error "floorplan: expected three SRAM columns, found [dict keys $srams]"
}

set x [expr {$core_margin + $::env(TOP_APB_WIDTH)}]
set sram_gap $::env(TOP_SRAM_GAP)
set sram_y [snap_near [expr {$band_y + ($tile_height - 2 * $sram_height - $sram_gap) / 2}] $row_step]
foreach {kind value} $sequence {
  switch $kind {
    gap {
      set x [expr {$x + $value}]
    }
    tile {
      set x [snap_near $x $macro_step]
      place_macro -macro_name u_tile$value -location [list $x $band_y] -orientation R0 -exact
      set tile_x($value) $x
      set x [expr {$x + $tile_width}]
    }
    column {
      set x [snap_near $x $macro_step]
      foreach bank {0 1} {
        set inst [dict get $srams $value $bank]
        set y [expr {$sram_y + $bank * ($sram_height + $sram_gap)}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
      }
      set column_x($value) $x
      set x [expr {$x + $sram_width}]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
set scan_width [expr {$die_width - $core_margin - $x}]
if {$scan_width < $::env(TOP_SCAN_WIDTH) - 1.0} {
  error "floorplan: the band leaves [format %.3f $scan_width] um for the scan ports"
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Lane bits sit over and under the tile pins that carry them, so input and
# output registers line up with their tile. clk, rst_n and eq_valid are at
# the centre of the north edge, APB is west and scan east. Pins take M5
# tracks (0.012 um plus multiples of 0.048 um) on the long edges and M4
# tracks on the short ones.

set used_tracks {}

proc free_track {x} {
  set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  while {[dict exists $::used_tracks $track]} {
    set track [expr {$track + 0.048}]
  }
  dict set ::used_tracks $track 1
  return $track
}

proc tile_pin_x {tile pin} {
  set box [[[$::block findInst u_tile$tile] findITerm $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

proc place_long_edge_pin {name x y} {
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.5} \
    -force_to_die_boundary -placed_status
}

for {set bit 0} {$bit < 768} {incr bit} {
  set tile  [expr {$bit / 96}]
  set local [expr {$bit % 96}]
  place_long_edge_pin "eq_data\[$bit\]" [free_track [tile_pin_x $tile "raw_data\[$local\]"]] $die_height
}
set centre [expr {$die_width / 2.0}]
foreach name {clk rst_n eq_valid} offset {-0.96 0 0.96} {
  place_long_edge_pin $name [free_track [expr {$centre + $offset}]] $die_height
}

set used_tracks {}
for {set bit 0} {$bit < 768} {incr bit} {
  set tile  [expr {$bit / 96}]
  set local [expr {$bit % 96}]
  place_long_edge_pin "fec_data\[$bit\]" [free_track [tile_pin_x $tile "out_data\[$local\]"]] 0.0
}
for {set bit 0} {$bit < 128} {incr bit} {
  set tile  [expr {$bit / 16}]
  set local [expr {$bit % 16}]
  place_long_edge_pin "fec_dec\[$bit\]" [free_track [tile_pin_x $tile "out_dec\[$local\]"]] 0.0
}
place_long_edge_pin fec_valid [free_track $centre] 0.0

proc place_short_edge_pins {names x} {
  set step [expr {floor($::tile_height / [llength $names] / 0.048) * 0.048}]
  set y [expr {0.012 + round(($::band_y + $step / 2) / 0.048) * 0.048}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.5 0.024} \
      -force_to_die_boundary -placed_status
    set y [expr {$y + $step}]
  }
}

set apb_names {pclk presetn psel penable pwrite}
foreach {name width} {paddr 12 pwdata 32 prdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend apb_names "$name\[$bit\]"
  }
}
lappend apb_names pready pslverr
place_short_edge_pins $apb_names 0.0

set scan_names {scan_en}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_short_edge_pins $scan_names $die_width

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Row pieces under 4 um beside the macros are dropped, since no cell there
# could be legalized

tapcell -distance $::env(TOP_TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   $halo \
  -halo_width_y   $halo \
  -row_min_width  4

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]

puts [format "floorplan: die %.3f x %.3f um, core margin %.3f um" $die_width $die_height $core_margin]
puts [format "floorplan: tile %.3f x %.3f um, SRAM %.3f x %.3f um" $tile_width $tile_height $sram_width $sram_height]
puts [format "floorplan: strips %.3f um, tile channels %.3f um, pin channels %.3f um, estimator channel %.3f um" \
        $strip $tile_channel $channel [expr {$channel + $estimator}]]
puts [format "floorplan: APB %.3f um, scan %.3f um, SRAM backs %.3f um" $::env(TOP_APB_WIDTH) $scan_width $back_gap]
puts [format "floorplan: core %.0f um2, macros %.0f um2, rows %.0f um2, top cells %.0f um2 (%.1f%% of rows)" \
        $core_area $macro_area $row_area $cell_area [expr {100 * $cell_area / $row_area}]]
foreach tile [lsort [array names tile_x]] {
  puts [format "floorplan: u_tile%s at x %.3f" $tile $tile_x($tile)]
}
foreach column [lsort [array names column_x]] {
  puts [format "floorplan: SRAM column %s at x %.3f, y %.3f, pins east" $column $column_x($column) $sram_y]
}

write_db $build/2_floorplan.odb
