# ============================================================================
# spare_trial.tcl  Trial hookup of one spare group by metal only
# ============================================================================
#
# Shared by both levels, on a scratch copy of the level's final database.
# It shows that the class of change that the spares serve can be made on
# metal and vias only. Run from the project root:
#
#   openroad -exit -no_init flow/common/spare_trial.tcl
#
# TRIAL_STEP route (the default) hooks up one group, routes it and checks
# it, repairing it when the check finds a new violation (below):
#   TRIAL_DB              the level's final, filled database (read only)
#   TRIAL_SPARE_MAP       its spare map
#   TRIAL_OUT             scratch folder for the trial's database and reports
#   TRIAL_SIGNAL_LAYERS   signal layers, e.g. M2-M5
#   TRIAL_CLOCK_LAYERS    clock layers, e.g. M4-M5
#   TRIAL_ROUTING_ADJUSTMENT  pairs of layer (or range) and adjustment
#   TRIAL_GROUP           the group to use (optional; else the group whose
#                         leaf buffer lies nearest a clock gate's leaf net)
#   TRIAL_HOLD_CELLS      hold delay cells on the new flop's D path, 0 to 3
#   TRIAL_REPAIR_ROUNDS   most repair rounds (optional, 3)
#
#   The group's first flop takes its D from the group's first NAND2, whose
#   other input stays tied high, fed by the register on the chosen leaf net
#   nearest the group, through TRIAL_HOLD_CELLS of the group's hold delay
#   cells. Its clock comes from the group's leaf buffer hung on that leaf
#   net. The spare clock gate takes its clock from the same buffer and its
#   enable from the group's first NOR2, fed by the first flop, and clocks
#   the second flop, whose D is the first flop's QN and whose QN is left
#   open. Every cut pin leaves its tie net. The touched nets lose their
#   wires and are routed again, globally and in detail, while every other
#   routed net is held (below). The step fails unless no cell is added,
#   removed or moved, the router reports no violation and each touched
#   net's wire joins all its pins. It writes trial.odb, the touched nets
#   one a line (trial_touched.txt), the pins that the timing step reports
#   and its figures (trial_route.txt); scripts/wiring_compare.tcl then
#   holds the wiring of every other net to the start. Fill cells stay
#   where they are, so the fill is kept.
#
#   On a loaded database the detailed router rewires neighbours and clock
#   trunks of a change, whatever their wire type or dont_touch. So every
#   other routed net is made special for the route, its shapes copied into
#   special wires, which the router neither routes nor moves, and its own
#   wire is detached and attached again unchanged afterwards. The flow's
#   stored access points go first: with the held nets special, the router
#   crashed writing its own back over them (dbITerm::setAccessPoint).
#
#   The step then runs the check step on the start and on trial.odb, each
#   in a session of its own (check_start.log, check_trial_ROUND.log). The
#   router applies no corner spacing against held special wiring, and its
#   checker keeps its first view of a design for the rest of a session, so
#   neither can judge the result where it was routed. While the check
#   finds new violations between a touched net and another, the step runs
#   a repair round in a session of its own (repair_ROUND.log), up to
#   TRIAL_REPAIR_ROUNDS times, and then checks again. It fails if such
#   violations remain after the last round.
#
# TRIAL_STEP repair runs one repair round on the trial's database:
#   TRIAL_OUT             the route step's folder, with trial_touched.txt
#                         and check_start.rpt
#   TRIAL_REPAIR_DB       the database to repair (the last round's)
#   TRIAL_REPAIR_REPORT   its check report
#   TRIAL_REPAIR_ROUND    the round's number, from 1
#
#   Each new violation between a touched net and another becomes a routing
#   obstruction on its layer, its box bloated by the layer's pitch and
#   minimum spacing, and the touched nets that it names lose their wires.
#   Bloated by the spacing alone, the box sent run D1's leaf clock net one
#   M3 track over, where its patch met the other corner of the same held
#   via. The obstructions of earlier rounds stay (trial_obstructions.txt),
#   so that a net can't return to a place it has left. Those nets are
#   routed again with every other routed net held, the touched ones too,
#   and the obstructions go before trial.odb is written. The step fails
#   as the route step does.
#
# TRIAL_STEP connect runs the route step's last check alone, that each
# touched net's wire joins all its pins:
#   TRIAL_CONNECT_DB      the database to check
#   TRIAL_TOUCHED         the nets to check, one a line
#
# TRIAL_STEP check runs the router's design checker on a written database
# in a session of its own, every net a routed net, over the route step's
# area round the touched nets (trial_check_box.txt, in dbu):
#   TRIAL_CHECK_DB        the database to check (the start, or the trial's)
#   TRIAL_CHECK_BOX       the route step's area file
#   TRIAL_CHECK_REPORT    the checker's report to write
#   TRIAL_CHECK_START     the start's report (optional), which the trial's
#                         is judged against
#   TRIAL_TOUCHED         the route step's touched nets (with the above)
#
#   The router applies no corner spacing between held special wiring and
#   the touched nets (on run D1's tile a touched net's M3 patch was left
#   3 nm from the corner of a held via), so the check fails on each
#   violation that the start lacks and that names a touched net beside
#   another net or object. A violation of a touched net alone is the
#   router's own to judge: the checker lists 8 nm gaps within one net,
#   over unbroken metal, along x or y = 31.932 um in that tile, in
#   untouched nets of the start too, so those are listed and not judged.
#
# TRIAL_STEP timing reads one corner a session, as sign-off does:
#   TRIAL_TIMING_DB       the database to time (the trial's, or the start)
#   TRIAL_CORNER          SS or FF
#   TRIAL_SDC             the level's functional constraints
#   TRIAL_MACRO_LIBERTY   macro views of that corner (optional)
#   TRIAL_LAYER_RC        pairs of layer and resistance to set (optional)
#   TRIAL_ENDPOINTS       the route step's list of the pins to report
#   TRIAL_REPORT          the file of figures it writes
#
#   Times are in the constraints' unit, ps. Parasitics come from the flow's extraction, written to SPEF and read
#   back; the constraints are read after the parasitics, and the
#   parasitics again after the constraints, as the level's routed repair
#   does.
proc trial_fail {message} {
  puts "spare trial: $message"
  puts "FAIL spare_trial"
  exit 1
}

