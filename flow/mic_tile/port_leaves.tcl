# ============================================================================
# port_leaves.tcl  Clock leaves of the port registers of mic_tile
# ============================================================================
#
# The port budgets count from the mean clock arrival. The minimum input
# delay is 0, so an input register clocked at the mean needs its data held
# past its own hold time, and the minimum output delay of -60 ps asks the
# same of the output registers. Once the tree is built, the input registers
# get a branch and leaves of their own higher up the tree, and the output
# registers a buffer of their own below their leaf, so that both clear part
# of their hold at the clock. The caller chooses how far, so that both stay
# within the port register window.

# Database objects by name, each once. A handle's text is its address,
# which changes from one session to the next, so a list sorted by handle
# gives each session another order.
proc port_sort_by_name {objects} {
  set named {}
  foreach object $objects {
    lappend named [list [$object getName] $object]
  }
  return [lmap entry [lsort -unique -index 0 $named] {lindex $entry 1}]
}

# Registers that the input ports of the given names reach through buffers
# alone
proc port_input_registers {patterns} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend registers $inst
        }
      }
    }
  }
  return [port_sort_by_name $registers]
}

# Registers that reach an output port through buffers and inverters alone
proc port_output_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_* [$bterm getName]]} continue
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend registers $driver
        break
      }
      if {![string match BUF* $master] && ![string match INV* $master]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  return [port_sort_by_name $registers]
}

# Instance that drives a net
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock buffer at the centre of its registers, between two nets
proc clock_leaf_buffer {master name input registers} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach inst $registers {
    lassign [$inst getLocation] rx ry
    incr x $rx
    incr y $ry
  }
  set count [expr {max(1, [llength $registers])}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  foreach inst $registers {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $output
  }
  return $buffer
}

# Clock buffers left without a load go, up the tree
proc clock_sweep {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Registers in groups of at most size, along the longer side of their box
proc clock_groups {registers size} {
  set xs {}
  set ys {}
  set located {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend located [list $inst $x $y]
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set located [lsort -integer -index [expr {$wide ? 1 : 2}] $located]
  set count [expr {int(ceil([llength $located] / double($size)))}]
  set groups {}
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * [llength $located] / $count}]
    set last  [expr {($group + 1) * [llength $located] / $count - 1}]
    set members {}
    foreach entry [lrange $located $first $last] {
      lappend members [lindex $entry 0]
    }
    lappend groups $members
  }
  return $groups
}

# Registers moved up the tree: below the net that feeds the buffers levels
# above their leaf, a branch buffer of their own with leaves of their own.
# Registers behind a clock gate stay.
proc clock_leaves_early {name registers branch_master leaf_master size levels} {
  set by_net [dict create]
  foreach inst $registers {
    set leaf [clock_driver [[$inst findITerm CLK] getNet]]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set net [[$leaf findITerm A] getNet]
    set gated 0
    set up $net
    while {[set driver [clock_driver $up]] ne ""} {
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gated 1
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      set up [$input getNet]
    }
    if {$gated} continue
    for {set level 0} {$level < $levels} {incr level} {
      set parent [clock_driver $net]
      if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} break
      set net [[$parent findITerm A] getNet]
    }
    dict lappend by_net $net $inst
  }
  set number 0
  set branches 0
  set old_nets {}
  dict for {net members} $by_net {
    set branch [clock_leaf_buffer $branch_master clkbuf_${name}_branch_$branches $net {}]
    set branch_net [[$branch findITerm Y] getNet]
    incr branches
    set x 0
    set y 0
    foreach group [clock_groups $members $size] {
      foreach inst $group {
        lappend old_nets [[$inst findITerm CLK] getNet]
      }
      set leaf [clock_leaf_buffer $leaf_master clkbuf_${name}_$number $branch_net $group]
      lassign [$leaf getLocation] lx ly
      incr x $lx
      incr y $ly
      incr number
    }
    set count [llength [clock_groups $members $size]]
    $branch setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
  foreach net [port_sort_by_name $old_nets] {
    clock_sweep $net
  }
  return $number
}

# Registers moved one buffer down the tree, below their own leaf
proc clock_leaves_late {registers master size} {
  set by_net [dict create]
  foreach inst $registers {
    dict lappend by_net [[$inst findITerm CLK] getNet] $inst
  }
  set number 0
  dict for {net members} $by_net {
    foreach group [clock_groups $members $size] {
      clock_leaf_buffer $master clkbuf_port_late_$number $net $group
      incr number
    }
  }
  return $number
}
