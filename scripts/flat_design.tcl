# ============================================================================
# flat_design.tcl  Reads the top with its eight tiles for one mode and corner
# ============================================================================
#
# Sourced by flat_timing.tcl and clock_arrival.tcl, each of which defines
# verdict and sets flat_corners first. Takes from the environment
#   FLAT_TOP_NETLIST   the top's final netlist
#   FLAT_TILE_NETLIST  the tile's final netlist
#   FLAT_TOP_SPEF      the top's parasitics at the corner
#   FLAT_TILE_SPEF     the tile's parasitics at the corner, read for each copy
#   FLAT_TOP_REPORT    the top's sign-off report (report.json)
#   FLAT_CORNER        one of flat_corners
#   FLAT_MODE          func or shift
#   FLAT_TOP_SPARE_MAP   the top's spare map, if the top has spares
#   FLAT_TILE_SPARE_MAP  the tile's spare map, if the tile has spares
# and PLATFORM_DIR and ASAP7_USE_VT as for the flow.
#
# Spare registers
# Spare flops and clock gates have their clock pins tied, so no clock
# reaches them. Those of the spare maps, the tile's in each copy, by name
# and with the spare master, are set aside where registers that no clock
# reaches are found. Each map must describe the netlist, and a level whose
# netlist has cells named as spares needs its map.
#
# Port budgets
# The SDC sets each port budget from at_mean_arrival, the register nearest
# the clock's mean arrival. Read flat, that mean would take in the tiles'
# registers as well. The top's sign-off takes it over the top's own
# registers, the tiles and SRAMs being macros there, and writes it to its
# report as clock_arrival_CLOCK_MODE_CORNER_ns. This session takes that
# figure and gives the SDC the top's own register nearest to it, chosen as
# at_mean_arrival chooses (rising at its clock pin, mean of early and late
# arrival), so that the flat design times each port against the reference
# of the top's sign-off.

package require json

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_TOP_REPORT FLAT_CORNER FLAT_MODE PLATFORM_DIR ASAP7_USE_VT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict 0 "$name is not set"
  }
}
foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_TOP_REPORT} {
  if {![file exists $::env($name)]} {
    verdict 0 "$name: no file $::env($name)"
  }
}
set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
if {$corner ni $flat_corners} {
  verdict 0 "corner $corner is none of $flat_corners"
}
set sdc constraints/tucana_mic_$mode.sdc
if {![file exists $sdc]} {
  verdict 0 "mode $mode has no constraints $sdc"
}
set tiles 8
set macro_library fakeram7_64x256

# ----------------------------------------------------------------------------
# Top's mean arrival
# ----------------------------------------------------------------------------
namespace eval ::flat {
  variable signoff_mean {}
  variable latencies    {}
  variable references   {}
  variable errors       {}
}

