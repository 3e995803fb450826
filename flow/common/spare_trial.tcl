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
# TRIAL_STEP route (the default) hooks up one group and routes it:
#   TRIAL_DB              the level's final, filled database (read only)
#   TRIAL_SPARE_MAP       its spare map
#   TRIAL_OUT             scratch folder for the trial's database and reports
#   TRIAL_SIGNAL_LAYERS   signal layers, e.g. M2-M5
#   TRIAL_CLOCK_LAYERS    clock layers, e.g. M4-M5
#   TRIAL_ROUTING_ADJUSTMENT  pairs of layer (or range) and adjustment
#   TRIAL_GROUP           the group to use (optional; else the group whose
#                         leaf buffer lies nearest a clock gate's leaf net)
#   TRIAL_HOLD_CELLS      hold delay cells on the new flop's D path, 0 to 3
#
#   The group's first flop takes its D from the group's first NAND2, whose
#   other input stays tied high, fed by the register on the chosen leaf net
#   nearest the group, through TRIAL_HOLD_CELLS of the group's hold delay
#   cells. Its clock comes from the group's leaf buffer hung on that leaf
#   net. The spare clock gate takes its clock from the same buffer and its
#   enable from the group's first NOR2, fed by the first flop, and clocks
#   the second flop, whose D is the first flop's QN and whose QN is left
#   open. Every cut pin leaves its tie net. The touched nets lose their
#   wires, and global routing between -start_incremental and
#   -end_incremental and detailed routing route them again. No cell is
#   added, removed or moved, which the step checks against the start.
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
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  # Wire of a net: centre-line length of its segments in dbu, and its
  # segments and vias, which tell a rerouted net
  proc wire_figures {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return {0 {}}
    }
    set length 0
    set shapes {}
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          lappend shapes [list [[$shape getTechVia] getName] {*}$box]
        } else {
          lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
          set dx [expr {[$shape xMax] - [$shape xMin]}]
          set dy [expr {[$shape yMax] - [$shape yMin]}]
          incr length [expr {max($dx, $dy) - min($dx, $dy)}]
        }
      }
    }
    return [list $length [lsort $shapes]]
  }
  set wire_before [dict create]
  foreach net [$block getNets] {
    dict set wire_before [$net getName] [wire_figures $net]
  }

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

  # Global routing holds every net before the change
  set layers [trial_env TRIAL_SIGNAL_LAYERS]
  set_routing_layers -signal $layers -clock [trial_env TRIAL_CLOCK_LAYERS]
  foreach {layer adjustment} [trial_env TRIAL_ROUTING_ADJUSTMENT] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set route_start [clock milliseconds]
  global_route -start_incremental
  set global_start [expr {([clock milliseconds] - $route_start) / 1000.0}]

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

  # Wires of the touched nets go, and the nets route again
  set wire_touched_before 0
  dict for {name net} $touched {
    if {[dict exists $wire_before $name]} {
      set wire_touched_before [expr {$wire_touched_before + [lindex [dict get $wire_before $name] 0]}]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "spare trial: [dict size $touched] touched nets: [join [lsort [dict keys $touched]] {, }]"
  set incremental_start [clock milliseconds]
  global_route -end_incremental
  set global_end [expr {([clock milliseconds] - $incremental_start) / 1000.0}]

  set detail_start [clock milliseconds]
  detailed_route -output_drc $out/trial_drc.rpt -verbose 1
  set detail_time [expr {([clock milliseconds] - $detail_start) / 1000.0}]

  # --------------------------------------------------------------------------
  # Checks and figures
  # --------------------------------------------------------------------------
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

  set drc 0
  if {[file exists $out/trial_drc.rpt]} {
    set stream [open $out/trial_drc.rpt]
    foreach line [split [read $stream] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr drc
      }
    }
    close $stream
  }

  set wire_touched_after 0
  set other_changed 0
  set other_delta 0
  set other_names {}
  foreach net [$block getNets] {
    set figures [wire_figures $net]
    set length [lindex $figures 0]
    if {[dict exists $touched [$net getName]]} {
      set wire_touched_after [expr {$wire_touched_after + $length}]
    } elseif {$figures ne [dict get $wire_before [$net getName]]} {
      incr other_changed
      lappend other_names [$net getName]
      set other_delta [expr {$other_delta + $length - [lindex [dict get $wire_before [$net getName]] 0]}]
    }
  }
  if {[llength $other_names]} {
    puts "spare trial: untouched nets whose wiring the router changed: [join $other_names {, }]"
  }

  write_db $out/trial.odb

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

  set stream [open $out/trial_route.txt w]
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
    [format "other nets rerouted %d, wire %+.2f um" $other_changed [expr {$other_delta / double($dbu)}]] \
    [format "route time       %.1f s global start, %.1f s global end, %.1f s detailed" \
      $global_start $global_end $detail_time] \
    "drc after detailed route $drc" \
    "instances added, removed, moved or changed $moved of [dict size $before]"] {
    puts $stream $line
    puts "spare trial: $line"
  }
  close $stream
  if {$moved} {
    trial_fail "$moved instances differ from the start"
  }
  if {$drc} {
    trial_fail "$drc violations after detailed routing"
  }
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

switch $step {
  route   { trial_route }
  timing  { trial_timing }
  default { trial_fail "TRIAL_STEP '$step' is neither route nor timing" }
}
