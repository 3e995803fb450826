# ============================================================================
# handoff_sdc.tcl  Writes a level's hand-off SDC for one mode and corner
# ============================================================================
#
# Run in OpenROAD from the project root, one session for each level, mode
# and corner, with these variables in the environment:
#
#   HANDOFF_TOP       level, mic_tile or tucana_mic
#   HANDOFF_MODE      mode, func or shift
#   HANDOFF_CORNER    slow, typical or fast
#   HANDOFF_SDC       the project SDC of the mode
#   HANDOFF_DB        signed-off database, the sign-off run's layout/final.odb
#   HANDOFF_SPEF      that run's parasitics at the corner
#   HANDOFF_LIBERTY   macro Liberty at the corner (the top's tile and SRAM)
#   HANDOFF_OUT       the hand-off SDC to write
#   HANDOFF_EXPECT    the constraints as read, in write_sdc form with the
#                     reference pins resolved, for the load-back check
#   HANDOFF_SLACKS    worst setup and hold slack at each port, likewise
#
# The project SDC is read as sign-off reads it: on the routed database with
# its parasitics, clock tree built, clocks propagated. Each SDC command that
# it runs is recorded with its arguments and the comments of its source
# lines, and written out flat: no variables, loops, sourced files or helper
# procedures. A port delay against a reference pin becomes a delay against
# the clock source. As OpenSTA times a reference pin, -max takes the pin's
# late clock arrival and -min its early one, for outputs as for inputs:
# inputs add it to the budget, outputs take it from the budget.

foreach name {HANDOFF_TOP HANDOFF_MODE HANDOFF_CORNER HANDOFF_SDC HANDOFF_DB HANDOFF_SPEF
              HANDOFF_OUT HANDOFF_EXPECT HANDOFF_SLACKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "handoff_sdc: $name is not set" }
}
set top    $::env(HANDOFF_TOP)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set macro_liberty [expr {[info exists ::env(HANDOFF_LIBERTY)] ? $::env(HANDOFF_LIBERTY) : ""}]
foreach file [list $::env(HANDOFF_SDC) $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) {*}$macro_liberty] {
  if {![file isfile $file]} { error "handoff_sdc: $file is missing" }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set liberty_corner [dict get {slow SS typical TT fast FF} $corner]
source flow/common/read_liberty.tcl
foreach file $macro_liberty { read_liberty $file }
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Recorder
# ----------------------------------------------------------------------------
namespace eval handoff {
  variable self    [file normalize [info script]]
  variable calls   {}
  variable getters {}
  variable depth   0
  variable sources {}

  # SDC commands, which are recorded and written out
  variable commands {
    create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty
    set_data_check set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
    set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_input_transition
    set_load set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance
    set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_capacitance
    set_min_delay set_min_pulse_width set_multicycle_path set_operating_conditions
    set_output_delay set_port_fanout_number set_propagated_clock set_resistance set_sense
    set_timing_derate set_units set_wire_load_min_block_size set_wire_load_mode
    set_wire_load_model set_wire_load_selection_group
  }
  # Object queries, whose text is kept for the objects they return
  variable queries {
    all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells
    get_lib_pins get_libs get_nets get_pins get_ports
  }
}

namespace eval handoff::real {}

# A SWIG object of OpenSTA, such as a port or a clock
proc handoff::is_object {word} { regexp {^_[0-9a-f]+_p_[A-Za-z_]+$} $word }

proc handoff::wrap {command handler} {
  set real ::handoff::real::$command
  rename ::$command $real
  proc ::$command {args} [list ::handoff::$handler $command $real]\ \$args
}

# File and line of the SDC source that made the current call
proc handoff::site {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]
        && [file normalize [dict get $frame file]] ne $::handoff::self} {
      return [list [dict get $frame file] [dict get $frame line]]
    }
  }
  error "handoff_sdc: no source line for an SDC command"
}