proc trial_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  trial_fail "$name is not set"
}

set step [trial_env TRIAL_STEP route]

# ============================================================================
# Shared procedures
# ============================================================================
# Centre-line length of a net's wire segments in dbu
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set length 0
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        set dx [expr {[$shape xMax] - [$shape xMin]}]
        set dy [expr {[$shape yMax] - [$shape yMin]}]
        incr length [expr {max($dx, $dy) - min($dx, $dy)}]
      }
    }
  }
  return $length
}

# Each via of a wire becomes a special via at its origin, and each
# segment or patch a special rectangle of its layer. The path reader
# leaves patches out, so the wire decoder gives each patch's layer and
# anchor, and the wire's patch items (code 14) its four offsets, in the
# same order. The router reads the route guides of special nets too and
# stops on them (DRT-0218), so a held net's guides are kept aside with
# its wire.
proc hold {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set shapes 0
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  if {[llength $offsets]} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set patches 0
    while {[set item [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$item != $::odb::dbWireDecoder_RECT} continue
      lassign [$decoder getPoint] x y
      lassign [lindex $offsets $patches] x0 y0 x1 y1
      odb::dbSBox_create $special [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] \
        [expr {$x + $x1}] [expr {$y + $y1}] NONE
      incr patches
    }
    if {$patches != [llength $offsets]} {
      trial_fail "net [$net getName]: $patches patches decoded, [llength $offsets] in its wire"
    }
    incr shapes $patches
  }
  set guides {}
  foreach guide [$net getGuides] {
    set guides [linsert $guides 0 [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]]
  }
  $net clearGuides
  $wire detach
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  return [list $wire $shapes $guides]
}

# Pins of a net that its wire leaves apart from its first pin. Shapes
# that touch on one layer are joined, and a via joins its two layers;
# each via counts as its outline on both, and patches are left out.
proc apart_pins {net} {
  set shapes {}
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set members {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      lappend members [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend shapes $members
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
    set members {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend members [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes $members
  }
  set pin_count [llength $shapes]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend shapes [list [list [[$via getBottomLayer] getName] {*}$box] \
            [list [[$via getTopLayer] getName] {*}$box]]
        } else {
          lappend shapes [list [list [[$shape getTechLayer] getName] {*}$box]]
        }
      }
    }
  }

  # Groups of touching shapes, by repeated merging from the first pin
  set reached [lindex $shapes 0]
  set left [lrange $shapes 1 end]
  set joined [lrepeat $pin_count 0]
  lset joined 0 1
  set grown 1
  while {$grown} {
    set grown 0
    foreach member_index [lsearch -all -not -exact $left {}] {
      set members [lindex $left $member_index]
      set touches 0
      foreach member $members {
        lassign $member layer x0 y0 x1 y1
        foreach other $reached {
          lassign $other other_layer u0 v0 u1 v1
          if {$layer eq $other_layer && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
            set touches 1
            break
          }
        }
        if {$touches} break
      }
      if {$touches} {
        lappend reached {*}$members
        lset left $member_index {}
        if {$member_index + 1 < $pin_count} {
          lset joined [expr {$member_index + 1}] 1
        }
        set grown 1
      }
    }
  }
  set apart {}
  for {set number 0} {$number < $pin_count} {incr number} {
    if {![lindex $joined $number]} {
      lappend apart [lindex $pins $number]
    }
  }
  return $apart
}