if {[catch {
  set file [open $::env(FLAT_TOP_REPORT)]
  set text [read $file]
  close $file
  ::json::json2dict $text
} report]} {
  verdict 0 "top sign-off report $::env(FLAT_TOP_REPORT) not read: $report"
}
if {[catch {dict get $report top} top_name] || $top_name ne "tucana_mic"} {
  verdict 0 "$::env(FLAT_TOP_REPORT) is no sign-off report of tucana_mic"
}
if {[catch {dict get $report figures} figures]} {
  verdict 0 "$::env(FLAT_TOP_REPORT) has no figures"
}
dict for {key value} $figures {
  if {![regexp "^clock_arrival_(.+)_${mode}_${corner}_ns\$" $key -> clock]} continue
  if {![string is double -strict $value] || $value <= 0} {
    verdict 0 "$::env(FLAT_TOP_REPORT): $key is '$value', no arrival"
  }
  dict set ::flat::signoff_mean $clock [expr {$value * 1e-9}]
}
if {![dict size $::flat::signoff_mean]} {
  verdict 0 "$::env(FLAT_TOP_REPORT) has no clock_arrival_*_${mode}_${corner}_ns"
}
dict for {clock mean} $::flat::signoff_mean {
  puts [format "flat: top sign-off mean arrival of %s %.2f ps (%s)" $clock [expr {$mean * 1e12}] $::env(FLAT_TOP_REPORT)]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The flow's Liberty script is written for OpenROAD, whose message command
# sta names differently
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
# The sign-off run reads its own copy of each sequential Liberty, whose
# clock gates have no 'when' condition on their clock arc, so that a gate
# held open by scan enable in shift still passes the clock. With the kit's
# copy, shift left 1,142 top registers and 762 in each tile unclocked. The
# copies lie under the top's sign-off run, at the kit's path.
set ::flat::signoff_liberty [file join [file dirname $::env(FLAT_TOP_REPORT)] liberty]
if {![file isdirectory $::flat::signoff_liberty]} {
  verdict 0 "the top's sign-off run has no Liberty copies in $::flat::signoff_liberty"
}
set ::flat::liberty_copies 0
rename read_liberty ::flat::read_liberty
proc read_liberty {path} {
  set copy $::flat::signoff_liberty$path
  if {[file exists $copy]} {
    incr ::flat::liberty_copies
    ::flat::read_liberty $copy
  } else {
    ::flat::read_liberty $path
  }
}
set liberty_corner $corner
source flow/common/read_liberty.tcl
rename read_liberty {}
rename ::flat::read_liberty read_liberty
if {$::flat::liberty_copies != [llength $::env(ASAP7_USE_VT)]} {
  verdict 0 "$::flat::liberty_copies sequential Liberty copies of the sign-off run read, not [llength $::env(ASAP7_USE_VT)]"
}
puts "flat: $::flat::liberty_copies sequential Liberty files read from $::flat::signoff_liberty"
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro_library.lib

read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design tucana_mic

for {set tile 0} {$tile < $tiles} {incr tile} {
  set inst [get_cells -quiet u_tile$tile]
  if {[llength $inst] != 1 || ![get_property $inst is_hierarchical]} {
    verdict 0 "u_tile$tile is not linked to the tile netlist"
  }
}

# ----------------------------------------------------------------------------
# Spare registers
# ----------------------------------------------------------------------------
source scripts/spare_map.tcl
namespace eval ::flat {
  variable spare_clock_pins {}
  variable spare_maps       {}
}
set tile_prefixes {}
for {set tile 0} {$tile < $tiles} {incr tile} {
  lappend tile_prefixes u_tile$tile/
}
foreach {level setting prefixes} [list top FLAT_TOP_SPARE_MAP [list ""] tile FLAT_TILE_SPARE_MAP $tile_prefixes] {
  if {![info exists ::env($setting)] || $::env($setting) eq ""} {
    set named {}
    foreach prefix $prefixes {
      set named [concat $named [::spare_map::named_spares [lmap cell [get_cells -quiet ${prefix}spare_*] {get_full_name $cell}]]]
    }
    if {[llength $named]} {
      verdict 0 "[llength $named] cells are named as spares ([lindex $named 0] first) but $setting is not set"
    }
    continue
  }
  set path $::env($setting)
  if {[catch {::spare_map::read $path} cells]} {
    verdict 0 $cells
  }
  set problems {}
  foreach prefix $prefixes {
    set masters {}
    dict for {name entry} $cells {
      set cell [get_cells -quiet $prefix$name]
      dict set masters $name [expr {$cell eq "" ? "" : [get_property $cell ref_name]}]
    }
    set problems [concat $problems [::spare_map::compare $cells $masters $prefix]]
    dict for {name pin} [::spare_map::clock_pins $cells] {
      if {[dict get $masters $name] eq [lindex [dict get $cells $name] 1]} {
        dict set ::flat::spare_clock_pins $prefix$name/$pin $level
      }
    }
  }
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 9] {
      puts "flat: $problem"
    }
    verdict 0 "[llength $problems] problems of the $level's spare map $path against the netlist"
  }
  dict set ::flat::spare_maps $level $path
  if {$level eq "top"} {
    puts "flat: top spare map $path, [dict size $cells] cells"
  } else {
    puts "flat: tile spare map $path, [dict size $cells] cells in each of [llength $prefixes] tile copies"
  }
}

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
# top, tileN or SRAM for a register's pin
proc ::flat::group_of {pin} {
  if {[regexp {^u_tile(\d+)/} [get_full_name $pin] -> tile]} {
    return "tile$tile"
  }
  set cell [get_property [get_cells -of_objects $pin] liberty_cell]
  if {[get_name [get_property $cell library]] eq $::macro_library} {
    return SRAM
  }
  return top
}

# {clock {pin seconds}}: each register's clock arrival as the sign-off's SDC
# script measures it, at the session's one corner
proc ::flat::measure {} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[dict size $corners] != 1} {
        error "[get_full_name $pin] has arrivals at [dict size $corners] corners"
      }
      dict set found $clock $pin [lindex [dict values $corners] 0]
    }
  }
  return $found
}

# Register clock pins that no clock reaches, whose paths go unjudged, with
# the spare registers of the maps set aside and counted
proc ::flat::unclocked {latencies} {
  variable spare_clock_pins
  variable spare_maps
  set clocked {}
  dict for {clock pins} $latencies {
    dict for {pin time} $pins {
      dict set clocked [get_full_name $pin] 1
    }
  }
  set found {}
  set set_aside {top 0 tile 0}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $clocked $name]} continue
    if {[dict exists $spare_clock_pins $name]} {
      dict incr set_aside [dict get $spare_clock_pins $name]
      continue
    }
    lappend found $pin
  }
  if {![dict size $spare_maps]} {
    puts "flat: spares set aside: 0 (no spare map)"
  } else {
    set maps [join [lmap {level path} $spare_maps {format "%s map %s" $level $path}] {, }]
    puts "flat: spares set aside: [expr {[dict get $set_aside top] + [dict get $set_aside tile]}] unclocked register pins,\
      [dict get $set_aside top] of the top and [dict get $set_aside tile] in the tile copies ($maps)"
  }
  return $found
}

