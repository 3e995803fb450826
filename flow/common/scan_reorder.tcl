# ============================================================================
# scan_reorder.tcl  Scan chains reordered along the built clock tree
# ============================================================================
#
# After the clock tree and ahead of hold repair. The flops of a chain keep
# their chain, and the chain its length, its first and last flop and so its
# scan ports. Between them the flops are reordered so that neighbours share
# a leaf, the leaves of one branch follow each other, and a leaf hands the
# chain on to one that is clocked no later. A chain is cut into runs at
# every change of clock source, and each run is reordered on its own, so a
# chain never gains a crossing between clocks.

# Instance that drives a net, through nothing
proc scan_reorder_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock cells from the register up to the clock port, nearest first
proc scan_reorder_clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set cell [scan_reorder_driver $net]
    if {$cell eq ""} {
      foreach bterm [$net getBTerms] {
        lappend path [$bterm getName]
      }
      return $path
    }
    lappend path [$cell getName]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return $path
    }
    set net [$input getNet]
  }
  return $path
}

# Flop or port that drives a scan input, back through buffers
proc scan_reorder_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set cell [scan_reorder_driver $net]
    if {$cell eq ""} {
      return ""
    }
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
      return $cell
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# Buffers left without a load, back from a net, removed
proc scan_reorder_sweep {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set cell ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
      } else {
        return
      }
    }
    if {$cell eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set master [[$cell getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return
    }
    set input [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $input
  }
}

# Flops of a leaf, nearest neighbour first, from a point
proc scan_reorder_walk {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set distance -1
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [[lindex $flops $index] getLocation] fx fy
      set d [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < 0 || $d < $distance} {
        set best $index
        set distance $d
      }
    }
    set inst [lindex $flops $best]
    lappend order $inst
    lassign [$inst getLocation] x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Order of a run's flops: depth first over the tree, later branches first
proc scan_reorder_run {flops} {
  # Tree path of each flop, root first, and its early clock arrival
  set tree [dict create]
  foreach inst $flops {
    set path [lreverse [scan_reorder_clock_path $inst]]
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {[llength $pin] != 1} {
      error "scan flop [$inst getName] has no clock pin in the timer"
    }
    dict set tree $inst [list $path [get_property $pin arrival_min_rise]]
  }

  # Mean arrival under each branch of the tree
  set sums [dict create]
  set counts [dict create]
  dict for {inst entry} $tree {
    lassign $entry path arrival
    for {set level 1} {$level <= [llength $path]} {incr level} {
      set branch [lrange $path 0 [expr {$level - 1}]]
      if {![dict exists $sums $branch]} {
        dict set sums $branch 0.0
      }
      dict set sums $branch [expr {[dict get $sums $branch] + $arrival}]
      dict incr counts $branch
    }
  }

  # Sort key: at each level the branch's mean arrival, latest first
  set keyed {}
  dict for {inst entry} $tree {
    lassign $entry path arrival
    set key {}
    for {set level 1} {$level <= [llength $path]} {incr level} {
      set branch [lrange $path 0 [expr {$level - 1}]]
      set mean [expr {[dict get $sums $branch] / [dict get $counts $branch]}]
      lappend key [format %012.3f [expr {1.0e6 - $mean}]] [lindex $path [expr {$level - 1}]]
    }
    lappend keyed [list $key $inst]
  }
  set keyed [lsort -index 0 $keyed]

  # Leaves of one parent buffer in nearest-first order, since they share
  # the tree up to it; each leaf walked from where the last one ended
  set parents {}
  set parent ""
  foreach entry $keyed {
    lassign $entry key inst
    set above [lrange $key 0 end-2]
    if {$above ne $parent || ![llength $parents]} {
      lappend parents [dict create]
      set parent $above
    }
    set leaves [lindex $parents end]
    dict lappend leaves $key $inst
    lset parents end $leaves
  }
  set order {}
  lassign [[lindex $flops 0] getLocation] x y
  foreach leaves $parents {
    while {[dict size $leaves]} {
      set best ""
      set distance -1
      dict for {key members} $leaves {
        foreach inst $members {
          lassign [$inst getLocation] fx fy
          set d [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$distance < 0 || $d < $distance} {
            set best $key
            set distance $d
          }
        }
      }
      set walked [scan_reorder_walk [dict get $leaves $best] $x $y]
      lappend order {*}$walked
      lassign [[lindex $walked end] getLocation] x y
      set leaves [dict remove $leaves $best]
    }
  }
  return $order
}

# Reorders every chain of scan flops (SDFH). Returns the number of flops
# that changed neighbour.
proc reorder_scan_chains {} {
  set block [ord::get_db_block]

  # Successor of each flop along the scan inputs
  set flops {}
  set next [dict create]
  set has_source [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops $inst
    set source [scan_reorder_source [$inst findITerm SI]]
    if {$source ne ""} {
      if {[dict exists $next $source]} {
        error "scan flop [$source getName] feeds two scan inputs"
      }
      dict set next $source $inst
      dict set has_source $inst 1
    }
  }

  # Chains from their first flop, cut into runs of one clock source
  set moved 0
  set chains 0
  foreach first $flops {
    if {[dict exists $has_source $first]} continue
    set chain [list $first]
    set inst $first
    while {[dict exists $next $inst]} {
      set inst [dict get $next $inst]
      lappend chain $inst
      if {[llength $chain] > [llength $flops]} {
        error "scan chain from [$first getName] loops"
      }
    }
    incr chains

    set runs {}
    set run {}
    set root ""
    foreach inst $chain {
      set this [lindex [scan_reorder_clock_path $inst] end]
      if {$this ne $root && [llength $run]} {
        lappend runs $run
        set run {}
      }
      set root $this
      lappend run $inst
    }
    lappend runs $run

    foreach run $runs {
      if {[llength $run] < 4} continue
      set head [lindex $run 0]
      set tail [lindex $run end]
      set inner [scan_reorder_run [lrange $run 1 end-1]]
      set order [concat [list $head] $inner [list $tail]]
      if {[llength $order] != [llength $run]} {
        error "scan chain run from [$head getName] changed length"
      }

      # Each scan input onto its new neighbour's output
      for {set index 1} {$index < [llength $order]} {incr index} {
        set inst [lindex $order $index]
        set source [lindex $order [expr {$index - 1}]]
        set si [$inst findITerm SI]
        set old [$si getNet]
        set new [[$source findITerm QN] getNet]
        if {$old ne "NULL" && $new ne "NULL" && [$old getId] == [$new getId]} continue
        if {[lindex $run $index] ne $inst} {
          incr moved
        }
        $si disconnect
        if {$new eq "NULL"} {
          set new [odb::dbNet_create $block scan_chain_[$source getName]]
          [$source findITerm QN] connect $new
        }
        $si connect $new
        if {$old ne "NULL"} {
          scan_reorder_sweep $old
        }
      }
    }
  }
  puts "Scan: $chains chains reordered along the clock tree, $moved flops moved"
  return $moved
}
