# ============================================================================
# handoff_check.tcl  Reads a level's hand-off views back
# ============================================================================
#
# Reads only the hand-off folder and the ASAP7 kit: no file of the project
# and not the sign-off helper. Any warning or error while a view is read
# fails that view. Two parts, by HANDOFF_CHECK_PART:
#
#   views   (OpenROAD) the abstract with the kit's technology LEF, and the
#           Liberty of every corner, whose cell must have the abstract's
#           signal pins, and its supply pins as supply pins of the same
#           kind
#   timing  (OpenSTA, one session for each corner and mode) the netlist
#           linked against the kit's and the macros' Liberty, with the
#           abstract's pins as its ports and, for the tile, the slice map's
#           registers among its instances; its SPEF with every loaded
#           driver annotated; and the mode's SDC, which must match no
#           missing object and give the constraints and port slacks that
#           the project SDC gives on the signed-off database, as
#           scripts/handoff_sdc.tcl recorded them
#
# Variables:
#   HANDOFF_CHECK_PART      views or timing
#   HANDOFF_CHECK_TOP       level, mic_tile or tucana_mic
#   HANDOFF_CHECK_DIR       its hand-off folder
#   HANDOFF_CHECK_TECH_LEF  the kit's technology LEF (views)
#   HANDOFF_CHECK_CORNER    slow, typical or fast (timing)
#   HANDOFF_CHECK_MODE      func or shift (timing)
#   HANDOFF_CHECK_LIBERTY   macro Liberty of the corner (timing, top only)
#   HANDOFF_CHECK_EXPECT    the project SDC's constraints as recorded (timing)
#   HANDOFF_CHECK_SLACKS    the port slacks they give, as recorded (timing)
#   HANDOFF_CHECK_SLICE_MAP the tile's slice map, whose registers must be
#                           instances of the netlist (timing, optional)
#   PLATFORM_DIR, ASAP7_USE_VT  the kit and its flavours (timing)

namespace eval check {
  variable passed 0
  variable failed 0
  # Slack and constraint values agree to within this, in ps
  variable tolerance 0.005
}

proc check::env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

proc check::pass {item text} { variable passed; incr passed; puts "PASS $item: $text" }
proc check::fail {item text} { variable failed; incr failed; puts "FAIL $item: $text" }

proc check::file_of {item path} {
  if {![file isfile $path]} { fail $item "$path is missing"; return 0 }
  return 1
}

# Runs script, echoes what it printed and fails item on any warning or error
proc check::quiet {item script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result options]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status == 1} { fail $item $result; return 0 }
  set bad [lsearch -all -inline -regexp [split $text \n] {(?i)^\s*\[?(warning|error)\M}]
  if {[llength $bad]} {
    fail $item "[llength $bad] warnings or errors, first: [lindex $bad 0]"
    return 0
  }
  return 1
}