# OpenSTA parses each command on the Tcl stack as a list, which {*} breaks
proc handoff::command {command real arguments} {
  variable depth
  if {$depth == 0} { lappend ::handoff::calls [list $command $arguments {*}[site]] }
  incr depth
  try { return [eval [linsert $arguments 0 $real]] } finally { incr depth -1 }
}

proc handoff::query {command real arguments} {
  variable depth
  incr depth
  try { set result [eval [linsert $arguments 0 $real]] } finally { incr depth -1 }
  if {$depth == 0} {
    if {![llength $result]} { error "handoff_sdc: $command $arguments matches nothing" }
    set objects 0
    foreach word $arguments { foreach element $word { incr objects [is_object $element] } }
    if {!$objects} { dict set ::handoff::getters $result [list $command {*}$arguments] }
  }
  return $result
}

foreach command $handoff::commands {
  if {[info commands ::$command] ne ""} { handoff::wrap $command command }
}
foreach command $handoff::queries {
  if {[info commands ::$command] ne ""} { handoff::wrap $command query }
}

# ----------------------------------------------------------------------------
# Project constraints, read as at sign-off
# ----------------------------------------------------------------------------
source $::env(HANDOFF_SDC)
foreach clock [sta::all_clocks] {
  if {![$clock is_virtual]} { ::handoff::real::set_propagated_clock $clock }
}

# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------
proc handoff::object_name {object} {
  regexp {_p_([A-Za-z_]+)$} $object -> type
  switch $type {
    Port - Pin - Instance - Net { return [list $type [sta::get_full_name $object]] }
    Clock                       { return [list $type [sta::get_name $object]] }
    LibertyCell                 { return [list $type [[$object liberty_library] name]/[$object name]] }
    default { error "handoff_sdc: no SDC query for a $type" }
  }
}

