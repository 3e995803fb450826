# ============================================================================
# spare_access.tcl  Router access to every spare pin on a final database
# ============================================================================
#
# openroad -exit -no_init scripts/spare_access.tcl, with CHECK_DB the level's
# final, filled database and CHECK_SPARE_MAP its spare map.
# CHECK_SPARE_ACCESS_REPORT may name a file for one row a pin.
#
# A metal-only change must reach each spare pin from M2 without moving any
# wire, cell or fill. The detailed router's own pin access works on one
# representative of each kind of cell and does not see the wiring around a
# particular instance, and it leaves out pins without a net, so this check
# looks at each spare instance where it stands:
#
# - Access points. On each pin shape of the pin layer (M1), every crossing
#   of an M2 track with an x on an M1 track or half track, or at a
#   shape's centre, where the via up to M2 (the technology's
#   default via) is centred on the pin.
# - Free. The via's three shapes keep the layer's minimum spacing from
#   every shape of another net: wires, vias and patches of signal nets,
#   special wires of the grid, pins and obstructions of every instance
#   around (the cell's other pins, neighbours, fill and decap cells), block
#   obstructions and metal fill. The pin's own shapes do not count, nor
#   does the wiring of the nets on the cell's own pins, its group's ties,
#   since a change that uses the cell cuts one of its ties and reroutes
#   that net. The Tcl interface gives no offsets of a router patch, so a
#   patch counts as the largest metal that the layer's minimum area can ask
#   of it.
# - Escape. From the via's M2 pad, the free run of the M2 track reaches an
#   M3 track within CHECK_SPARE_ESCAPE um where the via up to M3 is free in
#   the same way.
# - Pattern. Each spare instance has one free point with escape on every
#   pin at once, pads and cuts of different pins apart by the layer's
#   spacing, as a change that connects all its pins needs.
#
# The check fails on a missing input, an unparsed map line, an empty map, a
# map cell that the database lacks or holds at another master, a spare with
# no signal pin, metal fill it cannot read, a pin without a free access
# point with escape, and an instance without a pattern.

source [file join [file dirname [info script]] spare_map.tcl]

proc fail {message} {
  puts "spare access: $message"
  puts "FAIL spare_access"
  exit 1
}

foreach name {CHECK_DB CHECK_SPARE_MAP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file isfile $::env($name)]} {
    fail "no file '$::env($name)'"
  }
}
set escape_reach 1.0
if {[info exists ::env(CHECK_SPARE_ESCAPE)]} {
  set escape_reach $::env(CHECK_SPARE_ESCAPE)
}
if {![string is double -strict $escape_reach] || $escape_reach <= 0} {
  fail "escape reach '$escape_reach' is not a distance"
}
set start [clock milliseconds]

# ----------------------------------------------------------------------------
# Map and database
# ----------------------------------------------------------------------------
if {[catch {::spare_map::read $::env(CHECK_SPARE_MAP)} map]} {
  fail $map
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  fail "database $::env(CHECK_DB) unread: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "database $::env(CHECK_DB) holds no block"
}
set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]

set spares {}
set problems {}
dict for {name entry} $map {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "map cell $name is not in the database"
    continue
  }
  if {[[$inst getMaster] getName] ne [lindex $entry 1]} {
    lappend problems "map cell $name is [lindex $entry 1] in the map, [[$inst getMaster] getName] in the database"
    continue
  }
  lappend spares $inst
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "spare access: $problem"
  }
  fail "[llength $problems] map cells do not match the database"
}

# ----------------------------------------------------------------------------
# Layers and vias
# ----------------------------------------------------------------------------
set pin_layer   [$tech findLayer M1]
set first_layer [$tech findLayer M2]
set next_layer  [$tech findLayer M3]
foreach layer [list $pin_layer $first_layer $next_layer] {
  if {$layer eq "NULL"} {
    fail "the technology lacks M1, M2 or M3"
  }
}

# Default via between two layers: {layer_name xl yl xh yh} boxes about its
# origin, and its cut layer
proc default_via {bottom top} {
  foreach via [$::tech getVias] {
    if {![$via isDefault]} continue
    if {[$via getBottomLayer] ne $bottom || [$via getTopLayer] ne $top} continue
    set boxes {}
    set cut ""
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$layer getType] eq "CUT"} {
        set cut [$layer getName]
      }
    }
    return [list [$via getName] $boxes $cut]
  }
  fail "no default via from [$bottom getName] to [$top getName]"
}
lassign [default_via $pin_layer $first_layer] up_via up_boxes up_cut
lassign [default_via $first_layer $next_layer] escape_via escape_boxes escape_cut