# ----------------------------------------------------------------------------
# Reference for port budgets
# ----------------------------------------------------------------------------
proc ::flat::at_mean_arrival {clock} {
  variable signoff_mean
  variable latencies
  variable references
  set name [get_name [get_clocks $clock]]
  if {![dict exists $signoff_mean $name]} {
    error "the top's sign-off report has no mean arrival of $name in $::mode at $::corner"
  }
  if {![dict size $latencies]} {
    set latencies [measure]
  }
  if {![dict exists $latencies $name]} {
    error "$name reaches no register"
  }
  set mean [dict get $signoff_mean $name]
  set own  {}
  set best {}
  dict for {pin time} [dict get $latencies $name] {
    if {[group_of $pin] ne "top"} continue
    lappend own $time
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off [expr {abs([lindex [dict values [dict get $rising $name]] 0] - $mean)}]
    set label [get_full_name $pin]
    if {$best eq "" || $off < [lindex $best 0] || ($off == [lindex $best 0] && [string compare $label [lindex $best 1]] < 0)} {
      set best [list $off $label $pin]
    }
  }
  if {$best eq ""} {
    error "$name reaches no register of the top's own rising"
  }
  lassign $best off label pin
  dict set references $name [list $label $off [llength $own] [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]]
  return [list -clock $name -reference_pin $pin]
}

proc ::flat::refuse {args} {
  error "mean_clock_arrival is not taken over to the flat design; use at_mean_arrival"
}

# The SDC sources the sign-off's script, which defines at_mean_arrival anew
# each time; each time, it is replaced
proc ::flat::take_over {command code result operation} {
  if {[info commands ::at_mean_arrival] ne ""} {
    proc ::at_mean_arrival {clock} {
      if {[catch {::flat::at_mean_arrival $clock} result]} {
        lappend ::flat::errors $result
        error $result
      }
      return $result
    }
    proc ::mean_clock_arrival {args} {
      ::flat::refuse
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The reference is chosen on the parasitics, so they come first, and are
# read again after the SDC's loads. Reading the top's again drops the tiles'
# part of the nets that enter them, so the tiles' are read again too.
proc ::flat::read_parasitics {} {
  if {[catch {read_spef $::env(FLAT_TOP_SPEF)} result]} {
    verdict 0 "parasitics $::env(FLAT_TOP_SPEF) not read: $result"
  }
  for {set tile 0} {$tile < $::tiles} {incr tile} {
    if {[catch {read_spef -path u_tile$tile $::env(FLAT_TILE_SPEF)} result]} {
      verdict 0 "parasitics $::env(FLAT_TILE_SPEF) not read at u_tile$tile: $result"
    }
  }
}
::flat::read_parasitics

set ::clock_tree_built 1
trace add execution source leave ::flat::take_over
set sdc_failed [catch {read_sdc $sdc} sdc_result]
trace remove execution source leave ::flat::take_over
if {$sdc_failed} {
  verdict 0 "constraints $sdc: $sdc_result"
}
if {[llength $::flat::errors]} {
  verdict 0 "port reference: [join $::flat::errors {; }]"
}
if {![dict size $::flat::references]} {
  verdict 0 "the SDC took no reference from at_mean_arrival; the top's mean arrival is not applied"
}
set_propagated_clock [all_clocks]
::flat::read_parasitics

dict for {clock reference} $::flat::references {
  lassign $reference label off count own_mean
  puts [format "flat: port reference of %s %s, %.2f ps off the sign-off mean; here the top's %d registers average %.2f ps" \
    $clock $label [expr {$off * 1e12}] $count [expr {$own_mean * 1e12}]]
}
puts "flat: mode $mode, corner $corner, top $::env(FLAT_TOP_NETLIST) with $tiles copies of $::env(FLAT_TILE_NETLIST)"

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver whose net has no load needs no parasitics and is only listed
proc has_load {object} {
  if {[get_ports -quiet [get_full_name $object]] ne ""} {
    set net [get_nets -quiet [get_full_name $object]]
  } else {
    set net [get_nets -quiet -of_objects $object]
  }
  if {$net eq ""} {
    return 1
  }
  # An output left open, as a spare cell's is, is on no net
  if {$net eq "NULL"} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $ports] > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# Each driver is listed with one leading space, and under a partially
# annotated driver each load without parasitics with two
set annotation_failed 0
set counts   {}
set section  ""
set unloaded 0
set listed   0
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
    continue
  }
  if {$section eq "partially unannotated" && [regexp {^  +(\S+)$} $line -> load]} {
    if {$listed <= 20} {
      puts "flat:   load without parasitics $load"
    }
    continue
  }
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    puts "flat: unparsed annotation line '$line'"
    set annotation_failed 1
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$section eq "unannotated" && $pin ne "" && ![has_load $pin]} {
    incr unloaded
    dict incr counts $section -1
    continue
  }
  if {[incr listed] <= 20} {
    puts "flat: $section driver $name"
  }
}
foreach kind {unannotated "partially unannotated"} {
  if {![dict exists $counts $kind]} {
    puts "flat: annotation report has no count of $kind drivers"
    set annotation_failed 1
    continue
  }
  puts "flat: [dict get $counts $kind] $kind loaded drivers"
  if {[dict get $counts $kind] != 0} {
    set annotation_failed 1
  }
}
puts "flat: $unloaded unannotated drivers have no load"