# Places of a block's instances, by name
proc trial_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# Instances added, removed, moved or changed since the places given
proc trial_moved {block before} {
  set moved 0
  set count 0
  foreach inst [$block getInsts] {
    incr count
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $before [$inst getName]]} {
      puts "spare trial: [$inst getName] was added"
      incr moved
    } elseif {[dict get $before [$inst getName]] ne $now} {
      puts "spare trial: [$inst getName] changed from [dict get $before [$inst getName]] to $now"
      incr moved
    }
  }
  if {$count != [dict size $before]} {
    puts "spare trial: [expr {[dict size $before] - $count}] instances removed"
    incr moved
  }
  return $moved
}

# Routes the nets without a wire, every routed net held, and returns the
# figures of the route
proc trial_route_open {block drc_report} {
  set held [dict create]
  set held_shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    lassign [hold $net] wire shapes guides
    dict set held [$net getName] [list $net $wire $guides]
    incr held_shapes $shapes
  }
  puts "spare trial: [dict size $held] nets held as special wiring, $held_shapes shapes"

  set_routing_layers -signal [trial_env TRIAL_SIGNAL_LAYERS] -clock [trial_env TRIAL_CLOCK_LAYERS]
  foreach {layer adjustment} [trial_env TRIAL_ROUTING_ADJUSTMENT] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set global_begin [clock milliseconds]
  global_route -verbose
  set global_time [expr {([clock milliseconds] - $global_begin) / 1000.0}]

  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
  set detail_begin [clock milliseconds]
  detailed_route -output_drc $drc_report -verbose 1
  set detail_time [expr {([clock milliseconds] - $detail_begin) / 1000.0}]

  # Held nets get their own wires and guides back
  dict for {name entry} $held {
    lassign $entry net wire guides
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper connected
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $connected
    }
  }

  if {![file exists $drc_report]} {
    trial_fail "detailed routing wrote no report $drc_report"
  }
  set drc 0
  set stream [open $drc_report]
  foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc
    }
  }
  close $stream
  return [dict create held [dict size $held] held_shapes $held_shapes global_time $global_time \
    detail_time $detail_time drc $drc]
}

# Touched nets whose wires leave a pin apart, each named
proc trial_open_nets {block names} {
  set open_nets 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      trial_fail "no touched net $name"
    }
    set apart [apart_pins $net]
    if {[llength $apart]} {
      puts "spare trial: net $name leaves [join $apart {, }] apart from its first pin"
      incr open_nets
    }
  }
  return $open_nets
}

# Area of the design check: the touched nets' wires and 1 um round them
proc trial_write_area {block names file} {
  set dbu [$block getDbUnitsPerMicron]
  set area {}
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {![llength $area]} {
          set area $box
        }
        set area [list [expr {min([lindex $area 0], [lindex $box 0])}] [expr {min([lindex $area 1], [lindex $box 1])}] \
          [expr {max([lindex $area 2], [lindex $box 2])}] [expr {max([lindex $area 3], [lindex $box 3])}]]
      }
    }
  }
  if {![llength $area]} {
    trial_fail "no touched net has a wire"
  }
  set stream [open $file w]
  puts $stream [list [expr {[lindex $area 0] - $dbu}] [expr {[lindex $area 1] - $dbu}] \
    [expr {[lindex $area 2] + $dbu}] [expr {[lindex $area 3] + $dbu}]]
  close $stream
}

# Touched nets of a list file, '#' lines aside
proc trial_read_touched {file} {
  if {![file isfile $file]} {
    trial_fail "no file '$file'"
  }
  set touched [dict create]
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "#*" $name]} continue
    dict set touched $name 1
  }
  close $stream
  return $touched
}

# A line of figures, to the log and to trial_route.txt
proc trial_record {out line} {
  set stream [open $out/trial_route.txt a]
  puts $stream $line
  close $stream
  puts "spare trial: $line"
}

# Runs a step of this script in a session of its own, with the settings
# given added to the environment, and returns its exit code
set trial_script [file normalize [info script]]
proc trial_session {log settings} {
  set saved [dict create]
  dict for {name value} $settings {
    if {[info exists ::env($name)]} {
      dict set saved $name $::env($name)
    }
    set ::env($name) $value
  }
  set code 0
  if {[catch {exec openroad -exit -no_init -no_splash -threads [ord::thread_count] $::trial_script >& $log}]} {
    if {[lindex $::errorCode 0] ne "CHILDSTATUS"} {
      trial_fail "session for $log did not run: $::errorCode"
    }
    set code [lindex $::errorCode 2]
  }
  dict for {name value} $settings {
    if {[dict exists $saved $name]} {
      set ::env($name) [dict get $saved $name]
    } else {
      unset ::env($name)
    }
  }
  return $code
}

