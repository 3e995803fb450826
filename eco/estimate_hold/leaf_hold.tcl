# ============================================================================
# leaf_hold.tcl  Hold at the registers of the clock leaves the ECO changed
# ============================================================================
#
# openroad -exit leaf_hold.tcl, with
#   LEAF_ODB      the database to time
#   LEAF_SPEF     its parasitics at the fast corner
#   LEAF_CHANGES  the ECO's change list (lines 'net NAME')
#   LEAF_OUT      the table to write
#   LEAF_BEFORE   optional table of the start database, for the comparison
# and TILE_LIB_FAST, SRAM_LIB, PLATFORM_DIR and ASAP7_USE_VT as for the flow.
#
# A new clock sink reroutes its leaf net, which moves the clock arrival at
# every other register of that leaf and of the gates it feeds. Each such
# register's worst hold path into it and out of it is timed at the fast
# corner. With LEAF_BEFORE the run fails on any negative slack, and on a
# register of the start table that it cannot find.

read_db $::env(LEAF_ODB)
set block [ord::get_db_block]
set liberty_corner FF
source flow/common/read_liberty.tcl
read_liberty $::env(TILE_LIB_FAST)
read_liberty $::env(SRAM_LIB)
set ::clock_tree_built 1
read_sdc constraints/tucana_mic_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LEAF_SPEF)

# ----------------------------------------------------------------------------
# Clock leaves that changed
# ----------------------------------------------------------------------------
# A changed net is a clock leaf when it drives the clock pin of a register
# or of a clock gate
set leaves {}
set file [open $::env(LEAF_CHANGES)]
while {[gets $file line] >= 0} {
  if {[lindex [split $line " "] 0] ne "net"} continue
  set net [$block findNet [string range $line 4 end]]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
      lappend leaves $net
      break
    }
  }
}
close $file
if {![llength $leaves]} {
  puts "FAIL leaf_hold: no changed clock leaf in $::env(LEAF_CHANGES)"
  exit 1
}

# Registers on each leaf, and behind each clock gate that the leaf feeds
proc registers_of {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated [[$inst findITerm GCLK] getNet]
      set registers [concat $registers [registers_behind $gated]]
    } else {
      lappend registers $inst
    }
  }
  return $registers
}

proc registers_behind {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { set registers [concat $registers [registers_behind [$output getNet]]] }
      }
    }
  }
  return $registers
}

proc worst_hold {paths} {
  set worst ""
  foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Hold into and out of each register
# ----------------------------------------------------------------------------
set rows {}
foreach leaf $leaves {
  foreach inst [registers_of $leaf] {
    set name [$inst getName]
    set cell [get_cells $name]
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    set into [worst_hold [find_timing_paths -to $inputs -path_delay min -group_path_count 1000 -endpoint_path_count 1]]
    set clock_pin [get_pins -of_objects $cell -filter "name==CLK"]
    set out_of [worst_hold [find_timing_paths -from $clock_pin -path_delay min -group_path_count 1 -endpoint_path_count 1]]
    lappend rows [list [$leaf getName] $name $into $out_of]
  }
}

set file [open $::env(LEAF_OUT) w]
puts $file "leaf\tregister\thold_into_ps\thold_out_of_ps"
foreach row $rows {
  lassign $row leaf name into out_of
  puts $file "$leaf\t$name\t[expr {$into eq "" ? "none" : [format %.1f $into]}]\t[expr {$out_of eq "" ? "none" : [format %.1f $out_of]}]"
}
close $file
puts "leaf_hold: [llength $leaves] leaves, [llength $rows] registers"

# ----------------------------------------------------------------------------
# Comparison with the start
# ----------------------------------------------------------------------------
if {![info exists ::env(LEAF_BEFORE)]} { exit 0 }

set before [dict create]
set file [open $::env(LEAF_BEFORE)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] leaf name into out_of
  dict set before $name [list $into $out_of]
}
close $file

set failures 0
set worst ""
foreach row $rows {
  lassign $row leaf name into out_of
  foreach slack [list $into $out_of] {
    if {$slack eq ""} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      puts "leaf_hold: negative hold [format %.1f $slack] ps at $name"
      incr failures
    }
  }
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] into_before out_of_before
    puts [format "leaf_hold: %-60s into %7s -> %7s ps, out of %7s -> %7s ps" $name $into_before \
      [expr {$into eq "" ? "none" : [format %.1f $into]}] $out_of_before \
      [expr {$out_of eq "" ? "none" : [format %.1f $out_of]}]]
    dict unset before $name
  } else {
    puts [format "leaf_hold: %-60s new, into %s ps, out of %s ps" $name \
      [expr {$into eq "" ? "none" : [format %.1f $into]}] [expr {$out_of eq "" ? "none" : [format %.1f $out_of]}]]
  }
}
dict for {name slacks} $before {
  puts "leaf_hold: register $name of the start is missing"
  incr failures
}
puts "leaf_hold: worst hold [format %.1f $worst] ps over [llength $rows] registers"
puts [expr {$failures ? "FAIL leaf_hold" : "PASS leaf_hold"}]
exit [expr {$failures ? 1 : 0}]
