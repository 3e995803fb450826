# ============================================================================
# spare_access.tcl  Clears one reserved access to every spare output
# ============================================================================
#
# Runs on either level between detailed routing and the ECO stage, whose
# flavour swaps move no wire. The detailed router protects no pin without a
# net, so it may run signal wires over an open spare output and leave it no
# free access point for a later metal-only change, as M2 of the delay
# buffer's write data did over spare_12_or2_0/Y on run P15's top. Each open spare output gets one reserved access point,
# as scripts/spare_access.tcl counts them, with its via to M2, the M2 run to
# an M3 track and the via up to M3. The nets whose wiring comes within
# spacing of a reserved shape are routed again with every reserved shape
# held as a routing obstruction. A level where no reserved shape is covered
# keeps its database as a file copy, so the stages after it stay up to date.
#
# The routing runs in a session of its own. When the detailed router stops
# with DRT-1231 (a pin without an access point) on a net that the change
# did not touch, that net loses its wires too and a new session routes
# again. On run P15's top a second detailed_route in the stopped session
# read 12,765 violations after its first pass, where the first had read
# none up to its stop.

source scripts/spare_map.tcl

proc access_fail {message} {
  puts "Access: $message"
  exit 1
}

foreach name {ACCESS_IN ACCESS_OUT ACCESS_SPARE_MAP ACCESS_REPORT ACCESS_SIGNAL_LAYERS
              ACCESS_CLOCK_LAYERS ACCESS_DROUTE_END_ITERATION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    access_fail "$name is not set"
  }
}
set step   [expr {[info exists ::env(ACCESS_STEP)] ? $::env(ACCESS_STEP) : "plan"}]
set script [file normalize [info script]]
set files  [file rootname $::env(ACCESS_REPORT)]
set start  [clock milliseconds]
proc elapsed {} {
  return [format "%.1f s" [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

if {[catch {::spare_map::read $::env(ACCESS_SPARE_MAP)} map]} {
  access_fail $map
}
read_db $::env(ACCESS_IN)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Layers and vias
# ----------------------------------------------------------------------------
set pin_layer   [$tech findLayer M1]
set first_layer [$tech findLayer M2]
set next_layer  [$tech findLayer M3]

# Boxes {layer xl yl xh yh} of the default via between two layers, about
# its origin
proc default_via {bottom top} {
  foreach via [$::tech getVias] {
    if {![$via isDefault] || [$via getBottomLayer] ne $bottom || [$via getTopLayer] ne $top} continue
    return [lmap box [$via getBoxes] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
  }
  access_fail "no default via from [$bottom getName] to [$top getName]"
}
set up_via     [default_via $pin_layer $first_layer]
set escape_via [default_via $first_layer $next_layer]

set spacing [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    dict set spacing [$layer getName] [$layer getSpacing]
  }
}
set checked_layers {}
foreach entry [concat $up_via $escape_via] {
  if {[lindex $entry 0] ni $checked_layers} {
    lappend checked_layers [lindex $entry 0]
  }
}

set first_tracks [lsort -integer -unique [[$block findTrackGrid $first_layer] getGridY]]
set next_tracks  [lsort -integer -unique [[$block findTrackGrid $next_layer] getGridX]]
set pin_tracks   [lsort -integer -unique [[$block findTrackGrid $pin_layer] getGridX]]
set half_track   [expr {([lindex $pin_tracks 1] - [lindex $pin_tracks 0]) / 2}]
set track_offset [expr {[lindex $pin_tracks 0] % $half_track}]
set half_width   [expr {[$first_layer getWidth] / 2}]

# Escape reach and the reach of the clearance preference, in dbu
set escape_reach [expr {$dbu}]
set clear_reach  [expr {3 * [$first_layer getPitch]}]

# ----------------------------------------------------------------------------
# Open spare outputs
# ----------------------------------------------------------------------------
# Each pin: {name inst shapes own_nets other_pin_shapes}, shapes on M1. The
# wiring of the cell's own nets, its ties, is left out, as in the check.
set pins {}
dict for {name entry} $map {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    access_fail "map cell $name is not in the database"
  }
  set own_nets {}
  set terms [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] ne "NULL"} {
      lappend own_nets [[$iterm getNet] getName]
    }
    set shapes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer eq $pin_layer} {
        lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    dict set terms [[$iterm getMTerm] getName] [list [expr {[$iterm getNet] eq "NULL"}] $shapes]
  }
  dict for {term value} $terms {
    lassign $value open shapes
    if {!$open} continue
    set others {}
    dict for {other other_value} $terms {
      if {$other ne $term} {
        lappend others {*}[lindex $other_value 1]
      }
    }
    lappend pins [list $name/$term $inst $shapes [lsort -unique $own_nets] $others]
  }
}
if {![llength $pins]} {
  access_fail "no open spare output in the map's [dict size $map] cells"
}