set spacing [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    dict set spacing [$layer getName] [$layer getSpacing]
  }
}
set checked_layers [list [$pin_layer getName] $up_cut [$first_layer getName] $escape_cut [$next_layer getName]]
foreach name $checked_layers {
  if {![dict exists $spacing $name] || [dict get $spacing $name] <= 0} {
    fail "no minimum spacing for $name"
  }
}

# Tracks of a layer along its crossing axis (y of a horizontal layer's
# tracks, x of a vertical one's), sorted
proc track_coordinates {layer axis} {
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "no track grid on [$layer getName]"
  }
  set values {}
  set method [expr {$axis eq "y" ? "getGridY" : "getGridX"}]
  set values [$grid $method]
  if {![llength $values]} {
    fail "no $axis tracks on [$layer getName]"
  }
  return [lsort -integer -unique $values]
}
set first_tracks [track_coordinates $first_layer y]
set next_tracks  [track_coordinates $next_layer x]

# ----------------------------------------------------------------------------
# Spare pins and windows
# ----------------------------------------------------------------------------
# Each pin: {inst name net shapes}, shapes on the pin layer only. A window
# around each group takes the shapes that may touch its vias and escapes.
set margin [expr {round(($escape_reach + 0.5) * $dbu)}]
set pins {}
set windows [dict create]
set instance_pins [dict create]
set cell_nets [dict create]
foreach inst $spares {
  set signal 0
  dict set cell_nets [$inst getName] {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer ne $pin_layer} continue
      lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict lappend cell_nets [$inst getName] [$net getName]
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend pins [list $inst $pin_name [expr {$net eq "NULL" ? "" : [$net getName]}] $shapes]
    dict lappend instance_pins [$inst getName] [expr {[llength $pins] - 1}]
    incr signal
  }
  if {!$signal} {
    fail "spare [$inst getName] has no signal pin"
  }
  set group [lindex [dict get $map [$inst getName]] 0]
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                 [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  if {[dict exists $windows $group]} {
    lassign [dict get $windows $group] xl yl xh yh
    lassign $area axl ayl axh ayh
    set area [list [expr {min($xl, $axl)}] [expr {min($yl, $ayl)}] [expr {max($xh, $axh)}] [expr {max($yh, $ayh)}]]
  }
  dict set windows $group $area
}

proc overlaps {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  return [expr {$axl < $bxh && $bxl < $axh && $ayl < $byh && $byl < $ayh}]
}

# Groups whose window the box touches, through bins of bin_size
set bin_size [expr {4 * $dbu}]
set bins [dict create]
dict for {group area} $windows {
  lassign $area xl yl xh yh
  for {set bx [expr {$xl / $bin_size}]} {$bx <= $xh / $bin_size} {incr bx} {
    for {set by [expr {$yl / $bin_size}]} {$by <= $yh / $bin_size} {incr by} {
      dict lappend bins $bx,$by $group
    }
  }
}

