# ============================================================================
# spare_map.tcl  Reads a level's spare map for the project's own checks
# ============================================================================
#
# Sourced by the checks that judge unchained or unclocked registers. The map
# is the one that the spare stage writes next to its database, one row a
# cell: group, name, master, role, x, y and orient, tab separated, under one
# header line, with '#' comment lines. A check sets aside exactly the spare
# registers of the map (flops and clock gates, whose clock pins are tied),
# each by name and only with its spare master, and holds every other
# register as before.

namespace eval ::spare_map {
  variable header {group name master role x y orient}
  variable roles {flop clock_gate leaf_buffer nand2 nor2 and2 or2 inverter aoi22 oai22 xor2
    repeater hold_delay tie_high tie_low}
  variable orients {R0 R90 R180 R270 MX MY MXR90 MYR90}

  # Spare registers, each role with its one master and its clock pin
  variable registers {
    flop       {SDFHx1_ASAP7_75t_R CLK}
    clock_gate {ICGx1_ASAP7_75t_R  CLK}
  }
}

# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
# {name {group master role x y orient}} of every row. Fails on a missing
# file, a line that does not parse, a missing or second header, a name given
# twice, a spare register whose master is not its role's, or no row.
proc ::spare_map::read {path} {
  variable header
  variable roles
  variable orients
  variable registers
  if {![file isfile $path]} {
    error "spare map $path: no such file"
  }
  set stream [open $path]
  set lines [split [::read $stream] \n]
  close $stream
  if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }

  set cells {}
  set headed 0
  set number 0
  foreach line $lines {
    incr number
    if {[string match "#*" $line]} continue
    set fields [split $line \t]
    if {$fields eq $header} {
      if {$headed} {
        error "spare map $path:$number: second header line"
      }
      set headed 1
      continue
    }
    if {!$headed} {
      error "spare map $path:$number: row before the header line: '$line'"
    }
    if {[llength $fields] != [llength $header]} {
      error "spare map $path:$number: [llength $fields] fields, not [llength $header]: '$line'"
    }
    lassign $fields group name master role x y orient
    if {![regexp {^spare_\d\d$} $group]} {
      error "spare map $path:$number: group '$group' is not spare_NN"
    }
    if {$role ni $roles} {
      error "spare map $path:$number: role '$role' is none of the spare roles"
    }
    if {![regexp "^${group}_${role}(_\\d+)?\$" $name]} {
      error "spare map $path:$number: name '$name' is not ${group}_$role with an optional _K"
    }
    if {![regexp {^\w+_ASAP7_75t_(R|L|SL)$} $master]} {
      error "spare map $path:$number: master '$master' is no ASAP7 cell"
    }
    foreach value [list $x $y] {
      if {![regexp {^-?\d+\.\d{3}$} $value]} {
        error "spare map $path:$number: '$value' is no place in um with 3 decimals"
      }
    }
    if {$orient ni $orients} {
      error "spare map $path:$number: orient '$orient' is no database orientation"
    }
    if {[dict exists $registers $role] && $master ne [lindex [dict get $registers $role] 0]} {
      error "spare map $path:$number: $name is a $role of $master, spare ${role}s are [lindex [dict get $registers $role] 0]"
    }
    if {[dict exists $cells $name]} {
      error "spare map $path:$number: $name is listed twice"
    }
    dict set cells $name [list $group $master $role $x $y $orient]
  }
  if {!$headed} {
    error "spare map $path: no header line '[join $header \\t]'"
  }
  if {![dict size $cells]} {
    error "spare map $path: no cell"
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Map against the design
# ----------------------------------------------------------------------------
# Problems of a map against the masters that the design gives its cells,
# {name master} with an empty master for a name that the design lacks. The
# map must describe the design, so each of its cells must be there with the
# map's master.
proc ::spare_map::compare {cells masters {where ""}} {
  set problems {}
  dict for {name entry} $cells {
    set master [dict get $masters $name]
    if {$master eq ""} {
      lappend problems "spare $where$name of the map is not in the design"
    } elseif {$master ne [lindex $entry 1]} {
      lappend problems "spare $where$name is $master in the design, [lindex $entry 1] in the map"
    }
  }
  return $problems
}

# {name clock_pin} of the map's spare registers
proc ::spare_map::clock_pins {cells} {
  variable registers
  set pins {}
  dict for {name entry} $cells {
    set role [lindex $entry 2]
    if {[dict exists $registers $role]} {
      dict set pins $name [lindex [dict get $registers $role] 1]
    }
  }
  return $pins
}

# Cells named as spares, for a level whose check is given no map
proc ::spare_map::named_spares {names} {
  return [lsearch -all -inline -regexp $names {(^|/)spare_\d\d_[a-z]}]
}
