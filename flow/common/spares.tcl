# ============================================================================
# spares.tcl  Spare cell groups: places, cells, ties, legalization and map
# ============================================================================
#
# Shared by the spare stage of both levels (flow/<level>/spares.tcl), which
# gives the regions that may take a group and the number of groups. A group
# serves one metal-only change of up to two flops, one clock gate and about
# twelve gates, with its hold delay and repeaters. Its inputs are tied to the
# group's own TIEHI or TIELO and its outputs are left open.

# Role, count, master and tie of the inputs, in the order of the map
set spare_mix {
  flop        2 SDFHx1_ASAP7_75t_R   low
  clock_gate  1 ICGx1_ASAP7_75t_R    low
  leaf_buffer 1 BUFx4f_ASAP7_75t_R   low
  nand2       2 NAND2xp5_ASAP7_75t_R high
  nor2        2 NOR2x1_ASAP7_75t_R   low
  and2        2 AND2x2_ASAP7_75t_R   high
  or2         2 OR2x2_ASAP7_75t_R    low
  inverter    2 INVx1_ASAP7_75t_R    low
  aoi22       1 AOI22xp5_ASAP7_75t_R high
  oai22       1 OAI22xp5_ASAP7_75t_R low
  xor2        1 XOR2xp5_ASAP7_75t_R  low
  repeater    2 BUFx4_ASAP7_75t_R    low
  hold_delay  3 HB4xp67_ASAP7_75t_R  low
  tie_high    1 TIEHIx1_ASAP7_75t_R  {}
  tie_low     1 TIELOx1_ASAP7_75t_R  {}
}

# The tree builder stops on a dont_touch register, so the cells that a change
# hangs on the clock keep free of dont_touch
set spare_clock_roles {flop clock_gate leaf_buffer}

# Rounds of moving each group to the centre of the flops nearest it
set spare_cover_rounds 40

# ----------------------------------------------------------------------------
# Flops and places
# ----------------------------------------------------------------------------

# Centre of an instance in um
proc spare_centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Edge-triggered registers of the Liberty read, as database instances
proc spare_level_flops {} {
  set flops {}
  foreach cell [all_registers -edge_triggered -cells] {
    lappend flops [sta::sta_to_db_inst $cell]
  }
  if {![llength $flops]} {
    error "spares: no registers found"
  }
  return [lsort -command spare_compare_names $flops]
}

proc spare_compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Points on the rows, every row_step rows and x_step um along each row, at
# least edge um from a row's ends, that lie in one of the regions and in
# none of the keep-outs. Regions and keep-outs are {name x0 y0 x1 y1} in um.
# Each point is {x y region}, sorted by x then y.
proc spare_candidates {regions keepouts row_step x_step edge} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set rows [lsort -real -index 1 [lmap row [$block getRows] {
    set box [$row getBBox]
    list $row [expr {[$box yMin] / double($dbu)}]
  }]]
  set height [expr {[[[lindex $rows 0 0] getSite] getHeight] / double($dbu)}]
  set ys [lsort -real -unique [lmap row $rows {lindex $row 1}]]
  set points {}
  foreach row $rows {
    lassign $row row y0
    if {[lsearch -exact -real $ys $y0] % $row_step != 0} continue
    set box [$row getBBox]
    set low  [expr {[$box xMin] / double($dbu) + $edge}]
    set high [expr {[$box xMax] / double($dbu) - $edge}]
    set y [expr {$y0 + $height / 2.0}]
    for {set x [expr {ceil($low / $x_step) * $x_step}]} {$x <= $high} {set x [expr {$x + $x_step}]} {
      set region ""
      foreach item $regions {
        lassign $item name x0 ry0 x1 ry1
        if {$x >= $x0 && $x <= $x1 && $y >= $ry0 && $y <= $ry1} {
          set region $name
          break
        }
      }
      if {$region eq ""} continue
      set clear 1
      foreach item $keepouts {
        lassign $item name x0 ky0 x1 ky1
        if {$x >= $x0 && $x <= $x1 && $y >= $ky0 && $y <= $ky1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend points [list [format %.3f $x] [format %.3f $y] $region]
      }
    }
  }
  if {![llength $points]} {
    error "spares: no row point lies in the regions"
  }
  return [lsort -real -index 0 [lsort -real -index 1 $points]]
}