proc window_groups {box} {
  lassign $box xl yl xh yh
  set candidates {}
  for {set bx [expr {$xl / $::bin_size}]} {$bx <= $xh / $::bin_size} {incr bx} {
    for {set by [expr {$yl / $::bin_size}]} {$by <= $yh / $::bin_size} {incr by} {
      if {[dict exists $::bins $bx,$by]} {
        lappend candidates {*}[dict get $::bins $bx,$by]
      }
    }
  }
  set groups {}
  foreach group [lsort -unique $candidates] {
    if {[overlaps $box [dict get $::windows $group]]} {
      lappend groups $group
    }
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Shapes around the spares
# ----------------------------------------------------------------------------
# Each shape: {layer_name xl yl xh yh net owner}; net is the net's name or
# empty, owner the instance terminal "inst/pin" for pin shapes, else empty.
set shapes [dict create]
set counted [dict create]
set fine_size [expr {$dbu / 2}]
proc add_shape {layer box net owner} {
  if {[lsearch -exact $::checked_layers $layer] < 0} return
  set groups [window_groups $box]
  if {![llength $groups]} return
  lassign $box xl yl xh yh
  set shape [list $layer {*}$box $net $owner]
  for {set bx [expr {$xl / $::fine_size}]} {$bx <= $xh / $::fine_size} {incr bx} {
    for {set by [expr {$yl / $::fine_size}]} {$by <= $yh / $::fine_size} {incr by} {
      dict lappend ::shapes $bx,$by $shape
    }
  }
  dict incr ::counted $layer
}

proc via_boxes {via_boxes bbox net owner} {
  set xl 1e12
  set yl 1e12
  foreach entry $via_boxes {
    lassign $entry layer bxl byl
    set xl [expr {min($xl, $bxl)}]
    set yl [expr {min($yl, $byl)}]
  }
  set dx [expr {[lindex $bbox 0] - $xl}]
  set dy [expr {[lindex $bbox 1] - $yl}]
  foreach entry $via_boxes {
    lassign $entry layer bxl byl bxh byh
    add_shape $layer [list [expr {$bxl + $dx}] [expr {$byl + $dy}] [expr {$bxh + $dx}] [expr {$byh + $dy}]] $net $owner
  }
}

proc box_list {via} {
  return [lmap box [$via getBoxes] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

# Patch of the router, whose offsets the Tcl interface does not give: a
# rectangle of the wire's width through the point of its RECT, no longer
# than the layer's minimum area asks, so within that length of the point
# both ways along the layer's direction
proc patch_box {layer x y} {
  set width [$layer getWidth]
  set along [expr {int(ceil([$layer getArea] * $::dbu * $::dbu / double($width)))}]
  set across [expr {$width / 2}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [list [expr {$x - $along}] [expr {$y - $across}] [expr {$x + $along}] [expr {$y + $across}]]
  }
  return [list [expr {$x - $across}] [expr {$y - $along}] [expr {$x + $across}] [expr {$y + $along}]]
}

# Signal wiring; the router's own vias onto the spare pins are kept to
# calibrate the check
set spare_nets [dict create]
foreach pin $pins {
  if {[lindex $pin 2] ne ""} {
    dict set spare_nets [lindex $pin 2] 1
  }
}
set router_vias [dict create]
set wired_nets 0
set patches 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired_nets
  set name [$net getName]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set bbox [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        via_boxes [box_list $via] $bbox $name ""
        if {[dict exists $spare_nets $name] && [$via getName] eq $up_via} {
          dict lappend router_vias $name [list [expr {([lindex $bbox 0] + [lindex $bbox 2]) / 2}] \
                                              [expr {([lindex $bbox 1] + [lindex $bbox 3]) / 2}]]
        }
      } else {
        add_shape [[$shape getTechLayer] getName] $bbox $name ""
      }
    }
  }
  # Patches, which the path iterator leaves out
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      if {$layer eq "" || ![llength $point]} {
        fail "net $name: a patch without a point"
      }
      add_shape [$layer getName] [patch_box $layer {*}$point] $name ""
      incr patches
    }
  }
}

puts [format "spare access: signal wiring read at %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Special wiring
foreach net [$block getNets] {
  if {![llength [$net getSWires]]} continue
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set bbox [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {![llength [window_groups $bbox]]} continue
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        via_boxes [box_list $via] $bbox $name ""
      } else {
        add_shape [[$sbox getTechLayer] getName] $bbox $name ""
      }
    }
  }
}

# A box of a master as placed with the instance
proc placed_box {inst box} {
  lassign [$inst getOrigin] origin_x origin_y
  set corners {}
  foreach {x y} [list [lindex $box 0] [lindex $box 1] [lindex $box 2] [lindex $box 3]] {
    switch [$inst getOrient] {
      R0    { lappend corners [list $x $y] }
      R90   { lappend corners [list [expr {-$y}] $x] }
      R180  { lappend corners [list [expr {-$x}] [expr {-$y}]] }
      R270  { lappend corners [list $y [expr {-$x}]] }
      MY    { lappend corners [list [expr {-$x}] $y] }
      MX    { lappend corners [list $x [expr {-$y}]] }
      MXR90 { lappend corners [list $y $x] }
      MYR90 { lappend corners [list [expr {-$y}] [expr {-$x}]] }
      default { fail "[$inst getName] has orientation [$inst getOrient]" }
    }
  }
  lassign $corners first second
  return [list [expr {min([lindex $first 0], [lindex $second 0]) + $origin_x}] \
               [expr {min([lindex $first 1], [lindex $second 1]) + $origin_y}] \
               [expr {max([lindex $first 0], [lindex $second 0]) + $origin_x}] \
               [expr {max([lindex $first 1], [lindex $second 1]) + $origin_y}]]
}