# {name direction} of each signal pin of a Liberty cell, bus members by bit
proc check::liberty_pins {cell} {
  set pins {}
  foreach pin [get_lib_pins [get_name [$cell liberty_library]]/[get_name $cell]/*] {
    if {[$pin is_bus] || [$pin is_bundle] || [$pin is_pwr_gnd]} continue
    lappend pins [list [get_name $pin] [get_property $pin direction]]
  }
  return [lsort $pins]
}

proc check::compare_pins {item reference reference_name candidate candidate_name} {
  set missing [lmap pin $reference { if {$pin in $candidate} continue; set pin }]
  set extra   [lmap pin $candidate { if {$pin in $reference} continue; set pin }]
  if {[llength $missing] || [llength $extra]} {
    fail $item "[llength $missing] pins of $reference_name not in $candidate_name, [llength $extra]\
                of $candidate_name not in $reference_name, first: [lindex [concat $missing $extra] 0]"
  } else {
    pass $item "[llength $candidate] pins as in $reference_name"
  }
}

# {{name direction} ...} {supply names} of the abstract's macro, from the text
proc check::lef_pins {path top} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set pins {}; set supplies {}; set in_macro 0; set name ""
  foreach line $lines {
    set line [string trim $line]
    if {!$in_macro} { set in_macro [expr {$line eq "MACRO $top"}]; continue }
    if {$line eq "END $top"} break
    if {$name eq ""} {
      if {[regexp {^PIN (\S+)} $line -> name]} { set direction ""; set use SIGNAL }
      continue
    }
    regexp {^DIRECTION (\S+)} $line -> direction
    regexp {^USE (\S+)} $line -> use
    if {$line eq "END $name"} {
      if {$use in {POWER GROUND}} {
        lappend supplies $name
      } else {
        lappend pins [list $name [string tolower $direction]]
      }
      set name ""
    }
  }
  if {!$in_macro} { error "$path has no macro $top" }
  return [list [lsort $pins] [lsort $supplies]]
}

# ----------------------------------------------------------------------------
# Abstract and Liberty
# ----------------------------------------------------------------------------
proc check::views {} {
  set top [env HANDOFF_CHECK_TOP]
  set dir [env HANDOFF_CHECK_DIR]
  set lef $dir/$top.lef
  set lef_pins {}
  set supplies {}
  set supply_kind {}
  if {[file_of lef $lef] && [quiet lef { read_lef [env HANDOFF_CHECK_TECH_LEF]; read_lef $lef }]} {
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
      fail lef "$lef has no macro $top"
    } elseif {[$master getType] ne "BLOCK"} {
      fail lef "$top is of class [$master getType], not BLOCK"
    } else {
      foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
          lappend supplies [$term getName]
          dict set supply_kind [$term getName] [string tolower [$term getSigType]]
          continue
        }
        lappend lef_pins [list [$term getName] [string tolower [$term getIoType]]]
      }
      set lef_pins [lsort $lef_pins]
      set microns [[ord::get_db_tech] getDbUnitsPerMicron]
      pass lef "$top, [expr {double([$master getWidth]) / $microns}] by\
                [expr {double([$master getHeight]) / $microns}] um, [llength $lef_pins] signal\
                and [llength $supplies] supply pins"
    }
  }
  foreach corner {slow typical fast} {
    set item liberty_$corner
    set liberty $dir/${top}_$corner.lib
    if {![file_of $item $liberty] || ![quiet $item { read_liberty $liberty }]} continue
    set library [sta::find_liberty ${top}_$corner]
    if {$library eq "NULL"} { fail $item "$liberty has no library ${top}_$corner"; continue }
    set cell [$library find_liberty_cell $top]
    if {$cell eq "NULL"} { fail $item "$liberty has no cell $top"; continue }
    if {![llength $lef_pins]} { fail $item "no abstract to compare with"; continue }
    set pins [liberty_pins $cell]

    # Supplies of the abstract are supply pins of the Liberty, power or
    # ground as in the abstract, and not timing pins
    set as_signals [lmap pin $pins { if {[lindex $pin 0] ni $supplies} continue; lindex $pin 0 }]
    if {[llength $as_signals]} {
      fail supplies_$corner "[join $as_signals {, }] are supply pins in the abstract and signal pins\
                             in the $corner Liberty"
    } elseif {![llength $supplies]} {
      fail supplies_$corner "the abstract has no supply pin"
    } else {
      set wrong {}
      dict for {name kind} $supply_kind {
        set port [$cell find_liberty_port $name]
        if {$port eq "NULL"} {
          lappend wrong "$name missing"
        } elseif {![$port is_pwr_gnd] || [sta::liberty_port_direction $port] ne $kind} {
          lappend wrong "$name [sta::liberty_port_direction $port], not $kind"
        }
      }
      if {[llength $wrong]} {
        fail supplies_$corner "[join $wrong {, }] in the $corner Liberty"
      } else {
        pass supplies_$corner "[join [lmap {name kind} $supply_kind { list $name $kind }] {, }]\
                               as in the abstract"
      }
    }
    set pins [lmap pin $pins { if {[lindex $pin 0] in $supplies} continue; set pin }]
    compare_pins $item $lef_pins "the abstract" $pins "the $corner Liberty"
  }
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------
# The kit's Liberty of one corner in the given flavours
proc check::kit_liberty {corner} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach flavour [env ASAP7_USE_VT] {
    set vt [string map {VT {}} $flavour]VT
    foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz
                   SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
      lappend files [env PLATFORM_DIR]/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}_${tag}_nldm] $group]
    }
  }
  return $files
}

proc check::finite {word} { expr {[string is double -strict $word] && ![regexp -nocase {inf|nan} $word]} }

# Lines of write_sdc, continuations joined, comments and blank lines
# dropped, numbers to three places, sorted
proc check::sdc_lines {path} {
  set channel [open $path]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set lines {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string match "#*" $line]} continue
    lappend lines [join [lmap word [split $line " "] { expr {[finite $word] ? [format %.3f $word] : $word} }] " "]
  }
  return [lsort $lines]
}

# Two lines alike, numbers to within the tolerance
proc check::alike {a b} {
  set a [split $a " "]
  set b [split $b " "]
  if {[llength $a] != [llength $b]} { return 0 }
  foreach x $a y $b {
    if {$x eq $y} continue
    if {![finite $x] || ![finite $y] || abs($x - $y) > $::check::tolerance} { return 0 }
  }
  return 1
}

proc check::timing {} {
  set top    [env HANDOFF_CHECK_TOP]
  set dir    [env HANDOFF_CHECK_DIR]
  set corner [env HANDOFF_CHECK_CORNER]
  set mode   [env HANDOFF_CHECK_MODE]
  set netlist $dir/$top.v
  set spef    $dir/${top}_$corner.spef
  set sdc     $dir/${top}_${mode}_$corner.sdc
  set macro_liberty [expr {[info exists ::env(HANDOFF_CHECK_LIBERTY)] ? $::env(HANDOFF_CHECK_LIBERTY) : ""}]

  # The kit's own Liberty has an output timing group that OpenSTA flags
  suppress_msg 1212
  set libraries [concat [kit_liberty $corner] $macro_liberty]
  foreach file $libraries {
    if {![file_of liberty $file]} { return }
  }
  if {![quiet liberty { foreach file $libraries { read_liberty $file } }]} { return }
  pass liberty "[llength $libraries] files at $corner"

  if {![file_of netlist $netlist]} { return }
  if {![quiet netlist { read_verilog $netlist; link_design $top }]} { return }
  set instances [llength [get_cells *]]
  set ports [lsort [lmap port [get_ports *] { list [get_full_name $port] [get_property $port direction] }]]
  pass netlist "$top linked, $instances instances, [llength $ports] ports"
  if {[file_of netlist $dir/$top.lef]} {
    compare_pins ports [lindex [lef_pins $dir/$top.lef $top] 0] "the abstract" $ports "the netlist"
  }

  # Slice map: each register it names is one instance of the netlist, by
  # the placement script's rule (escapes and the cell-type suffix dropped)
  if {[info exists ::env(HANDOFF_CHECK_SLICE_MAP)] && $::env(HANDOFF_CHECK_SLICE_MAP) ne ""} {
    set map $::env(HANDOFF_CHECK_SLICE_MAP)
    if {[file_of slices $map] && [file_of slices [file dirname $map]/${top}_slices.tcl]} {
      set registers {}
      foreach cell [get_cells *] {
        regsub {\$.*$} [string map {\\ {}} [get_full_name $cell]] {} name
        dict incr registers $name
      }
      set channel [open $map]
      set rows 0; set wrong {}
      foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match "#*" $line]} continue
        set register [lindex [split $line \t] 0]
        incr rows
        set count [expr {[dict exists $registers $register] ? [dict get $registers $register] : 0}]
        if {$count != 1} { lappend wrong "$register ($count instances)" }
      }
      close $channel
      if {[llength $wrong]} {
        fail slices "[llength $wrong] of $rows registers of [file tail $map] are not one instance, first: [lindex $wrong 0]"
      } elseif {!$rows} {
        fail slices "[file tail $map] names no register"
      } else {
        pass slices "$rows registers of [file tail $map], each one instance"
      }
    }
  }

  if {![file_of spef $spef]} { return }
  if {![quiet spef { read_spef $spef }]} { return }
  # A driver without a load has no wire and no parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  set first [lsearch -regexp $annotation {^Found \d+ unannotated drivers}]
  set last  [lsearch -regexp $annotation {^Found \d+ partially unannotated drivers}]
  if {$first < 0 || $last < $first} {
    fail spef "no annotation report: [join $annotation { }]"
  } else {
    set loaded {}; set unloaded 0
    foreach name [lrange $annotation $first+1 $last-1] {
      set name [string trim $name]
      if {$name eq ""} continue
      if {[set driver [get_pins -quiet $name]] ne ""} {
        set net [get_nets -quiet -of_objects $driver]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        lappend loaded $name
        continue
      }
      set loads 0
      if {$net ne ""} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
      }
      if {$loads > 0} { lappend loaded $name } else { incr unloaded }
    }
    regexp {^Found (\d+)} [lindex $annotation $last] -> partial
    if {[llength $loaded] || $partial} {
      fail spef "[llength $loaded] loaded drivers unannotated, $partial partially, first: [lindex $loaded 0]"
    } else {
      pass spef "[file tail $spef], every loaded driver annotated ($unloaded drive no load)"
    }
  }

  if {![file_of sdc $sdc]} { return }
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {![string match "# Generated by *" [lindex [split $text \n] 0]]} {
    fail sdc "$sdc has no generated-by line"
  }
  set outside [lsearch -all -inline -regexp [split $text \n] {^\s*(source|at_mean_arrival|mean_clock_arrival|set|proc|for|foreach|while|if|lappend)\M}]
  if {[llength $outside]} { fail sdc "$sdc runs [llength $outside] lines of Tcl, first: [lindex $outside 0]" }
  if {![quiet sdc { read_sdc $sdc }]} { return }
  pass sdc "[file tail $sdc] read, every object found"

  # Constraints as the project SDC gives them
  set expect [env HANDOFF_CHECK_EXPECT]
  if {[file_of constraints $expect]} {
    set written [file rootname $expect].written
    write_sdc -no_timestamp $written
    set got [sdc_lines $written]
    file delete $written
    set want [sdc_lines $expect]
    set differ {}
    if {[llength $got] != [llength $want]} {
      fail constraints "[llength $got] constraint lines, [llength $want] from the project SDC"
    } else {
      foreach a $got b $want { if {![alike $a $b]} { lappend differ [list $a $b] } }
      if {[llength $differ]} {
        fail constraints "[llength $differ] lines differ from the project SDC's, first:\
                          [lindex $differ 0 0] against [lindex $differ 0 1]"
      } else {
        pass constraints "[llength $got] lines as from the project SDC"
      }
    }
  }

  # Port slacks as with the project SDC
  set slacks [env HANDOFF_CHECK_SLACKS]
  if {[file_of slacks $slacks]} {
    set channel [open $slacks]
    set worst ""; set count 0; set differ {}; set largest 0.0
    foreach line [split [read $channel] \n] {
      if {$line eq "" || [string match "#*" $line]} continue
      lassign [split $line \t] name setup hold
      if {$name eq "worst"} {
        set now [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
        set worst [list $setup $hold]
      } else {
        set port [get_ports -quiet $name]
        if {$port eq ""} { lappend differ "$name missing"; continue }
        set now [list [get_property $port slack_max] [get_property $port slack_min]]
        incr count
      }
      foreach was [list $setup $hold] is $now {
        if {[string equal -nocase $was $is]} continue
        if {[finite $was] && [finite $is]} {
          set largest [expr {max($largest, abs($was - $is))}]
          if {abs($was - $is) > $::check::tolerance} { lappend differ "$name $was against $is" }
        } elseif {$was ne $is} {
          lappend differ "$name $was against $is"
        }
      }
    }
    close $channel
    if {$worst eq ""} {
      fail slacks "$slacks has no worst slack"
    } elseif {[llength $differ]} {
      fail slacks "[llength $differ] slacks differ from the project SDC's, first: [lindex $differ 0]"
    } else {
      pass slacks "$count ports and the worst setup [lindex $worst 0] and hold [lindex $worst 1] ps\
                   as with the project SDC, largest difference [format %.4f $largest] ps"
    }
  }
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
set part [expr {[info exists ::env(HANDOFF_CHECK_PART)] ? $::env(HANDOFF_CHECK_PART) : ""}]
set where [expr {$part eq "timing" && [info exists ::env(HANDOFF_CHECK_CORNER)] && [info exists ::env(HANDOFF_CHECK_MODE)]
                 ? " $::env(HANDOFF_CHECK_MODE) $::env(HANDOFF_CHECK_CORNER)" : ""}]
if {$part ni {views timing}} {
  check::fail run "HANDOFF_CHECK_PART is '$part', not views or timing"
} elseif {[catch {check::$part} result]} {
  check::fail run $result
}
set top [expr {[info exists ::env(HANDOFF_CHECK_TOP)] ? $::env(HANDOFF_CHECK_TOP) : "?"}]
puts "Hand-off check $top $part$where: $check::passed passed, $check::failed failed"
if {$check::failed || !$check::passed} { exit 1 }