proc spare_nearest_point {points x y} {
  set best ""
  set best_distance 0
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Index of the nearest centre of each point, and the largest distance
proc spare_assign {points centres} {
  set nearest {}
  set worst 0.0
  foreach point $points {
    lassign $point x y
    set best 0
    set best_distance -1
    set index 0
    foreach centre $centres {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend nearest [list $best $best_distance]
    if {$best_distance > $worst} {
      set worst $best_distance
    }
  }
  return [list $nearest $worst]
}

# Group places over the flops: count places among the candidates that keep
# every flop as near a place as they can. The first place is the candidate
# nearest the flops' centre, and each further one the candidate nearest the
# flop farthest from every place so far. Each round then moves every place
# to the candidate nearest the centre, in Manhattan distance, of the flops
# nearest it, and the places of the round with the smallest largest
# distance are kept. Everything is ordered, so the places repeat.
proc spare_cover {flops candidates count} {
  set points [lmap flop $flops {spare_centre $flop}]
  set us [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]
  set vs [lmap point $points {expr {[lindex $point 0] - [lindex $point 1]}}]
  set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2.0}]
  set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2.0}]
  set centres [list [spare_nearest_point $candidates [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]]
  while {[llength $centres] < $count} {
    lassign [spare_assign $points $centres] nearest worst
    set farthest 0
    set index 0
    foreach entry $nearest {
      if {[lindex $entry 1] > [lindex $nearest $farthest 1]} {
        set farthest $index
      }
      incr index
    }
    lappend centres [spare_nearest_point $candidates {*}[lindex $points $farthest]]
  }

  lassign [spare_assign $points $centres] nearest best_worst
  set best $centres
  for {set round 0} {$round < $::spare_cover_rounds} {incr round} {
    set moved {}
    set index 0
    foreach centre $centres {
      set members {}
      foreach point $points entry $nearest {
        if {[lindex $entry 0] == $index} {
          lappend members $point
        }
      }
      if {[llength $members]} {
        set us [lmap point $members {expr {[lindex $point 0] + [lindex $point 1]}}]
        set vs [lmap point $members {expr {[lindex $point 0] - [lindex $point 1]}}]
        set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2.0}]
        set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2.0}]
        set centre [spare_nearest_point $candidates [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]
      }
      lappend moved $centre
      incr index
    }
    set centres $moved
    lassign [spare_assign $points $centres] nearest worst
    if {$worst < $best_worst} {
      set best $centres
      set best_worst $worst
    }
  }
  puts [format "Spares: %d places over %d flops, farthest flop %.2f um from a place" \
    [llength $best] [llength $points] $best_worst]
  # West to east, then south to north
  return [lsort -real -index 0 [lsort -real -index 1 $best]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Creates group number index around the point, in rows of up to width um,
# its two tie nets, and ties every input. Returns the group's instances.
proc spare_create_group {index x y {width 3.6}} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set group [format spare_%02d $index]
  set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

  # Cells and tie nets
  set cells {}
  foreach {role count master tie} $::spare_mix {
    for {set number 0} {$number < $count} {incr number} {
      set name [expr {$count > 1 ? "${group}_${role}_$number" : "${group}_$role"}]
      if {[$block findInst $name] ne "NULL"} {
        error "spares: instance $name exists already"
      }
      set cell [$db findMaster $master]
      if {$cell eq "NULL"} {
        error "spares: no master $master"
      }
      lappend cells [list [odb::dbInst_create $block $cell $name] $role $tie]
    }
  }
  foreach level {high low} {
    set net_name ${group}_logic_$level
    if {[$block findNet $net_name] ne "NULL"} {
      error "spares: net $net_name exists already"
    }
    set nets($level) [odb::dbNet_create $block $net_name]
  }

  # Places, row by row from the point
  set row 0
  set offset 0.0
  foreach entry $cells {
    lassign $entry inst role tie
    set cell_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$offset > 0 && $offset + $cell_width > $width} {
      incr row
      set offset 0.0
    }
    set step [expr {($row + 1) / 2 * ($row % 2 ? 1 : -1)}]
    set cell_x [expr {round(($x - $width / 2.0 + $offset) / $site_width) * $site_width}]
    set cell_y [expr {floor($y / $row_height + $step) * $row_height}]
    $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + $cell_width}]
  }

  # Ties
  foreach entry $cells {
    lassign $entry inst role tie
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$role eq "tie_high"} {
          $iterm connect $nets(high)
        } elseif {$role eq "tie_low"} {
          $iterm connect $nets(low)
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $nets($tie)
      } else {
        error "spares: [$inst getName]/[$mterm getName] is neither input nor output"
      }
    }
  }
  return [lmap entry $cells {lindex $entry 0}]
}