# Violations of a checker report, one entry each, its lines joined
proc trial_violations {file} {
  if {![file isfile $file]} {
    trial_fail "no report '$file'"
  }
  set stream [open $file]
  set entries {}
  foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      lappend entries $line
    } elseif {[llength $entries] && $line ne ""} {
      lset entries end "[lindex $entries end]; $line"
    }
  }
  close $stream
  return $entries
}

# Violations that the start lacks, as two lists: those between a touched
# net and another net or object, which the check judges, and the rest
proc trial_new_violations {violations start_violations touched} {
  set judged {}
  set listed {}
  foreach entry $violations {
    if {$entry in $start_violations} continue
    if {![regexp {srcs:([^;]*)} $entry -> sources]} {
      trial_fail "violation without sources: $entry"
    }
    # Names hold backslashes, so the sources are split, not read as a list
    set sources [split [string trim $sources] " "]
    set own 0
    foreach source $sources {
      if {[dict exists $touched [regsub {^net:} $source {}]]} {
        set own 1
      }
    }
    if {$own && [llength $sources] > 1} {
      lappend judged $entry
    } else {
      lappend listed $entry
    }
  }
  return [list $judged $listed]
}

# Design check of the start and the trial, each in a session of its own,
# and repair rounds while the check finds a new violation between a
# touched net and another
proc trial_rounds {start_db out} {
  set rounds [trial_env TRIAL_REPAIR_ROUNDS 3]
  if {![string is integer -strict $rounds] || $rounds < 0} {
    trial_fail "TRIAL_REPAIR_ROUNDS '$rounds' is not a count"
  }
  set check [dict create TRIAL_STEP check TRIAL_CHECK_BOX $out/trial_check_box.txt \
    TRIAL_TOUCHED $out/trial_touched.txt]
  set checked_area ""
  for {set round 0} {1} {incr round} {
    # The start again whenever the area has grown
    set stream [open $out/trial_check_box.txt]
    set area [string trim [read $stream]]
    close $stream
    if {$area ne $checked_area} {
      if {[trial_session $out/check_start.log [dict merge $check [dict create TRIAL_CHECK_DB $start_db \
        TRIAL_CHECK_REPORT $out/check_start.rpt TRIAL_CHECK_START ""]]]} {
        trial_fail "the design check of the start failed ($out/check_start.log)"
      }
      set checked_area $area
    }
    set report $out/check_trial_$round.rpt
    set code [trial_session $out/check_trial_$round.log [dict merge $check [dict create \
      TRIAL_CHECK_DB $out/trial.odb TRIAL_CHECK_REPORT $report TRIAL_CHECK_START $out/check_start.rpt]]]
    lassign [trial_new_violations [trial_violations $report] [trial_violations $out/check_start.rpt] \
      [trial_read_touched $out/trial_touched.txt]] judged listed
    trial_record $out [format "design check round %d  %d new between a touched net and another, %d new listed,\
      %d at the start" $round [llength $judged] [llength $listed] [llength [trial_violations $out/check_start.rpt]]]
    foreach entry $judged {
      puts "spare trial: round $round, new: $entry"
    }
    if {!$code && ![llength $judged]} break
    if {![llength $judged]} {
      trial_fail "the design check of round $round failed ($out/check_trial_$round.log)"
    }
    if {$round == $rounds} {
      trial_fail "[llength $judged] new violations between a touched net and another after $rounds repair rounds"
    }
    set next [expr {$round + 1}]
    file rename -force $out/trial.odb $out/trial_round_$round.odb
    if {[trial_session $out/repair_$next.log [dict create TRIAL_STEP repair \
      TRIAL_REPAIR_DB $out/trial_round_$round.odb TRIAL_REPAIR_REPORT $report TRIAL_REPAIR_ROUND $next]]} {
      trial_fail "repair round $next failed ($out/repair_$next.log)"
    }
  }
  file copy -force $report $out/check_trial.rpt
}