puts [format "spare access: special wiring read at %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Instances: pins and obstructions, fill and decap cells included
set near_instances 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![llength [window_groups [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]} continue
  incr near_instances
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set owner "[$inst getName]/[[$iterm getMTerm] getName]"
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      add_shape [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \
        [expr {$net eq "NULL" ? "" : [$net getName]}] $owner
    }
  }
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL"} continue
    add_shape [$layer getName] [placed_box $inst [list [$obstruction xMin] [$obstruction yMin] \
      [$obstruction xMax] [$obstruction yMax]]] "" ""
  }
}

# Block obstructions, top-level pins and metal fill
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  add_shape [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "" ""
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      add_shape [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        [expr {$net eq "NULL" ? "" : [$net getName]}] ""
    }
  }
}
if {[llength [$block getFills]]} {
  fail "the database holds [llength [$block getFills]] metal fill shapes, which this check does not read"
}

puts "spare access: [llength $spares] spare cells, [llength $pins] signal pins in [dict size $windows] groups;\
  shapes around them from the wiring of $wired_nets routed nets ($patches patches), special wiring and\
  $near_instances instances: [join [lmap layer $checked_layers {format "%s %d" $layer [expr {[dict exists $counted $layer] ? [dict get $counted $layer] : 0}]}] {, }]"

# ----------------------------------------------------------------------------
# Access points
# ----------------------------------------------------------------------------
# Shapes that touch a box, from the bins
proc shapes_in {box} {
  lassign $box xl yl xh yh
  set found {}
  for {set bx [expr {$xl / $::fine_size}]} {$bx <= $xh / $::fine_size} {incr bx} {
    for {set by [expr {$yl / $::fine_size}]} {$by <= $yh / $::fine_size} {incr by} {
      if {[dict exists $::shapes $bx,$by]} {
        foreach shape [dict get $::shapes $bx,$by] {
          if {[overlaps [lrange $shape 1 4] $box]} {
            lappend found $shape
          }
        }
      }
    }
  }
  return $found
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box xl yl xh yh
    if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
      return 1
    }
  }
  return 0
}

# Whether a via placed at x y clears every shape that is not the pin's own
proc via_clear {via_boxes x y nets owner} {
  foreach entry $via_boxes {
    lassign $entry layer bxl byl bxh byh
    set space [dict get $::spacing $layer]
    set box [list [expr {$x + $bxl - $space}] [expr {$y + $byl - $space}] \
                  [expr {$x + $bxh + $space}] [expr {$y + $byh + $space}]]
    foreach shape [shapes_in $box] {
      lassign $shape shape_layer sxl syl sxh syh shape_net shape_owner
      if {$shape_layer ne $layer} continue
      if {$shape_owner eq $owner} continue
      if {$shape_owner eq "" && $shape_net ne "" && $shape_net in $nets} continue
      set ::blocker "$layer of [expr {$shape_owner ne "" ? $shape_owner : ($shape_net ne "" ? $shape_net : "an obstruction")}]"
      return 0
    }
  }
  return 1
}

# Free run of the first routing layer's track at y around the pad from x0
# to x1, as {low high} of its metal, or nothing when the pad is blocked
proc free_run {y x0 x1 nets owner} {
  set layer [$::first_layer getName]
  set space [dict get $::spacing $layer]
  set half [expr {[$::first_layer getWidth] / 2}]
  set low  [expr {$x0 - $::escape_dbu - $space}]
  set high [expr {$x1 + $::escape_dbu + $space}]
  foreach shape [shapes_in [list $low [expr {$y - $half - $space}] $high [expr {$y + $half + $space}]]] {
    lassign $shape shape_layer sxl syl sxh syh shape_net shape_owner
    if {$shape_layer ne $layer} continue
    if {$shape_owner eq $owner} continue
    if {$shape_owner eq "" && $shape_net ne "" && $shape_net in $nets} continue
    if {$syl >= $y + $half + $space || $syh <= $y - $half - $space} continue
    set blocked_low  [expr {$sxl - $space}]
    set blocked_high [expr {$sxh + $space}]
    if {$blocked_low < $x1 && $blocked_high > $x0} {
      return {}
    }
    if {$blocked_high <= $x0 && $blocked_high > $low} {
      set low $blocked_high
    }
    if {$blocked_low >= $x1 && $blocked_low < $high} {
      set high $blocked_low
    }
  }
  return [list $low $high]
}