# dont_touch on the logic spares, the ties and the tie nets
proc spare_dont_touch {insts} {
  set block [ord::get_db_block]
  set touched 0
  set groups {}
  foreach inst $insts {
    regexp {^(spare_\d\d)_(.*?)(_\d+)?$} [$inst getName] -> group role
    dict set groups $group 1
    if {$role in $::spare_clock_roles} continue
    $inst setDoNotTouch 1
    incr touched
  }
  foreach group [dict keys $groups] {
    foreach level {high low} {
      [$block findNet ${group}_logic_$level] setDoNotTouch 1
    }
  }
  puts "Spares: $touched cells and [expr {2 * [dict size $groups]}] tie nets dont_touch"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Every other instance is fixed while the spares are legalized and then
# takes its own status again. The spares are then fixed. The script fails if
# any other instance moved, turned or changed status.
proc spare_legalize {spares} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set is_spare [dict create]
  foreach inst $spares {
    dict set is_spare $inst 1
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $is_spare $inst]} continue
    dict set before $inst [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  set start [dict create]
  foreach inst $spares {
    dict set start $inst [$inst getLocation]
  }

  dict for {inst entry} $before {
    if {[lindex $entry 3] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  dict for {inst entry} $before {
    if {[$inst getPlacementStatus] ne [lindex $entry 3]} {
      $inst setPlacementStatus [lindex $entry 3]
    }
  }

  set moved 0
  dict for {inst entry} $before {
    set after [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$after ne $entry} {
      puts "Spares: [$inst getName] changed from $entry to $after"
      incr moved
    }
  }
  if {$moved} {
    error "spares: $moved other instances moved, turned or changed status"
  }
  puts "Spares: [dict size $before] other instances kept their place, orientation and status"

  set farthest 0.0
  foreach inst $spares {
    lassign [dict get $start $inst] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$distance > $farthest} {
      set farthest $distance
    }
    $inst setPlacementStatus FIRM
  }
  puts [format "Spares: %d spare cells legalized and fixed, the farthest %.2f um from its first place" \
    [llength $spares] $farthest]
}

# Largest distance from a flop to the nearest spare flop, and its flop
proc spare_flop_reach {flops spares} {
  set spare_points {}
  foreach inst $spares {
    if {[regexp {^spare_\d\d_flop_\d+$} [$inst getName]]} {
      lappend spare_points [spare_centre $inst]
    }
  }
  lassign [spare_assign [lmap flop $flops {spare_centre $flop}] $spare_points] nearest worst
  set farthest ""
  foreach flop $flops entry $nearest {
    if {[lindex $entry 1] == $worst} {
      set farthest [$flop getName]
      break
    }
  }
  return [list $worst $farthest]
}

# ----------------------------------------------------------------------------
# Map and report
# ----------------------------------------------------------------------------
proc spare_role {name} {
  regexp {^spare_\d\d_(.*?)(_\d+)?$} $name -> role
  return $role
}

proc spare_write_map {file database spares script} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups [lsort -unique [lmap inst $spares {string range [$inst getName] 0 7}]]
  set stream [open $file w]
  puts $stream "# [string repeat = 76]"
  puts $stream "# [file tail $file]  Spare cells of the level, one row a cell"
  puts $stream "# [string repeat = 76]"
  puts $stream "# Generated by $script, the stage that writes [file tail $database]; do not edit"
  puts $stream "# [llength $groups] groups, [llength $spares] cells"
  puts $stream [join {group name master role x y orient} \t]
  foreach inst $spares {
    set name [$inst getName]
    set box  [$inst getBBox]
    puts $stream [join [list [string range $name 0 7] $name [[$inst getMaster] getName] [spare_role $name] \
      [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]] \
      [$inst getOrient]] \t]
  }
  close $stream
}

# Groups, cells and area, with each group's place and region
proc spare_write_report {file spares places reach flop_reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set cells_per_group [expr {[llength $spares] / [llength $places]}]
  set stream [open $file w]
  puts $stream "Spare groups      [llength $places]"
  puts $stream "Spare cells       [llength $spares] ($cells_per_group a group)"
  puts $stream [format "Spare cell area   %.3f um2 (%.3f um2 a group)" $area [expr {$area / [llength $places]}]]
  puts $stream [format "Farthest flop     %.2f um from a spare flop (%s), reach %s um" \
    {*}$flop_reach $reach]
  puts $stream ""
  puts $stream [join {group x y region} \t]
  set index 0
  foreach place $places {
    lassign $place x y region
    puts $stream [join [list [format spare_%02d $index] $x $y $region] \t]
    incr index
  }
  close $stream
  puts [format "Spares: %d groups, %d cells, %.3f um2" [llength $places] [llength $spares] $area]
}