# ============================================================================
# Route step
# ============================================================================
proc trial_route {} {
  set start_db   [trial_env TRIAL_DB]
  set map_file   [trial_env TRIAL_SPARE_MAP]
  set out        [trial_env TRIAL_OUT]
  set hold_cells [trial_env TRIAL_HOLD_CELLS 0]
  foreach file [list $start_db $map_file] {
    if {![file isfile $file]} {
      trial_fail "no file '$file'"
    }
  }
  if {![string is integer -strict $hold_cells] || $hold_cells < 0 || $hold_cells > 3} {
    trial_fail "TRIAL_HOLD_CELLS '$hold_cells' is not 0 to 3"
  }
  file mkdir $out
  source scripts/spare_map.tcl
  if {[catch {::spare_map::read $map_file} map]} {
    trial_fail $map
  }

  read_db $start_db
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  puts "spare trial: level [$block getName], start $start_db"

  # Places of every instance at the start
  set before [trial_places $block]

  # --------------------------------------------------------------------------
  # Group, leaf net and source register, by query
  # --------------------------------------------------------------------------
  set groups [dict create]
  dict for {name entry} $map {
    dict set groups [lindex $entry 0] [lindex $entry 2],$name 1
  }
  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  proc cell {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      trial_fail "no instance $name"
    }
    return $inst
  }

  # Gated leaf nets: nets on the clock pins of registers whose driver chain
  # through buffers and inverters reaches a clock gate that is no spare
  proc gate_above {map net} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [dict exists $map [$driver getName]]} {
        return ""
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        return $driver
      }
      if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
        return ""
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
    return ""
  }
  set leaf_nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $map [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {[dict exists $leaf_nets [$net getName]]} {
      dict lappend leaf_nets [$net getName] $inst
      continue
    }
    set gate [gate_above $map $net]
    if {$gate ne ""} {
      dict set leaf_nets [$net getName] [list $inst]
      dict set gate_of [$net getName] [$gate getName]
    }
  }
  if {![dict size $leaf_nets]} {
    trial_fail "no gated leaf net in [$block getName]"
  }

  # The group: the one asked for, else the one whose leaf buffer lies
  # nearest a register of a gated leaf net
  set chosen [trial_env TRIAL_GROUP -]
  set best_distance -1
  foreach group [lsort [dict keys $groups]] {
    if {$chosen ne "-" && $group ne $chosen} continue
    set buffer [cell $block ${group}_leaf_buffer]
    dict for {name registers} $leaf_nets {
      foreach register $registers {
        set here [distance [centre $buffer] [centre $register]]
        if {$best_distance < 0 || $here < $best_distance} {
          set best_distance $here
          set group_name $group
          set leaf_name $name
        }
      }
    }
  }
  if {$best_distance < 0} {
    trial_fail "group $chosen is not in the map"
  }
  set group $group_name
  set leaf [$block findNet $leaf_name]
  set buffer [cell $block ${group}_leaf_buffer]

  # Source register: the leaf's register nearest the group's first flop
  set flop_0 [cell $block ${group}_flop_0]
  set flop_1 [cell $block ${group}_flop_1]
  set source ""
  set best_distance -1
  foreach register [dict get $leaf_nets $leaf_name] {
    set output ""
    foreach iterm [$register getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} continue
    set here [distance [centre $flop_0] [centre $register]]
    if {$best_distance < 0 || $here < $best_distance} {
      set best_distance $here
      set source $register
      set source_output $output
    }
  }
  if {$source eq ""} {
    trial_fail "no register with a connected output on $leaf_name"
  }
  set source_net [$source_output getNet]
  set leaf_registers [lmap register [dict get $leaf_nets $leaf_name] {$register getName}]
  puts [format "spare trial: group %s, leaf net %s of clock gate %s with %d registers, leaf buffer %.2f um\
    from its nearest register; source register %s (net %s) %.2f um from %s" \
    $group $leaf_name [dict get $gate_of $leaf_name] [llength $leaf_registers] \
    [expr {[distance [centre $buffer] [centre [lindex [dict get $leaf_nets $leaf_name] 0]]] / double($dbu)}] \
    [$source getName] [$source_net getName] [expr {$best_distance / double($dbu)}] [$flop_0 getName]]

  # --------------------------------------------------------------------------
  # Hookup
  # --------------------------------------------------------------------------
  set gate_cell   [cell $block ${group}_clock_gate]
  set nand        [cell $block ${group}_nand2_0]
  set nor         [cell $block ${group}_nor2_0]
  set delays      {}
  for {set number 0} {$number < $hold_cells} {incr number} {
    lappend delays [cell $block ${group}_hold_delay_$number]
  }
  set touched [dict create]

  # Cuts a pin from its tie net and connects it to a net
  proc hook {inst pin net touched_name} {
    upvar $touched_name touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      trial_fail "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      dict set touched [$old getName] $old
      $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  proc new_net {block name {type SIGNAL}} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
      trial_fail "net $name exists already"
    }
    $net setSigType $type
    return $net
  }

  # Clock: leaf buffer on the gate's leaf net, the first flop and the
  # spare clock gate on its output
  set clock_net [new_net $block ${group}_trial_clock CLOCK]
  hook $buffer A $leaf touched
  hook $buffer Y $clock_net touched
  hook $flop_0 CLK $clock_net touched
  hook $gate_cell CLK $clock_net touched

  # D path: source register, NAND2 (B tied high), hold delay cells, flop
  set d_net [new_net $block ${group}_trial_nand]
  hook $nand A $source_net touched
  hook $nand Y $d_net touched
  foreach delay $delays {
    hook $delay A $d_net touched
    set d_net [new_net $block [$delay getName]_trial]
    hook $delay Y $d_net touched
  }
  hook $flop_0 D $d_net touched

  # Enable: first flop's QN through the NOR2 (B tied low) to the gate
  set q_net [new_net $block ${group}_trial_q0]
  hook $flop_0 QN $q_net touched
  hook $nor A $q_net touched
  set enable_net [new_net $block ${group}_trial_enable]
  hook $nor Y $enable_net touched
  hook $gate_cell ENA $enable_net touched

  # Second flop on the gated clock, D from the first flop
  set gated_net [new_net $block ${group}_trial_gated_clock CLOCK]
  hook $gate_cell GCLK $gated_net touched
  hook $flop_1 CLK $gated_net touched
  hook $flop_1 D $q_net touched

  # Wires of the touched nets go
  set wire_touched_before 0
  dict for {name net} $touched {
    incr wire_touched_before [wire_length $net]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "spare trial: [dict size $touched] touched nets: [join [lsort [dict keys $touched]] {, }]"

  # --------------------------------------------------------------------------
  # Routing of the touched nets
  # --------------------------------------------------------------------------
  set routed [trial_route_open $block $out/trial_drc.rpt]

  # --------------------------------------------------------------------------
  # Checks and figures
  # --------------------------------------------------------------------------
  set moved [trial_moved $block $before]
  set open_nets [trial_open_nets $block [dict keys $touched]]
  set wire_touched_after 0
  dict for {name net} $touched {
    incr wire_touched_after [wire_length $net]
  }

  write_db $out/trial.odb
  trial_write_area $block [dict keys $touched] $out/trial_check_box.txt

  # Touched nets, whose wiring may differ from the start
  set stream [open $out/trial_touched.txt w]
  puts $stream "# Nets that the trial hookup of $group touched, one a line"
  foreach name [lsort [dict keys $touched]] {
    puts $stream $name
  }
  close $stream

  # Pins that the timing step reports
  set stream [open $out/trial_endpoints.tsv w]
  puts $stream [join {kind pin} \t]
  foreach pin [list [$flop_0 getName]/D [$flop_1 getName]/D [$gate_cell getName]/ENA] {
    puts $stream [join [list new_endpoint $pin] \t]
  }
  foreach pin [list [$flop_0 getName]/CLK [$flop_1 getName]/CLK] {
    puts $stream [join [list new_clock $pin] \t]
  }
  foreach name $leaf_registers {
    puts $stream [join [list leaf_register $name] \t]
  }
  close $stream

  file delete $out/trial_route.txt
  foreach line [list \
    "level            [$block getName]" \
    "start            $start_db" \
    "group            $group" \
    "leaf net         $leaf_name (clock gate [dict get $gate_of $leaf_name], [llength $leaf_registers] registers)" \
    "source register  [$source getName]" \
    "hold delay cells $hold_cells" \
    "touched nets     [dict size $touched]" \
    [format "wire of touched nets %.2f um before, %.2f um after, %+.2f um" \
      [expr {$wire_touched_before / double($dbu)}] [expr {$wire_touched_after / double($dbu)}] \
      [expr {($wire_touched_after - $wire_touched_before) / double($dbu)}]] \
    "held nets        [dict get $routed held], [dict get $routed held_shapes] shapes as special wiring" \
    [format "route time       %.1f s global, %.1f s detailed" [dict get $routed global_time] \
      [dict get $routed detail_time]] \
    "drc after detailed route [dict get $routed drc]" \
    "touched nets with a pin apart $open_nets" \
    "instances added, removed, moved or changed $moved of [dict size $before]"] {
    trial_record $out $line
  }
  if {$moved} {
    trial_fail "$moved instances differ from the start"
  }
  if {[dict get $routed drc]} {
    trial_fail "[dict get $routed drc] violations after detailed routing"
  }
  if {$open_nets} {
    trial_fail "$open_nets touched nets have pins that their wires leave apart"
  }

  trial_rounds $start_db $out
  puts "PASS spare_trial route"
}

