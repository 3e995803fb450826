# ============================================================================
# check_ir.tcl  Tile drop as fed by the top's grid
# ============================================================================
#
# openroad -exit -no_init scripts/check_ir.tcl, with
#   CHECK_TILE_DB  the tile's final database
#   CHECK_TILE_MW  the tile's power at the workload, from its sign-off run
#   CHECK_TOP_DB   the top's final database
#   CHECK_IR_DIR   a folder for the source and voltage files
# and PLATFORM_DIR and ASAP7_USE_VT as for the flow.
#
# The tile's own sign-off feeds its grid over the whole length of its M5
# supply pins. In the top, the pins are fed only where the top's M6 straps
# cross them, so this run feeds the tile at exactly those vias and holds
# the drop to the tile's share of the rail budget. The top's share covers
# the drop up to those vias.

# Shares of the specification, in percent of the supply
set tile_share 1.0
set top_share  2.0
set rail_limit 3.0

# Supply of the typical corner, at which sign-off takes power
set supply 0.7

proc verdict {passed message} {
  if {$message ne ""} {
    puts "ir: $message"
  }
  puts [expr {$passed ? "PASS ir_tile_feed" : "FAIL ir_tile_feed"}]
  exit [expr {$passed ? 0 : 1}]
}

foreach name {CHECK_TILE_DB CHECK_TILE_MW CHECK_TOP_DB CHECK_IR_DIR PLATFORM_DIR ASAP7_USE_VT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict 0 "$name is not set"
  }
}
foreach name {CHECK_TILE_DB CHECK_TOP_DB} {
  if {![file exists $::env($name)]} {
    verdict 0 "$name: no file $::env($name)"
  }
}
if {![string is double -strict $::env(CHECK_TILE_MW)] || $::env(CHECK_TILE_MW) <= 0} {
  verdict 0 "CHECK_TILE_MW '$::env(CHECK_TILE_MW)' is no power in mW"
}
set work $::env(CHECK_IR_DIR)
file mkdir $work

# ----------------------------------------------------------------------------
# Tile and its supply pins
# ----------------------------------------------------------------------------
read_db $::env(CHECK_TILE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# M5 shapes of each supply, in tile coordinates
set shapes {}
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    verdict 0 "tile has no supply net $net"
  }
  dict set shapes $net {}
  foreach swire [$db_net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      dict lappend shapes $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# ----------------------------------------------------------------------------
# Feed points: the top's M5 to M6 vias over each tile copy
# ----------------------------------------------------------------------------
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(CHECK_TOP_DB)
set top_block [[$top_db getChip] getBlock]
if {[$top_block getDbUnitsPerMicron] != $dbu} {
  verdict 0 "top and tile differ in database units"
}

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return "[[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
}

set copies {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "mic_tile"} {
    lappend copies $inst
  }
}
if {[llength $copies] != 8} {
  verdict 0 "the top holds [llength $copies] tiles, not 8"
}