# An argument: the query that returned it, else its objects by name, else the word
proc handoff::render {word} {
  variable getters
  if {[dict exists $getters $word]} { return "\[[dict get $getters $word]\]" }
  if {[catch {llength $word} count] || $count == 0} { return [list $word] }
  foreach element $word { if {![is_object $element]} { return [list $word] } }
  set by_type {}
  foreach element $word {
    lassign [object_name $element] type name
    dict lappend by_type $type $name
  }
  set parts {}
  dict for {type names} $by_type {
    set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets
                         Clock get_clocks LibertyCell get_lib_cells} $type]
    if {[regexp {[\s{}\\]} [join $names ""]]} {
      lappend parts "\[[list $query $names]\]"
    } else {
      set text [join $names]
      if {![regexp {^[A-Za-z0-9_./*]+$} $text]} { set text "{$text}" }
      lappend parts "\[$query $text\]"
    }
  }
  if {[llength $parts] == 1} { return [lindex $parts 0] }
  return "\[list [join $parts]\]"
}

proc handoff::line {command arguments} {
  join [concat $command [lmap word $arguments { render $word }]]
}

# ----------------------------------------------------------------------------
# Port delays against a reference pin
# ----------------------------------------------------------------------------
# {pin name} -> {clock early late}, ps
set handoff::references {}

proc handoff::arrival {pin clock} {
  set name [sta::get_full_name $pin]
  set clocks [lmap one [get_property $pin clocks] { sta::get_name $one }]
  if {$clocks ne [list $clock]} { error "handoff_sdc: reference $name is reached by {$clocks}, not $clock alone" }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  dict set ::handoff::references $name [list $clock $early $late]
  return [list $name $early $late]
}

# The call as lines of plain delays, each with its budget
proc handoff::port_delay {command arguments} {
  set flags {}; set clock ""; set reference ""; set positional {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -clock         { set clock [lindex $arguments [incr i]] }
      -reference_pin { set reference [lindex $arguments [incr i]] }
      -rise - -fall - -max - -min - -add_delay - -source_latency_included - -network_latency_included {
        lappend flags $word
      }
      -clock_fall { error "handoff_sdc: a falling reference edge is not supported" }
      default { lappend positional $word }
    }
  }
  if {$reference eq ""} { return [list [line $command $arguments]] }
  if {[llength $positional] != 2} { error "handoff_sdc: $command $arguments: expected a delay and objects" }
  lassign $positional delay objects
  if {[llength $reference] != 1} { error "handoff_sdc: one reference pin expected, got [llength $reference]" }
  lassign [arrival $reference $clock] name early late
  set sides [lmap side {-max -min} { if {$side ni $flags} continue; set side }]
  if {![llength $sides]} { set sides {-max -min} }
  set others [lmap flag $flags { if {$flag in {-max -min}} continue; set flag }]
  set lines {}
  foreach side $sides {
    set input [expr {$command eq "set_input_delay"}]
    set late_side [expr {$side eq "-max"}]
    set offset [expr {$late_side ? $late : $early}]
    set value [format %.3f [expr {$input ? $delay + $offset : $delay - $offset}]]
    lappend lines "# Budget [number $delay], [expr {$late_side ? "late" : "early"}] arrival [format %.3f $offset]"
    lappend lines [join [list $command -clock [render $clock] $side {*}$others $value [render $objects]]]
  }
  return $lines
}

# ----------------------------------------------------------------------------
# Comments of the source lines
# ----------------------------------------------------------------------------
proc handoff::source_lines {file} {
  variable sources
  if {![dict exists $sources $file]} {
    set channel [open $file]
    dict set sources $file [split [read $channel] \n]
    close $channel
  }
  return [dict get $sources $file]
}

proc handoff::ruled {text} { regexp {^#\s*-{20,}\s*$} $text }

# {section title} {section notes} {paragraph start} {paragraph comments}, for
# a 1-based line. Notes are the comments under a section title that stand
# apart, as a paragraph of their own.
proc handoff::context {file number} {
  set lines [source_lines $file]
  set at [expr {$number - 1}]

  # Paragraph: the run of lines without a blank one
  set start $at
  while {$start > 0 && [string trim [lindex $lines $start-1]] ne ""} { incr start -1 }

  # Section: the nearest ruled title above
  set title ""; set notes {}; set header_end -1
  for {set i $at} {$i >= 2} {incr i -1} {
    if {[ruled [lindex $lines $i]] && [ruled [lindex $lines $i-2]]} {
      set title [string trim [string range [lindex $lines $i-1] 1 end]]
      set header_end $i
      if {$i < $start} {
        for {set j [expr {$i + 1}]} {[string match "#*" [lindex $lines $j]]} {incr j} {
          lappend notes [lindex $lines $j]
        }
      }
      break
    }
  }

  # The paragraph's leading comments, below any title
  set comments {}
  for {set j $start} {$j < $at && [string match "#*" [lindex $lines $j]]} {incr j} {
    if {$j > $header_end} { lappend comments [lindex $lines $j] }
  }
  return [list $title $notes "$file:$start" $comments]
}

# A number as written in a comment
proc handoff::number {value} {
  if {![string is double -strict $value]} { return $value }
  regsub {\.?0+$} [format %.3f $value] {} text
  return $text
}

# ----------------------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------------------
set section ""
set paragraph ""
set propagated 0
set clock_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                    set_clock_transition set_clock_groups}
set body ""
foreach call $handoff::calls {
  lassign $call command arguments file number
  if {!$propagated && [llength [sta::all_clocks]] && $command ni $clock_commands} {
    append body "\n# Clock trees as built, as at sign-off\nset_propagated_clock \[all_clocks\]\n"
    set propagated 1
  }
  lassign [handoff::context $file $number] title notes place comments
  if {$title ne $section} {
    append body "\n# [string repeat - 76]\n# $title\n# [string repeat - 76]\n"
    if {[llength $notes]} { append body [join $notes \n]\n\n }
    set section $title
  } elseif {$place ne $paragraph} {
    append body \n
  }
  if {$place ne $paragraph} {
    foreach comment $comments { append body $comment\n }
    set paragraph $place
  }
  if {$command in {set_input_delay set_output_delay}} {
    foreach text [handoff::port_delay $command $arguments] { append body $text\n }
  } else {
    append body [handoff::line $command $arguments]\n
  }
}
if {!$propagated} { error "handoff_sdc: $::env(HANDOFF_SDC) creates no clock" }

set out [open $::env(HANDOFF_OUT) w]
puts $out "# Generated by scripts/handoff_sdc.tcl; do not edit"
puts $out "# [string repeat = 76]"
puts $out "# [file tail $::env(HANDOFF_OUT)]  Hand-off constraints of $top, $mode mode, $corner corner"
puts $out "# [string repeat = 76]"
puts $out "#"
puts $out "# Read from $::env(HANDOFF_SDC) on the signed-off database"
puts $out "# $::env(HANDOFF_DB), with its parasitics"
puts $out "# $::env(HANDOFF_SPEF) and the $liberty_corner Liberty."
puts $out "# Units are ps and fF. Clocks are propagated. Port delays count from the"
puts $out "# clock source: each is its budget plus the clock arrival at the reference"
puts $out "# register (inputs), or less it (outputs), the late arrival for -max and"
puts $out "# the early one for -min, at this corner alone."
puts $out "#"
puts $out "# Reference registers, clock arrivals early and late in ps:"
dict for {name value} $handoff::references {
  lassign $value clock early late
  puts $out "#   $clock  $name  [format %.3f $early]  [format %.3f $late]"
}
if {![dict size $handoff::references]} { puts $out "#   none" }
puts -nonewline $out $body
close $out

# ----------------------------------------------------------------------------
# Expected constraints and port slacks, for the load-back check
# ----------------------------------------------------------------------------
set dump $::env(HANDOFF_EXPECT).raw
write_sdc -no_timestamp $dump
set channel [open $dump]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
file delete $dump
set out [open $::env(HANDOFF_EXPECT) w]
puts $out "# Generated by scripts/handoff_sdc.tcl; do not edit"
puts $out "# Constraints of $::env(HANDOFF_SDC) as read at $corner, reference pins resolved"
foreach text_line [split $text \n] {
  set text_line [regsub -all {\s+} [string trim $text_line] " "]
  if {$text_line eq "" || [string match "#*" $text_line]} continue
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
         $text_line -> command value before name after]
      || [regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins ([^\s\{]+)\] (.*)$} \
         $text_line -> command value before name after]} {
    if {![dict exists $handoff::references $name]} { error "handoff_sdc: unresolved reference $name" }
    lassign [dict get $handoff::references $name] clock early late
    if {[string match "*-max*" $before] == [string match "*-min*" $before]} {
      error "handoff_sdc: no single side in $text_line"
    }
    set side [expr {[string match "*-max*" $before] ? "max" : "min"}]
    set input [expr {$command eq "set_input_delay"}]
    set offset [expr {$side eq "max" ? $late : $early}]
    set value [expr {$input ? $value + $offset : $value - $offset}]
    set text_line "$command [format %.3f $value] $before $after"
  }
  puts $out $text_line
}
close $out

set out [open $::env(HANDOFF_SLACKS) w]
puts $out "# Generated by scripts/handoff_sdc.tcl; do not edit"
puts $out "# port\tsetup\thold (ps), with $::env(HANDOFF_SDC) as read at $corner"
puts $out [join [list worst [handoff::number [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
                  [handoff::number [sta::time_sta_ui [sta::worst_slack_cmd min]]]] \t]
set ports [concat [::handoff::real::all_inputs] [::handoff::real::all_outputs]]
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ports] {
  set setup [get_property $port slack_max]
  set hold  [get_property $port slack_min]
  puts $out [join [list [get_full_name $port] [handoff::number $setup] [handoff::number $hold]] \t]
}
close $out

puts "Hand-off SDC $::env(HANDOFF_OUT): [llength $handoff::calls] commands, [dict size $handoff::references] reference registers"