# ============================================================================
# Timing step
# ============================================================================
proc trial_timing {} {
  set database  [trial_env TRIAL_TIMING_DB]
  set corner    [trial_env TRIAL_CORNER]
  set sdc       [trial_env TRIAL_SDC]
  set endpoints [trial_env TRIAL_ENDPOINTS]
  set report    [trial_env TRIAL_REPORT]
  foreach file [list $database $sdc $endpoints] {
    if {![file isfile $file]} {
      trial_fail "no file '$file'"
    }
  }
  if {$corner ni {SS FF}} {
    trial_fail "corner '$corner' is not SS or FF"
  }
  read_db $database
  set liberty_corner $corner
  source flow/common/read_liberty.tcl
  foreach file [split [trial_env TRIAL_MACRO_LIBERTY -] { }] {
    if {$file eq "-" || $file eq ""} continue
    read_liberty $file
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach {layer resistance} [trial_env TRIAL_LAYER_RC -] {
    if {$layer eq "-"} break
    set_layer_rc -layer $layer -resistance $resistance
  }

  set spef [file rootname $report].spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef

  set stream [open $endpoints]
  gets $stream
  set rows {}
  while {[gets $stream line] >= 0} {
    lappend rows [split $line \t]
  }
  close $stream

  set path_delay [expr {$corner eq "SS" ? "max" : "min"}]
  set out [open $report w]
  puts $out [join {corner kind object arrival_ps slack_ps} \t]
  foreach row $rows {
    lassign $row kind name
    if {$kind eq "new_endpoint"} {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        trial_fail "no pin $name"
      }
      set path [lindex [find_timing_paths -to $pin -path_delay $path_delay] 0]
      set slack [expr {$path eq "" ? "unconstrained" : [format %.1f [get_property $path slack]]}]
      puts $out [join [list $corner $kind $name - $slack] \t]
      if {$path ne ""} {
        report_checks -to $pin -path_delay $path_delay -format full_clock_expanded -digits 1 -fields {fanout cap slew}
      }
    } elseif {$kind eq "new_clock"} {
      set pin [get_pins -quiet $name]
      set arrival [get_property $pin arrival_${path_delay}_rise]
      puts $out [join [list $corner $kind $name [format %.1f $arrival] -] \t]
    } else {
      set cell [get_cells -quiet $name]
      if {![llength $cell]} {
        trial_fail "no register $name"
      }
      set clock_pin [get_pins -of_objects $cell -filter "name==CLK"]
      set arrival [get_property $clock_pin arrival_${path_delay}_rise]
      set worst ""
      foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_full_name $pin] eq [get_full_name $clock_pin]} continue
        set path [lindex [find_timing_paths -to $pin -path_delay $path_delay] 0]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts $out [join [list $corner $kind $name [format %.1f $arrival] \
        [expr {$worst eq "" ? "unconstrained" : [format %.1f $worst]}]] \t]
    }
  }
  close $out
  report_worst_slack -$path_delay -digits 1
  puts "PASS spare_trial timing $corner"
}