set failed 0
set points {}
foreach net {VDD VSS} {
  set top_net [$top_block findNet $net]
  if {$top_net eq "NULL"} {
    verdict 0 "top has no supply net $net"
  }
  foreach inst $copies {
    set name    [$inst getName]
    set outline [$inst getBBox]
    set orient  [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      verdict 0 "$name has orientation $orient"
    }
    set feeds {}
    set stray 0
    foreach swire [$top_net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [via_layers $box] ne "M5 M6"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= [$outline xMin] || $x >= [$outline xMax] || $y <= [$outline yMin] || $y >= [$outline yMax]} continue

        # Via outline in tile coordinates
        set xs [lmap edge [list [$box xMin] [$box xMax]] {
          expr {($orient in {MY R180} ? [$outline xMax] - $edge : $edge - [$outline xMin]) + [$die xMin]}
        }]
        set ys [lmap edge [list [$box yMin] [$box yMax]] {
          expr {($orient in {MX R180} ? [$outline yMax] - $edge : $edge - [$outline yMin]) + [$die yMin]}
        }]
        set via_x0 [tcl::mathfunc::min {*}$xs]
        set via_x1 [tcl::mathfunc::max {*}$xs]
        set via_y0 [tcl::mathfunc::min {*}$ys]
        set via_y1 [tcl::mathfunc::max {*}$ys]

        # The part of the via that lies on a tile pin feeds it
        set on_pin 0
        foreach shape [dict get $shapes $net] {
          lassign $shape x0 y0 x1 y1
          set low_x  [expr {max($x0, $via_x0)}]
          set high_x [expr {min($x1, $via_x1)}]
          set low_y  [expr {max($y0, $via_y0)}]
          set high_y [expr {min($y1, $via_y1)}]
          if {$low_x < $high_x && $low_y < $high_y} {
            set on_pin 1
            lappend feeds [format "%.4f,%.4f,%.4f" [expr {($low_x + $high_x) / 2.0 / $dbu}] \
              [expr {($low_y + $high_y) / 2.0 / $dbu}] [expr {min($high_x - $low_x, $high_y - $low_y) / double($dbu)}]]
            break
          }
        }
        if {!$on_pin} {
          if {[incr stray] <= 3} {
            puts [format "ir: %s %s via at %.3f %.3f lands on no tile %s pin" $name $net \
              [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net]
          }
          set failed 1
        }
      }
    }
    if {$stray} {
      puts "ir: $name $net $stray of [expr {$stray + [llength $feeds]}] vias land on no tile pin"
    }
    if {[llength $feeds] == 0} {
      verdict 0 "$name: the top's grid reaches no $net pin"
    }
    dict lappend points [list $net [lsort -unique $feeds]] $name
  }
}

# ----------------------------------------------------------------------------
# Power of the tile
# ----------------------------------------------------------------------------
# OpenSTA's activity gives where the current flows. The drop is linear in
# the current, so it is scaled to the workload's power afterwards.
set liberty_corner TT
source flow/common/read_liberty.tcl
set ::clock_tree_built 1
read_sdc constraints/mic_tile_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Drop with the tile fed at the top's vias
# ----------------------------------------------------------------------------
set worst 0.0
set group 0
dict for {feed names} $points {
  lassign $feed net key
  incr group
  set source_file  $work/${net}_$group.vsrc
  set voltage_file $work/${net}_$group.voltage.csv
  set level [expr {$net eq "VDD" ? $supply : 0.0}]
  set file [open $source_file w]
  foreach point $key {
    puts $file "$point,$level"
  }
  close $file

  utl::teeStringBegin
  set status [catch {analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file} message]
  set log [utl::teeStringEnd]
  if {$status} {
    verdict 0 "$net: analyze_power_grid stopped: $message"
  }
  set figures {}
  foreach line [split $log \n] {
    if {[regexp {^(Total power|Supply voltage|Worstcase IR drop)\s*:\s*(\S+)\s+(W|V)$} $line -> label value]} {
      dict set figures $label $value
    }
  }
  if {[dict size $figures] != 3} {
    verdict 0 "$net: the drop report lacks [expr {3 - [dict size $figures]}] of its figures"
  }
  set tool_mw [expr {1000.0 * [dict get $figures "Total power"]}]
  if {$tool_mw <= 0} {
    verdict 0 "$net: analyze_power_grid found no power"
  }
  set scale   [expr {$::env(CHECK_TILE_MW) / $tool_mw}]
  set drop_mv [expr {1000.0 * [dict get $figures "Worstcase IR drop"] * $scale}]
  set percent [expr {$drop_mv / (10.0 * $supply)}]
  set worst   [expr {max($worst, $percent)}]
  puts [format "ir: %s %s fed at %d vias, %.3f mV at %.2f mW (%.2f mW by OpenSTA), %.3f%% of %.2f V, tile share %.1f%%, %s" \
    $net [join $names ,] [llength $key] $drop_mv $::env(CHECK_TILE_MW) $tool_mw $percent $supply $tile_share \
    [expr {$percent <= $tile_share ? "within" : "over"}]]
  if {$percent > $tile_share} {
    set failed 1
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts [format "ir: with the top's share of %.1f%%, a rail drops at most %.3f%% of %.1f%%" \
  $top_share [expr {$top_share + $worst}] $rail_limit]
verdict [expr {!$failed}] ""