# Windows round the open outputs' cells, in bins of 4 um
set margin   [expr {$escape_reach + $dbu / 2}]
set bin_size [expr {4 * $dbu}]
set windows  [dict create]
foreach pin $pins {
  set box [[lindex $pin 1] getBBox]
  set xl [expr {([$box xMin] - $margin) / $bin_size}]
  set yl [expr {([$box yMin] - $margin) / $bin_size}]
  set xh [expr {([$box xMax] + $margin) / $bin_size}]
  set yh [expr {([$box yMax] + $margin) / $bin_size}]
  for {set bx $xl} {$bx <= $xh} {incr bx} {
    for {set by $yl} {$by <= $yh} {incr by} {
      dict set windows $bx,$by 1
    }
  }
}
proc near {box} {
  lassign $box xl yl xh yh
  for {set bx [expr {$xl / $::bin_size}]} {$bx <= $xh / $::bin_size} {incr bx} {
    for {set by [expr {$yl / $::bin_size}]} {$by <= $yh / $::bin_size} {incr by} {
      if {[dict exists $::windows $bx,$by]} {
        return 1
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Shape stores
# ----------------------------------------------------------------------------
# Stores of {layer xl yl xh yh net owner} in bins of 0.5 um, for the shapes
# in the windows. The fixed store holds pins, cell and block obstructions,
# top-level pins and special wiring; the wiring store the signal wiring; the
# reserved store the shapes reserved so far. The owner of a pin shape is
# its "inst/pin", of a reserved shape its pin.
set fine_size [expr {$dbu / 2}]
proc add_shape {store layer box net owner} {
  upvar #0 $store bins
  if {$layer ni $::checked_layers || ![near $box]} return
  lassign $box xl yl xh yh
  for {set bx [expr {$xl / $::fine_size}]} {$bx <= $xh / $::fine_size} {incr bx} {
    for {set by [expr {$yl / $::fine_size}]} {$by <= $yh / $::fine_size} {incr by} {
      dict lappend bins $bx,$by [list $layer {*}$box $net $owner]
    }
  }
}

proc overlaps {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  return [expr {$axl < $bxh && $bxl < $axh && $ayl < $byh && $byl < $ayh}]
}

proc shapes_in {store layer box} {
  upvar #0 $store bins
  lassign $box xl yl xh yh
  set found {}
  for {set bx [expr {$xl / $::fine_size}]} {$bx <= $xh / $::fine_size} {incr bx} {
    for {set by [expr {$yl / $::fine_size}]} {$by <= $yh / $::fine_size} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach shape [dict get $bins $bx,$by] {
        if {[lindex $shape 0] eq $layer && [overlaps [lrange $shape 1 4] $box]} {
          lappend found $shape
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Via boxes placed at a via shape's bounding box
proc add_via {store boxes bbox net} {
  set xl [tcl::mathfunc::min {*}[lmap entry $boxes {lindex $entry 1}]]
  set yl [tcl::mathfunc::min {*}[lmap entry $boxes {lindex $entry 2}]]
  set dx [expr {[lindex $bbox 0] - $xl}]
  set dy [expr {[lindex $bbox 1] - $yl}]
  foreach entry $boxes {
    lassign $entry layer bxl byl bxh byh
    add_shape $store $layer [list [expr {$bxl + $dx}] [expr {$byl + $dy}] [expr {$bxh + $dx}] [expr {$byh + $dy}]] $net ""
  }
}

proc box_list {via} {
  return [lmap box [$via getBoxes] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

# Signal wiring. The Tcl interface gives no offsets of a router patch, so a
# patch counts as the check counts it, a rectangle of the wire's width
# through its point, as long as the layer's minimum area can ask both ways.
proc read_wiring {} {
  set ::wiring [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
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
          add_via wiring [box_list $via] $bbox $name
        } else {
          add_shape wiring [[$shape getTechLayer] getName] $bbox $name ""
        }
      }
    }

    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
      } elseif {$opcode == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        lassign $point x y
        set width [$layer getWidth]
        set along [expr {int(ceil([$layer getArea] * $::dbu * $::dbu / double($width)))}]
        set across [expr {$width / 2}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set patch [list [expr {$x - $along}] [expr {$y - $across}] [expr {$x + $along}] [expr {$y + $across}]]
        } else {
          set patch [list [expr {$x - $across}] [expr {$y - $along}] [expr {$x + $across}] [expr {$y + $along}]]
        }
        add_shape wiring [$layer getName] $patch $name ""
      }
    }
  }
}

proc bloated {entry} {
  lassign $entry layer xl yl xh yh
  set space [dict get $::spacing $layer]
  return [list [expr {$xl - $space}] [expr {$yl - $space}] [expr {$xh + $space}] [expr {$yh + $space}]]
}

# Nets whose wiring comes within spacing of a shape, as {other own}
proc covering {reserve own_nets} {
  set other {}
  set own {}
  foreach entry $reserve {
    foreach shape [shapes_in wiring [lindex $entry 0] [bloated $entry]] {
      set net [lindex $shape 5]
      if {$net in $own_nets} {
        lappend own $net
      } else {
        lappend other $net
      }
    }
  }
  return [list [lsort -unique $other] [lsort -unique $own]]
}

proc read_file {path} {
  set stream [open $path]
  set content [read $stream]
  close $stream
  return $content
}

proc write_file {path content} {
  set stream [open $path w]
  puts $stream $content
  close $stream
}

# ============================================================================
# Route step
# ============================================================================
# A session of its own, from the plan that the plan step wrote: the nets to
# route again and each output's reserved shapes. It writes the routed
# database and its figures, or the nets of a DRT-1231 and exits with 2.
if {$step eq "route"} {
  set plan [read_file $::env(ACCESS_PLAN)]
  set nets [dict get $plan nets]
  set reserves [dict get $plan reserves]
  set result $files.route

  source flow/common/read_corners.tcl
  set_routing_layers -signal $::env(ACCESS_SIGNAL_LAYERS) -clock $::env(ACCESS_CLOCK_LAYERS)

  # Obstructions and global route
  set obstructions {}
  foreach {name own_nets reserve} $reserves {
    foreach entry $reserve {
      lassign $entry layer xl yl xh yh
      if {$layer eq [$pin_layer getName]} continue
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $xl $yl $xh $yh]
    }
  }
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      access_fail "no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "Access: [llength $obstructions] obstructions, [llength $nets] nets routed again, global route at [elapsed]"

  # Detailed route
  proc route_detail {} {
    if {![catch {tee -variable ::route_log [list detailed_route -output_drc $::files.drc.rpt \
                   -droute_end_iter $::env(ACCESS_DROUTE_END_ITERATION) -verbose 1]} message]} {
      return
    }
    if {$message ne "DRT-1231"} {
      access_fail "detailed routing stopped with $message"
    }
    set names {}
    foreach line [split $::route_log \n] {
      if {![string match "*DRT-1231*" $line]} continue
      foreach word [split $line " "] {
        set word [string trim $word "(),."]
        set split [string last / $word]
        if {$split < 1} continue
        set inst [$::block findInst [string range $word 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $word [expr {$split + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
    }
    write_file $::result [list pin_nets [lsort -unique $names]]
    exit 2
  }
  route_detail
  set detail_time [elapsed]

  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    route_detail
    incr antenna_rounds
  }
  set antennas [check_antennas -report_file $files.antennas.txt]
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }

  # Self-check
  set violations 0
  foreach line [split [read_file $files.drc.rpt] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  set unrouted [lmap name $nets {
    if {[[$block findNet $name] getWire] ne "NULL"} continue
    set name
  }]
  read_wiring
  set still {}
  foreach {name own_nets reserve} $reserves {
    lappend still [lindex [covering $reserve $own_nets] 0]
  }
  set covered [llength [lsearch -all -not -exact $still {}]]

  if {$violations || $antennas || [llength $unrouted] || $covered} {
    set database [file rootname $::env(ACCESS_OUT)]_failed.odb
  } else {
    set database $::env(ACCESS_OUT)
  }
  write_db $database
  write_file $result [list violations $violations antennas $antennas antenna_rounds $antenna_rounds \
    unrouted $unrouted still $still database $database detail_time $detail_time]
  puts "Access: route step done at [elapsed], $violations violations, $antennas antenna violations,\
    [llength $unrouted] nets unrouted, $covered outputs still covered"
  exit [expr {$database ne $::env(ACCESS_OUT)}]
}

# ============================================================================
# Plan step
# ============================================================================

# ----------------------------------------------------------------------------
# Fixed shapes
# ----------------------------------------------------------------------------
# A master's box as placed with the instance
proc placed_box {inst box} {
  lassign [$inst getOrigin] origin_x origin_y
  lassign $box x0 y0 x1 y1
  set corners {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    switch [$inst getOrient] {
      R0    { lappend corners $x $y }
      R90   { lappend corners [expr {-$y}] $x }
      R180  { lappend corners [expr {-$x}] [expr {-$y}] }
      R270  { lappend corners $y [expr {-$x}] }
      MY    { lappend corners [expr {-$x}] $y }
      MX    { lappend corners $x [expr {-$y}] }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
    }
  }
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx) + $origin_x}] [expr {min($ay, $by) + $origin_y}] \
               [expr {max($ax, $bx) + $origin_x}] [expr {max($ay, $by) + $origin_y}]]
}

set fixed [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set bbox [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {![near $bbox]} continue
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        add_via fixed [box_list $via] $bbox [$net getName]
      } else {
        add_shape fixed [[$sbox getTechLayer] getName] $bbox [$net getName] ""
      }
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      add_shape fixed [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \
        [expr {$net eq "NULL" ? "" : [$net getName]}] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL"} continue
    add_shape fixed [$layer getName] [placed_box $inst [list [$obstruction xMin] [$obstruction yMin] \
      [$obstruction xMax] [$obstruction yMax]]] "" ""
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq "NULL"} continue
  add_shape fixed [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "" ""
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      add_shape fixed [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        [[$bterm getNet] getName] ""
    }
  }
}
read_wiring
puts "Access: [llength $pins] open spare outputs of [dict size $map] spare cells, shapes read at [elapsed]"

# ----------------------------------------------------------------------------
# Reserved points
# ----------------------------------------------------------------------------
proc placed_via {boxes x y} {
  return [lmap entry $boxes {
    lassign $entry layer xl yl xh yh
    list $layer [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]
  }]
}

# Whether a box lies inside the union of the pin's shapes
proc inside {box shapes} {
  set pieces [list $box]
  foreach shape $shapes {
    lassign $shape sxl syl sxh syh
    set rest {}
    foreach piece $pieces {
      lassign $piece xl yl xh yh
      if {![overlaps $piece $shape]} {
        lappend rest $piece
        continue
      }
      if {$yl < $syl} { lappend rest [list $xl $yl $xh $syl] }
      if {$syh < $yh} { lappend rest [list $xl $syh $xh $yh] }
      set low  [expr {max($yl, $syl)}]
      set high [expr {min($yh, $syh)}]
      if {$xl < $sxl} { lappend rest [list $xl $low $sxl $high] }
      if {$sxh < $xh} { lappend rest [list $sxh $low $xh $high] }
    }
    set pieces $rest
  }
  return [expr {![llength $pieces]}]
}

# Whether each shape keeps its spacing from every fixed and reserved shape
# but the pin's own
proc clear {reserve owner} {
  foreach entry $reserve {
    foreach store {fixed reserved} {
      foreach shape [shapes_in $store [lindex $entry 0] [bloated $entry]] {
        if {[lindex $shape 6] ne $owner} {
          return 0
        }
      }
    }
  }
  return 1
}

# Least gap from the vias and the run to fixed shapes of their layers, and
# from the M2 shapes to the cell's other pins, up to clear_reach
proc clearance {reserve owner others} {
  set least $::clear_reach
  foreach entry $reserve {
    lassign $entry layer xl yl xh yh
    set reach [list [expr {$xl - $::clear_reach}] [expr {$yl - $::clear_reach}] \
                    [expr {$xh + $::clear_reach}] [expr {$yh + $::clear_reach}]]
    set near_boxes [lmap shape [shapes_in fixed $layer $reach] {
      if {[lindex $shape 6] eq $owner} continue
      lrange $shape 1 4
    }]
    if {$layer eq [$::first_layer getName]} {
      lappend near_boxes {*}$others
    }
    foreach other $near_boxes {
      lassign $other oxl oyl oxh oyh
      set gap [expr {max($oxl - $xh, $xl - $oxh, $oyl - $yh, $yl - $oyh)}]
      set least [expr {min($least, $gap)}]
    }
  }
  return $least
}

# Options are ordered by a key: covered ones last, then those over the
# cell's own tie wiring, which would have to be routed again too, then by
# the M2 run, the covering nets, the clearance and the place
proc key_order {a b} {
  foreach u [lindex $a 0] v [lindex $b 0] {
    if {$u < $v} { return -1 }
    if {$u > $v} { return 1 }
  }
  return 0
}

set reserved [dict create]
set choices {}
foreach pin $pins {
  lassign $pin name inst shapes own_nets others

  # Points of the check: M2 track crossings with x on an M1 track or half
  # track, or at a shape's centre
  set points {}
  foreach box $shapes {
    lassign $box xl yl xh yh
    set xs [list [expr {($xl + $xh) / 2}]]
    for {set x [expr {$xl - ($xl - $track_offset) % $half_track}]} {$x <= $xh} {incr x $half_track} {
      if {$x >= $xl} {
        lappend xs $x
      }
    }
    foreach y $first_tracks {
      if {$y < $yl || $y > $yh} continue
      foreach x $xs {
        lappend points [list $x $y]
      }
    }
  }
  set points [lsort -unique $points]

  set options {}
  foreach point $points {
    lassign $point x y
    set up [placed_via $up_via $x $y]
    set pin_box [lrange [lsearch -inline -index 0 $up [$pin_layer getName]] 1 4]
    if {![inside $pin_box $shapes] || ![clear $up $name]} continue

    # Escape to the M3 tracks in order of distance, up to the first one
    # free of other wiring
    set tracks [lsort -integer -index 0 [lmap track $next_tracks {
      if {abs($track - $x) > $escape_reach} continue
      list [expr {abs($track - $x)}] $track
    }]]
    foreach entry $tracks {
      lassign $entry run track
      set reserve [concat $up [placed_via $escape_via $track $y]]
      if {$run} {
        lappend reserve [list [$first_layer getName] [expr {min($x, $track)}] [expr {$y - $half_width}] \
          [expr {max($x, $track)}] [expr {$y + $half_width}]]
      }
      if {![clear $reserve $name]} continue
      lassign [covering $reserve $own_nets] other own
      set covered [expr {[llength $other] > 0}]
      lappend options [list [list $covered [expr {[llength $own] > 0}] $run [llength $other] \
        [expr {-[clearance $reserve $name $others]}] $x $y] $x $y $track $reserve $other $own]
      if {!$covered && ![llength $own]} break
    }
  }
  if {![llength $options]} {
    access_fail "$name has no access point clear of fixed shapes with an escape to M3 within\
      [expr {$escape_reach / double($dbu)}] um, [llength $points] points"
  }
  set choice [lindex [lsort -command key_order $options] 0]
  foreach entry [lindex $choice 4] {
    if {[lindex $entry 0] eq [$pin_layer getName]} continue
    add_shape reserved [lindex $entry 0] [lrange $entry 1 4] "" $name
  }
  lappend choices [list $name $own_nets {*}[lrange $choice 1 end]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc write_report {summary outcomes} {
  set lines [lmap {label value} $summary {format "%-32s %s" $label $value}]
  lappend lines "" [join {pin x_um y_um m3_track_um run_um covering_nets tie_nets outcome} \t]
  foreach choice $::choices outcome $outcomes {
    lassign $choice name own_nets x y track reserve other own
    lappend lines [join [list $name [um $x] [um $y] [um $track] [um [expr {abs($track - $x)}]] \
      [expr {[llength $other] ? [join $other ,] : "-"}] [expr {[llength $own] ? [join $own ,] : "-"}] \
      $outcome] \t]
  }
  write_file $::env(ACCESS_REPORT) [join $lines \n]
}

set covering_nets {}
set tie_nets {}
set covered_pins 0
set stacked 0
foreach choice $choices {
  lassign $choice name own_nets x y track reserve other own
  lappend covering_nets {*}$other
  lappend tie_nets {*}$own
  if {$track == $x} {
    incr stacked
  }
  if {[llength $other]} {
    incr covered_pins
    puts "Access: $name at ([um $x], [um $y]) um is covered by [join $other {, }]"
  }
}
set covering_nets [lsort -unique $covering_nets]
set tie_nets      [lsort -unique $tie_nets]
set summary [list \
  level             [$block getName] \
  input             $::env(ACCESS_IN) \
  "open outputs"    [llength $choices] \
  "stacked vias"    $stacked \
  "covered outputs" $covered_pins \
  "covering nets"   [llength $covering_nets] \
  "tie nets under reserved shapes" [llength $tie_nets]]

# ----------------------------------------------------------------------------
# Nothing covered
# ----------------------------------------------------------------------------
if {!$covered_pins} {
  file copy -force $::env(ACCESS_IN) $::env(ACCESS_OUT)
  lappend summary result "nothing covered, input copied to $::env(ACCESS_OUT)"
  write_report $summary [lrepeat [llength $choices] free]
  puts "Access: no reserved shape is covered, [file tail $::env(ACCESS_IN)] copied unchanged ([elapsed])"
  exit 0
}

# ----------------------------------------------------------------------------
# Route sessions
# ----------------------------------------------------------------------------
# The cell's own tie wiring under a reserved shape goes too, or the router
# would find it inside an obstruction
set nets [lsort -unique [concat $covering_nets $tie_nets]]
set reserves {}
foreach choice $choices {
  lappend reserves [lindex $choice 0] [lindex $choice 1] [lindex $choice 5]
}
set ::env(ACCESS_STEP) route
set ::env(ACCESS_PLAN) $files.plan
set pin_rounds 0
while {1} {
  write_file $files.plan [list nets $nets reserves $reserves]
  file delete $files.route
  puts "Access: route session [expr {$pin_rounds + 1}], [llength $nets] nets routed again: [join $nets {, }]"
  set code 0
  if {[catch {exec openroad -exit -no_init -no_splash -threads [ord::thread_count] $script >@ stdout 2>@ stderr}]} {
    if {[lindex $::errorCode 0] ne "CHILDSTATUS"} {
      access_fail "the route session did not run: $::errorCode"
    }
    set code [lindex $::errorCode 2]
  }
  if {![file isfile $files.route]} {
    access_fail "the route session ended with $code and no figures"
  }
  set result [read_file $files.route]
  if {$code != 2} break
  set more [lmap name [dict get $result pin_nets] {
    if {$name in $nets} continue
    set name
  }]
  if {![llength $more] || $pin_rounds >= 10} {
    access_fail "DRT-1231 on [join [dict get $result pin_nets] {, }] after $pin_rounds rounds, which routing\
      again does not mend"
  }
  incr pin_rounds
  puts "Access: DRT-1231, [join $more {, }] routed again too"
  lappend nets {*}$more
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set outcomes {}
foreach choice $choices now [dict get $result still] {
  if {[llength $now]} {
    lappend outcomes "covered by [join $now ,]"
  } elseif {[llength [lindex $choice 6]]} {
    lappend outcomes cleared
  } else {
    lappend outcomes free
  }
}
set still [llength [lsearch -all -not -exact [dict get $result still] {}]]
lappend summary \
  "nets routed again"     "[llength $nets]: [join $nets {, }]" \
  "DRT-1231 rounds"       $pin_rounds \
  "detailed route"        "done at [dict get $result detail_time] of the last session" \
  "antenna rounds"        [dict get $result antenna_rounds] \
  "antenna violations"    [dict get $result antennas] \
  "routing violations"    [dict get $result violations] \
  "nets left unrouted"    [llength [dict get $result unrouted]] \
  "outputs still covered" $still \
  database                [dict get $result database]
write_report $summary $outcomes
if {$code} {
  access_fail "[dict get $result violations] routing violations, [dict get $result antennas] antenna\
    violations, [llength [dict get $result unrouted]] nets unrouted, $still outputs still covered ([elapsed])"
}
puts "Access: $covered_pins covered outputs cleared, [llength $nets] nets routed again ([elapsed])"