# ============================================================================
# Repair step
# ============================================================================
proc trial_repair {} {
  set database [trial_env TRIAL_REPAIR_DB]
  set report   [trial_env TRIAL_REPAIR_REPORT]
  set round    [trial_env TRIAL_REPAIR_ROUND]
  set out      [trial_env TRIAL_OUT]
  foreach file [list $database $report $out/check_start.rpt] {
    if {![file isfile $file]} {
      trial_fail "no file '$file'"
    }
  }
  set touched [trial_read_touched $out/trial_touched.txt]
  lassign [trial_new_violations [trial_violations $report] [trial_violations $out/check_start.rpt] $touched] judged
  if {![llength $judged]} {
    trial_fail "$report has no new violation between a touched net and another"
  }

  read_db $database
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set before [trial_places $block]
  puts "spare trial: repair round $round of $database"

  # Areas of the new violations, with those of earlier rounds
  set areas {}
  set obstruction_file $out/trial_obstructions.txt
  if {[file exists $obstruction_file]} {
    set stream [open $obstruction_file]
    foreach line [split [read $stream] \n] {
      if {$line eq "" || [string match "#*" $line]} continue
      lappend areas [lrange $line 1 end]
    }
    close $stream
  }
  set earlier [llength $areas]
  set rerouted [dict create]
  foreach entry $judged {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $entry \
      -> x0 y0 x1 y1 layer_name]} {
      trial_fail "violation without a box and a layer: $entry"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      trial_fail "no layer $layer_name: $entry"
    }
    set bloat [expr {[$layer getPitch] + [$layer getSpacing]}]
    lappend areas [list $layer_name [expr {round($x0 * $dbu) - $bloat}] [expr {round($y0 * $dbu) - $bloat}] \
      [expr {round($x1 * $dbu) + $bloat}] [expr {round($y1 * $dbu) + $bloat}]]
    regexp {srcs:([^;]*)} $entry -> sources
    foreach source [split [string trim $sources] " "] {
      set name [regsub {^net:} $source {}]
      if {[dict exists $touched $name]} {
        dict set rerouted $name [$block findNet $name]
      }
    }
  }
  set stream [open $obstruction_file w]
  puts $stream "# Routing obstructions of the repair rounds: round, layer and box in dbu"
  set number 0
  foreach area $areas {
    incr number
    puts $stream [list [expr {$number > $earlier ? $round : "earlier"}] {*}$area]
  }
  close $stream

  # Obstructions in, the named nets' wires out
  set obstructions {}
  foreach area $areas {
    lassign $area layer_name x0 y0 x1 y1
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1]
  }
  set wire_before 0
  dict for {name net} $rerouted {
    if {$net eq "NULL"} {
      trial_fail "no touched net $name"
    }
    incr wire_before [wire_length $net]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "spare trial: [llength $obstructions] obstructions, [dict size $rerouted] nets routed again:\
    [join [lsort [dict keys $rerouted]] {, }]"

  set routed [trial_route_open $block $out/repair_${round}_drc.rpt]
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }

  set moved [trial_moved $block $before]
  set open_nets [trial_open_nets $block [dict keys $touched]]
  set wire_after 0
  dict for {name net} $rerouted {
    incr wire_after [wire_length $net]
  }
  write_db $out/trial.odb
  trial_write_area $block [dict keys $touched] $out/trial_check_box.txt

  foreach line [list \
    "repair round $round  [llength $judged] new violations, [llength $obstructions] obstructions\
      ([expr {[llength $areas] - $earlier}] new), nets routed again [join [lsort [dict keys $rerouted]] {, }]" \
    [format "repair round %d  wire of those nets %.2f um before, %.2f um after, %+.2f um" $round \
      [expr {$wire_before / double($dbu)}] [expr {$wire_after / double($dbu)}] \
      [expr {($wire_after - $wire_before) / double($dbu)}]] \
    "repair round $round  held nets [dict get $routed held], [dict get $routed held_shapes] shapes as special wiring" \
    [format "repair round %d  route time %.1f s global, %.1f s detailed" $round \
      [dict get $routed global_time] [dict get $routed detail_time]] \
    "repair round $round  drc after detailed route [dict get $routed drc]" \
    "repair round $round  touched nets with a pin apart $open_nets" \
    "repair round $round  instances added, removed, moved or changed $moved of [dict size $before]"] {
    trial_record $out $line
  }
  if {$moved} {
    trial_fail "$moved instances differ from the repair's start"
  }
  if {[dict get $routed drc]} {
    trial_fail "[dict get $routed drc] violations after detailed routing"
  }
  if {$open_nets} {
    trial_fail "$open_nets touched nets have pins that their wires leave apart"
  }
  puts "PASS spare_trial repair $round"
}

