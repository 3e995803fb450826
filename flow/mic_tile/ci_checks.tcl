# ============================================================================
# ci_checks.tcl  Constraint, supply and macro checks of the placed tile
# ============================================================================
#
# TILE_CHECK_DB names the database, TILE_CHECK_MODE the mode and
# TILE_CHECK_SDC the folder of the mode's constraints. TILE_CHECK_SPARE_MAP
# names the database's spare map, if it has spares. Every failure is
# listed, then the script stops with an error.

read_db $::env(TILE_CHECK_DB)

set liberty_corner SS
source flow/common/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spare registers
# ----------------------------------------------------------------------------
# Spare flops and clock gates have their clock pins tied, so no clock
# reaches them. Those of the spare map, by name and with the spare master,
# are set aside; the map must describe the database.
set spare_map ""
if {[info exists ::env(TILE_CHECK_SPARE_MAP)] && $::env(TILE_CHECK_SPARE_MAP) ne ""} {
  set spare_map $::env(TILE_CHECK_SPARE_MAP)
}
set spare_clock_pins {}
set spare_flops {}
source scripts/spare_map.tcl
if {$spare_map eq ""} {
  set named [::spare_map::named_spares [lmap inst [$block getInsts] {$inst getName}]]
  if {[llength $named]} {
    lappend failures "[llength $named] cells are named as spares ([lindex $named 0] first) but TILE_CHECK_SPARE_MAP is not set"
  }
} elseif {[catch {::spare_map::read $spare_map} spare_cells]} {
  lappend failures $spare_cells
} else {
  set masters {}
  dict for {name entry} $spare_cells {
    set inst [$block findInst $name]
    dict set masters $name [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
  }
  set problems [::spare_map::compare $spare_cells $masters]
  set failures [concat $failures $problems]
  dict for {name pin} [::spare_map::clock_pins $spare_cells] {
    if {[dict get $masters $name] ne [lindex [dict get $spare_cells $name] 1]} continue
    dict set spare_clock_pins $name/$pin 1
    if {[lindex [dict get $spare_cells $name] 2] eq "flop"} {
      dict set spare_flops $name 1
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# A name that matches nothing is a warning of the timer (STA-xxxx), so every
# such message while the SDC is read fails the check
set mode $::env(TILE_CHECK_MODE)
tee -quiet -variable sdc_log "read_sdc $::env(TILE_CHECK_SDC)/mic_tile_$mode.sdc"
foreach line [split $sdc_log \n] {
  if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
    lappend failures "$mode: $line"
  }
}

# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, so the
# registers behind clock gates would show as unconstrained in shift mode,
# though sign-off times them. For this check the shift value moves from the
# port to the SE pins of the scan flops, and the gates pass the clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  set spare_enables 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "SE"} continue
    if {[dict exists $spare_flops [get_full_name [get_cells -of_objects $pin]]]} {
      incr spare_enables
      continue
    }
    lappend scan_enables $pin
  }
  set_case_analysis 1 $scan_enables
  puts "Checks: shift value held on [llength $scan_enables] scan flop enables; $spare_enables spare flops keep theirs tied"
}

# Under its warning, each unclocked register pin is listed indented, and
# the spare registers' clock pins are set aside
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
set section ""
set unclocked {}
set spares_set_aside 0
foreach line [split $setup_log \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
    set section unclocked
    continue
  }
  if {$section eq "unclocked" && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {[dict exists $spare_clock_pins $pin]} {
      incr spares_set_aside
    } else {
      lappend unclocked $pin
    }
    continue
  }
  set section ""
  lappend failures "$mode: check_setup: [string trim $line]"
}
if {[llength $unclocked]} {
  lappend failures "$mode: check_setup: [llength $unclocked] unclocked register/latch pins besides the spares"
  foreach pin $unclocked {
    lappend failures "$mode: check_setup: unclocked $pin"
  }
}
if {$spare_map eq ""} {
  puts "Checks: $mode, spares set aside: 0 (no spare map)"
} else {
  puts "Checks: $mode, spares set aside: $spares_set_aside unclocked register pins (map $spare_map)"
}

# check_setup passes a port that has no delay, so every port must also
# start or end a constrained path, unless it is a clock or held constant
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports_checked 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [get_property $port direction] ni {input output}} continue
  if {[sta::pin_case_logic_value [sta::get_port_pin_error port $port]] in {0 1}} continue
  if {[get_property $port slack_max] eq "INF"} {
    lappend failures "$mode: port $name is on no constrained path"
  }
  incr ports_checked
}
puts "Checks: $mode, $ports_checked ports on constrained paths"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend failures "supply $net is missing"
    continue
  }
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

# Every supply pin of every cell on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The tile has none, and any that appears must be fixed inside the core
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] check failures in [file tail $::env(TILE_CHECK_DB)]"
}
puts "Checks: constraints, supplies and macros pass"