# Points on the pin: M2 track crossings on the pin's shapes with x on an
# M1 track or half track, or at a shape's centre
set pin_tracks [track_coordinates $pin_layer x]
set half_track [expr {([lindex $pin_tracks 1] - [lindex $pin_tracks 0]) / 2}]
set track_offset [expr {[lindex $pin_tracks 0] % $half_track}]
proc candidates {shapes} {
  set points {}
  set grid $::half_track
  foreach box $shapes {
    lassign $box xl yl xh yh
    set xs [list [expr {($xl + $xh) / 2}]]
    for {set x [expr {$xl - ($xl - $::track_offset) % $grid}]} {$x <= $xh} {incr x $grid} {
      if {$x >= $xl} {
        lappend xs $x
      }
    }
    foreach y $::first_tracks {
      if {$y < $yl || $y > $yh} continue
      foreach x $xs {
        if {$x >= $xl && $x <= $xh} {
          lappend points [list $x $y]
        }
      }
    }
  }
  return [lsort -unique $points]
}

set escape_dbu [expr {round($escape_reach * $dbu)}]
set pad_half 0
foreach entry $up_boxes {
  lassign $entry layer bxl byl bxh byh
  if {$layer eq [$first_layer getName]} {
    set pad_half [expr {max(-$bxl, $bxh)}]
  }
}
set escape_pad_half 0
foreach entry $escape_boxes {
  lassign $entry layer bxl byl bxh byh
  if {$layer eq [$first_layer getName]} {
    set escape_pad_half [expr {max(-$bxl, $bxh)}]
  }
}

# A pin whose points are listed one by one
set debug [expr {[info exists ::env(CHECK_SPARE_ACCESS_DEBUG)] ? $::env(CHECK_SPARE_ACCESS_DEBUG) : ""}]

set results {}
set index 0
set routed_pins 0
set routed_candidate 0
set routed_free 0
foreach pin $pins {
  lassign $pin inst pin_name net pin_shapes
  set group [lindex [dict get $map [$inst getName]] 0]
  set owner $pin_name
  set own_nets [dict get $cell_nets [$inst getName]]
  set points [candidates $pin_shapes]
  if {$debug eq $pin_name} {
    puts "spare access: $pin_name shapes $pin_shapes"
  }
  set free {}
  set reachable {}
  set blockers [dict create]
  foreach point $points {
    lassign $point x y
    if {![via_clear $up_boxes $x $y $own_nets $owner]} {
      dict incr blockers $::blocker
      if {$debug eq $pin_name} {
        puts "spare access: $pin_name point $x $y blocked by $::blocker"
      }
      continue
    }
    if {$debug eq $pin_name} {
      puts "spare access: $pin_name point $x $y free, run [free_run $y [expr {$x - $pad_half}] [expr {$x + $pad_half}] $own_nets $owner]"
    }
    lappend free $point
    set run [free_run $y [expr {$x - $pad_half}] [expr {$x + $pad_half}] $own_nets $owner]
    if {![llength $run]} continue
    lassign $run low high
    set escaped 0
    foreach track $::next_tracks {
      if {abs($track - $x) > $escape_dbu} continue
      if {$track - $escape_pad_half < $low || $track + $escape_pad_half > $high} continue
      if {[via_clear $escape_boxes $track $y $own_nets $owner]} {
        set escaped 1
        break
      }
    }
    if {$escaped} {
      lappend reachable $point
    }
  }
  # The router's via onto the pin, where its net is routed
  if {$net ne "" && [dict exists $router_vias $net]} {
    foreach point [dict get $router_vias $net] {
      lassign $point x y
      if {![inside $x $y $pin_shapes]} continue
      incr routed_pins
      if {$point in $points} {
        incr routed_candidate
      }
      if {[via_clear $up_boxes $x $y $own_nets $owner]} {
        incr routed_free
      } else {
        puts "spare access: calibration: the router's via on $pin_name at $x $y is judged blocked by $::blocker"
      }
      break
    }
  }
  lappend results [list $pin_name $net [llength $points] [llength $free] $reachable [dict keys $blockers]]
  incr index
}

# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
# One reachable point a pin, pads and cuts of different pins apart
proc compatible {a b} {
  lassign $a ax ay
  lassign $b bx by
  foreach entry $::up_boxes {
    lassign $entry layer bxl byl bxh byh
    set space [dict get $::spacing $layer]
    if {$layer eq [$::pin_layer getName]} continue
    set first  [list [expr {$ax + $bxl - $space}] [expr {$ay + $byl - $space}] [expr {$ax + $bxh + $space}] [expr {$ay + $byh + $space}]]
    set second [list [expr {$bx + $bxl}] [expr {$by + $byl}] [expr {$bx + $bxh}] [expr {$by + $byh}]]
    if {[overlaps $first $second]} {
      return 0
    }
  }
  return 1
}

proc pattern {lists chosen} {
  if {![llength $lists]} {
    return 1
  }
  foreach point [lindex $lists 0] {
    set fits 1
    foreach other $chosen {
      if {![compatible $point $other]} {
        set fits 0
        break
      }
    }
    if {$fits && [pattern [lrange $lists 1 end] [concat $chosen [list $point]]]} {
      return 1
    }
  }
  return 0
}

set no_pattern {}
dict for {name indexes} $instance_pins {
  set lists [lmap index $indexes {lindex $results $index 4}]
  if {![pattern [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $lists] {}]} {
    lappend no_pattern $name
  }
}

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------
if {[info exists ::env(CHECK_SPARE_ACCESS_REPORT)] && $::env(CHECK_SPARE_ACCESS_REPORT) ne ""} {
  set stream [open $::env(CHECK_SPARE_ACCESS_REPORT) w]
  puts $stream [join {pin net points free reachable first} \t]
  foreach result $results {
    lassign $result pin_name net count free reachable
    set first [expr {[llength $reachable] ? [format "%.3f,%.3f" {*}[lmap value [lindex $reachable 0] {expr {$value / double($dbu)}}]] : "-"}]
    puts $stream [join [list $pin_name [expr {$net eq "" ? "-" : $net}] $count $free [llength $reachable] $first] \t]
  }
  close $stream
}

puts "spare access: calibration: the router's own via lies on $routed_pins tied spare pins, at one of the\
  check's points on $routed_candidate, judged free on $routed_free"

set blocked 0
set least ""
set least_count -1
foreach result $results {
  lassign $result pin_name net count free reachable
  if {![llength $reachable]} {
    puts "spare access: $pin_name ([expr {$net eq "" ? "no net" : "net $net"}]) has no free access point\
      with escape: $count points, $free free of other wiring; blocked by [join [lindex $result 5] {, }]"
    incr blocked
  }
  if {$least_count < 0 || [llength $reachable] < $least_count} {
    set least_count [llength $reachable]
    set least $pin_name
  }
}
foreach name $no_pattern {
  puts "spare access: $name has no free access point on every pin at once"
}
set counts [lmap result $results {llength [lindex $result 4]}]
set sum 0
foreach count $counts {
  incr sum $count
}
puts [format "spare access: %d pins checked, %d with a free access point and escape, %d blocked;\
  reachable access points a pin least %d (%s), mean %.1f, most %d; %d of %d cells with a pattern on every pin;\
  %.1f s" \
  [llength $results] [expr {[llength $results] - $blocked}] $blocked $least_count $least \
  [expr {double($sum) / [llength $results]}] [tcl::mathfunc::max {*}$counts] \
  [expr {[dict size $instance_pins] - [llength $no_pattern]}] [dict size $instance_pins] \
  [expr {([clock milliseconds] - $start) / 1000.0}]]
if {$blocked || [llength $no_pattern] || ![llength $results]} {
  puts "FAIL spare_access"
  exit 1
}
puts "PASS spare_access"