# ============================================================================
# Connect step
# ============================================================================
proc trial_connect {} {
  set database [trial_env TRIAL_CONNECT_DB]
  if {![file isfile $database]} {
    trial_fail "no file '$database'"
  }
  set touched [trial_read_touched [trial_env TRIAL_TOUCHED]]
  read_db $database
  set block [ord::get_db_block]
  set open_nets [trial_open_nets $block [dict keys $touched]]
  puts "spare trial: [dict size $touched] touched nets, $open_nets with a pin apart"
  if {$open_nets} {
    trial_fail "$open_nets touched nets have pins that their wires leave apart"
  }
  puts "PASS spare_trial connect"
}

# ============================================================================
# Check step
# ============================================================================
proc trial_check {} {
  set database [trial_env TRIAL_CHECK_DB]
  set box_file [trial_env TRIAL_CHECK_BOX]
  set report   [trial_env TRIAL_CHECK_REPORT]
  set start    [trial_env TRIAL_CHECK_START -]
  foreach file [list $database $box_file] {
    if {![file isfile $file]} {
      trial_fail "no file '$file'"
    }
  }
  set stream [open $box_file]
  set box [string trim [read $stream]]
  close $stream
  if {[llength $box] != 4} {
    trial_fail "area '$box' in $box_file is not four coordinates"
  }
  foreach value $box {
    if {![string is integer -strict $value]} {
      trial_fail "area '$box' in $box_file is not four coordinates"
    }
  }
  read_db $database
  set check_begin [clock milliseconds]
  drt::check_drc -box $box -output_file $report
  set violations [trial_violations $report]
  puts [format "spare trial: design check of %s, %d violations over (%s) dbu, %.1f s" $database \
    [llength $violations] [join $box { }] [expr {([clock milliseconds] - $check_begin) / 1000.0}]]
  if {$start eq "-"} {
    puts "PASS spare_trial check"
    return
  }

  set start_violations [trial_violations $start]
  lassign [trial_new_violations $violations $start_violations [trial_read_touched [trial_env TRIAL_TOUCHED]]] \
    judged listed
  foreach entry $judged {
    puts "spare trial: new, between a touched net and another: $entry"
  }
  foreach entry $listed {
    puts "spare trial: new, listed: $entry"
  }
  puts "spare trial: design check, [llength $start_violations] at the start, [llength $violations] after,\
    [llength $judged] new between a touched net and another, [llength $listed] new listed"
  if {[llength $judged]} {
    trial_fail "[llength $judged] new violations between a touched net and another net or object"
  }
  puts "PASS spare_trial check"
}

switch $step {
  route   { trial_route }
  repair  { trial_repair }
  connect { trial_connect }
  check   { trial_check }
  timing  { trial_timing }
  default { trial_fail "TRIAL_STEP '$step' is not route, repair, connect, check or timing" }
}
