# ============================================================================
# eco.tcl  Flavour swaps on the routed top, chosen on extracted timing
# ============================================================================

set build   $::env(TOP_BUILD)
set reports $build/reports
read_db $build/7_access.odb

set macro_liberty_slow [list $::env(TILE_LIB_SLOW) $::env(SRAM_LIB)]
set macro_liberty_fast [list $::env(TILE_LIB_FAST) $::env(SRAM_LIB)]
source flow/common/read_corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# Each corner reads the extracted parasitics from SPEF. Annotated in the
# session with both corners defined, run P6's routed top read setup +38.9
# ps and hold -9.8 ps, where sign-off read -10.7 ps and -2.8 ps; read per
# corner, it reads the same as sign-off.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/7_eco.spef
read_spef -corner slow $build/7_eco.spef
read_spef -corner fast $build/7_eco.spef

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find when they are read, so they are read once the
# parasitics are, and the parasitics again after them, since the timer
# keeps the reduced model of each net from before a later set_load. Read
# before the parasitics, run P13's ECO database read setup -59.1 ps and
# hold -16.4 ps, both on port paths; read after them, +18.4 and +1.6 ps,
# as its sign-off read.
set ::clock_tree_built 1
proc read_constraints {file} {
  global build
  read_sdc $file
  set_propagated_clock [all_clocks]
  read_spef -corner slow $build/7_eco.spef
  read_spef -corner fast $build/7_eco.spef
}
read_constraints constraints/tucana_mic_func.sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Port register skew
# ----------------------------------------------------------------------------
# Run P9's sign-off read the north-west equalizer input registers up to
# 60.1 ps after the reference register at SS, against 47.1 ps. The tree
# buffers of every port register later than the reserve after the mean,
# from its leaf up the given number of levels, take the SLVT flavour, which
# shares the layout. The leaves of the input port registers are the tree
# stage's own input_clock_buffer cells; run P12 read 24 of them 48 to 49 ps
# late. Routing moved port registers of run P13 from their arrivals at the
# tree stage by -14.1 to +18.0 ps (input registers) and -50.6 to +21.5 ps
# (the rest), and left input registers 40.5 ps ahead of the mean. The leaf
# buffer of each port register further ahead than the tree stage's
# largest input lead takes the RVT flavour.

source flow/tucana_mic/port_clocks.tcl

set port_registers [concat [port_register_clocks] [scan_port_register_clocks]]
report_port_skew before $port_registers

set late_buffers [dict create]
lassign [port_skews $port_registers] mean skews
foreach pin $port_registers {
  if {[dict get $skews [get_full_name $pin]] < $::env(TOP_ECO_PORT_SKEW_RESERVE)} continue
  set buffer [driver_of $pin]
  for {set level 0} {$level < $::env(TOP_ECO_PORT_SKEW_LEVELS)} {incr level} {
    if {![regexp {^(clkbuf_|input_clock_buffer_)} [get_full_name $buffer]]} break
    dict set late_buffers [get_full_name $buffer] $buffer
    set buffer [driver_of [get_pins -of_objects $buffer -filter "direction==input"]]
  }
}
set clock_swaps [dict create]
proc swap_clock_buffers {buffers flavour} {
  global clock_swaps
  dict for {name cell} $buffers {
    if {![regexp {^(clkbuf_|input_clock_buffer_)} $name]} continue
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp {^(BUFx[0-9]+f?_ASAP7_75t_)L$} [[$inst getMaster] getName] -> stem]} continue
    set twin [[ord::get_db] findMaster $stem$flavour]
    $inst swapMaster $twin
    dict set clock_swaps [$inst getName] [$twin getName]
  }
}
swap_clock_buffers $late_buffers SL

# The early leaves are read once the late swaps have moved the mean
set early_leaves [dict create]
lassign [port_skews $port_registers] mean skews
foreach pin $port_registers {
  if {[dict get $skews [get_full_name $pin]] > -$::env(TOP_INPUT_CLOCK_LEAD)} continue
  set buffer [driver_of $pin]
  dict set early_leaves [get_full_name $buffer] $buffer
}
swap_clock_buffers $early_leaves R
puts "ECO: [dict size $clock_swaps] clock buffers swapped"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_port_skew "after the clock swaps" $port_registers

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# The LVT, RVT and SLVT copies of a cell share one layout, so a swap needs
# no routing. Setup paths take SLVT, hold paths RVT, each only where the
# other check keeps its reserve. Clock tree cells, registers and macros
# keep their masters, except the launching registers of the last hold
# misses below.

proc flavour_twin {inst flavour} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem current]} {
    return ""
  }
  if {$current eq $flavour} {
    return ""
  }
  if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master]} {
    return ""
  }
  # Run P8's first ECO swapped eight HB4 delay cells to SLVT and read setup
  # -1183.5 ps after it; delay cells keep their flavour
  if {[regexp {^HB} $master]} {
    return ""
  }
  if {[regexp {^(clkbuf|clkload|delaybuf|sram_clock_buffer)} [$inst getName]]} {
    return ""
  }
  return [[ord::get_db] findMaster $stem$flavour]
}

proc path_instances {path_end} {
  set instances {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ni {NULL {}} && [lsearch -exact -index 1 $instances $inst] < 0} {
      lappend instances [list $cell $inst]
    }
  }
  return $instances
}

set swaps [dict create]

# Hold is repaired up to the target, not to zero: the swaps of run P13 took
# only paths under 0 ps, and its sign-off read 11 endpoints at FF between 0
# and 5 ps, +1.62 ps at worst. The target also covers flat timing, which
# read a tile to top path of run P13 5.3 ps worse than the top alone (+3.68
# against +8.97 ps at FF).
set hold_target $::env(TOP_ECO_HOLD_TARGET)

# Each round collects the cells of every failing path first, since a swap
# invalidates the paths that the timer returned
proc swap_rounds {setup} {
  global swaps hold_target
  for {set round 0} {$round < $::env(TOP_ECO_ROUNDS)} {incr round} {
    set setup_cells {}
    if {$setup} {
      foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                          -group_path_count 1000 -endpoint_path_count 1] {
        lappend setup_cells {*}[path_instances $path_end]
      }
    }
    set hold_cells {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_target \
                        -group_path_count 1000 -endpoint_path_count 1] {
      lappend hold_cells {*}[path_instances $path_end]
    }

    set changed 0
    foreach entry $setup_cells {
      lassign $entry cell inst
      set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
      if {$output eq "" || [get_property $output slack_min] < $::env(TOP_ECO_HOLD_RESERVE)} continue
      set twin [flavour_twin $inst SL]
      if {$twin eq "" || $twin eq "NULL"} continue
      $inst swapMaster $twin
      dict set swaps [$inst getName] [$twin getName]
      incr changed
    }
    foreach entry $hold_cells {
      lassign $entry cell inst
      set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
      if {$output eq "" || [get_property $output slack_max] < $::env(TOP_ECO_SETUP_RESERVE)} continue
      set twin [flavour_twin $inst R]
      if {$twin eq "" || $twin eq "NULL"} continue
      $inst swapMaster $twin
      dict set swaps [$inst getName] [$twin getName]
      incr changed
    }
    puts "ECO: round $round, $changed swaps"
    if {$changed == 0} break
  }
}

# ----------------------------------------------------------------------------
# Hold at the launching register
# ----------------------------------------------------------------------------
# Run P12's routed top missed hold by 0.7 and 0.2 ps at FF on two paths of
# one RVT inverter each, from u_delay registers 64 ps early on the tree. A
# path that the swaps above leave under the target takes the RVT flavour of
# its launching register (clock to output 30.6 to 37.1 ps at FF on the
# first), where the register's output keeps the setup reserve. The start
# points are collected before any slack is read, since reading one re-times
# the paths.

proc swap_launching_registers {} {
  global swaps hold_target
  set hold_starts {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_target \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} continue
    lappend hold_starts [get_cells -of_objects $start]
  }
  set register_swaps 0
  foreach cell $hold_starts {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    if {![regexp {^((SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_)L$} [[$inst getMaster] getName] -> stem]} continue
    set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
    if {[get_property $output slack_max] < $::env(TOP_ECO_SETUP_RESERVE)} continue
    set twin [[ord::get_db] findMaster ${stem}R]
    $inst swapMaster $twin
    dict set swaps [$inst getName] [$twin getName]
    incr register_swaps
  }
  puts "ECO: $register_swaps launching registers take the RVT flavour"
}

# ----------------------------------------------------------------------------
# Hold at the launching leaf
# ----------------------------------------------------------------------------
# Detailed routing of run P13 moved clock arrivals from those of global
# routing, up to 17.4 ps earlier at a launching register and 12.6 ps later
# at a capturing one, and left two paths at +3.9 ps at FF whose cells and
# launching registers were RVT already. A path still under the target takes
# the RVT flavour of the leaf buffer that clocks its launching register,
# which delays every register of the leaf. Only a leaf of registers alone,
# none of them a port register, whose registers keep TOP_ECO_HOLD_RESERVE of
# hold at their inputs and TOP_ECO_SETUP_RESERVE of setup at their outputs.

proc swap_launching_leaves {port_registers} {
  global swaps hold_target
  set ports [dict create]
  foreach pin $port_registers { dict set ports [get_full_name $pin] 1 }
  set leaves [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_target \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {[$start is_top_level_port]} continue
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name==CLK"]
    if {$clock_pin eq ""} continue
    set leaf [driver_of $clock_pin]
    dict set leaves [get_full_name $leaf] $leaf
  }
  set leaf_swaps 0
  dict for {name leaf} $leaves {
    set inst [sta::sta_to_db_inst $leaf]
    if {![string match clkbuf_* $name]} continue
    if {![regexp {^(BUFx[0-9]+f?_ASAP7_75t_)L$} [[$inst getMaster] getName] -> stem]} continue
    set output [get_pins -of_objects $leaf -filter "direction==output"]
    set eligible 1
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      set register [get_cells -of_objects $load]
      if {[get_property $load lib_pin_name] ne "CLK" || ![string match SDF* [get_property $register ref_name]] \
            || [dict exists $ports [get_full_name $load]]} {
        set eligible 0
        break
      }
      foreach pin [get_pins -of_objects $register] {
        if {[get_property $pin direction] eq "output"} {
          set slack [get_property $pin slack_max]
          if {$slack ne "INF" && $slack < $::env(TOP_ECO_SETUP_RESERVE)} { set eligible 0 }
        } elseif {[get_property $pin lib_pin_name] ne "CLK"} {
          set slack [get_property $pin slack_min]
          if {$slack ne "INF" && $slack < $::env(TOP_ECO_HOLD_RESERVE)} { set eligible 0 }
        }
      }
      if {!$eligible} break
    }
    if {!$eligible} continue
    set twin [[ord::get_db] findMaster ${stem}R]
    $inst swapMaster $twin
    dict set swaps [$inst getName] [$twin getName]
    incr leaf_swaps
  }
  puts "ECO: $leaf_swaps launching leaves take the RVT flavour"
}

# ----------------------------------------------------------------------------
# Hold by tried leaf swaps
# ----------------------------------------------------------------------------
# A path still under the target tries the RVT flavour of its launching leaf,
# then the SLVT flavour of its capturing leaf, on the same kind of leaf as
# above. A swap stays only where the path gains, the least hold slack over
# the path and every other pin of the leaf's registers rises, no such pin
# falls below the lesser of its own slack and TOP_ECO_LEAF_HOLD_FLOOR in
# hold or TOP_ECO_SETUP_RESERVE in setup, and neither of the design's worst
# slacks falls; else the leaf gets its master back.

proc leaf_register_pins {leaf ports} {
  set output [get_pins -of_objects $leaf -filter "direction==output"]
  set pins {}
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
    set register [get_cells -of_objects $load]
    if {[get_property $load lib_pin_name] ne "CLK" || ![string match SDF* [get_property $register ref_name]] \
          || [dict exists $ports [get_full_name $load]]} {
      return {}
    }
    foreach pin [get_pins -of_objects $register] {
      if {[get_property $pin lib_pin_name] ne "CLK"} { lappend pins $pin }
    }
  }
  return $pins
}

# The timer's worst slack drifts from its paths' over many swaps (-735.6 ps
# against +18.4 ps on a test of these swaps on the routed tile), so the
# worst path of each group is searched for each time
proc worst_path_slack {delay} {
  set worst INF
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "INF" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc slack_or_reserve {slack reserve} {
  if {$slack eq "INF" || $slack > $reserve} { return $reserve }
  return $slack
}

proc try_leaf_swap {leaf flavour endpoint ports} {
  global swaps
  set name [get_full_name $leaf]
  set inst [sta::sta_to_db_inst $leaf]
  if {![string match clkbuf_* $name]} { return 0 }
  set master [$inst getMaster]
  if {![regexp {^(BUFx[0-9]+f?_ASAP7_75t_)L$} [$master getName] -> stem]} { return 0 }
  set pins [leaf_register_pins $leaf $ports]
  if {$pins eq {}} { return 0 }
  set floor $::env(TOP_ECO_LEAF_HOLD_FLOOR)
  set reserve $::env(TOP_ECO_SETUP_RESERVE)

  set path_before [get_property $endpoint slack_min]
  set least_before $path_before
  set before [dict create]
  foreach pin $pins {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    dict set before [get_full_name $pin] [list $hold $setup]
    if {$hold ne "INF" && $hold < $least_before} { set least_before $hold }
  }
  set worst_hold_before [worst_path_slack min]
  set worst_setup_before [worst_path_slack max]

  $inst swapMaster [[ord::get_db] findMaster $stem$flavour]
  set path_after [get_property $endpoint slack_min]
  set least_after $path_after
  set refusal ""
  foreach pin $pins {
    lassign [dict get $before [get_full_name $pin]] hold setup
    set hold_after [get_property $pin slack_min]
    set setup_after [get_property $pin slack_max]
    if {$hold_after ne "INF" && $hold_after < $least_after} { set least_after $hold_after }
    if {$hold_after ne "INF" && $hold_after < [slack_or_reserve $hold $floor]} {
      set refusal "hold [format %.2f $hold_after] ps at [get_full_name $pin]"
    }
    if {$setup_after ne "INF" && $setup_after < [slack_or_reserve $setup $reserve]} {
      set refusal "setup [format %.2f $setup_after] ps at [get_full_name $pin]"
    }
  }
  set worst_hold_after [worst_path_slack min]
  set worst_setup_after [worst_path_slack max]
  if {$path_after <= $path_before} {
    set refusal "path [format %.2f $path_before] to [format %.2f $path_after] ps"
  } elseif {$least_after <= $least_before} {
    set refusal "least hold [format %.2f $least_before] to [format %.2f $least_after] ps"
  } elseif {$worst_hold_after < $worst_hold_before} {
    set refusal "worst hold [format %.2f $worst_hold_before] to [format %.2f $worst_hold_after] ps"
  } elseif {$worst_setup_after < $worst_setup_before} {
    set refusal "worst setup [format %.2f $worst_setup_before] to [format %.2f $worst_setup_after] ps"
  }
  if {$refusal ne ""} {
    $inst swapMaster $master
    puts "ECO: leaf $name to $flavour refused, $refusal"
    return 0
  }
  dict set swaps [$inst getName] [[$inst getMaster] getName]
  puts "ECO: leaf $name to $flavour, [get_full_name $endpoint]\
    [format %.2f $path_before] to [format %.2f $path_after] ps"
  return 1
}

proc try_leaf_swaps {port_registers} {
  global hold_target
  set ports [dict create]
  foreach pin $port_registers { dict set ports [get_full_name $pin] 1 }
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_target \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {[$start is_top_level_port] || [$end is_top_level_port]} continue
    lappend candidates [list $start $end]
  }
  set leaf_swaps 0
  foreach candidate $candidates {
    lassign $candidate start end
    set sides {}
    foreach {pin flavour} [list $start R $end SL] {
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name==CLK"]
      if {$clock_pin ne ""} { lappend sides [driver_of $clock_pin] $flavour }
    }
    foreach {leaf flavour} $sides {
      if {[get_property $end slack_min] >= $hold_target} break
      incr leaf_swaps [try_leaf_swap $leaf $flavour $end $ports]
    }
  }
  puts "ECO: $leaf_swaps leaves swapped on trial"
}

# ----------------------------------------------------------------------------
# Repair in each mode
# ----------------------------------------------------------------------------
# The functional mode first, with setup, then the shift mode for hold alone,
# whose sign-off reads hold at FF as the functional mode's

swap_rounds 1
swap_launching_registers
swap_launching_leaves $port_registers
try_leaf_swaps $port_registers
report_worst_slack -min -digits 1
read_constraints constraints/tucana_mic_shift.sdc
report_worst_slack -min -digits 1
swap_rounds 0
swap_launching_registers
report_worst_slack -min -digits 1
read_constraints constraints/tucana_mic_func.sdc

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# Slew misses are reported only; their drivers keep their flavour.

report_check_types -max_slew -violators > $reports/7_eco_slew.txt

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "ECO: worst path slack, setup [format %.2f [worst_path_slack max]] ps,\
  hold [format %.2f [worst_path_slack min]] ps"
report_port_skew "after the ECO" $port_registers

set file [open $build/7_eco_swaps.txt w]
dict for {name master} [dict merge $clock_swaps $swaps] {
  puts $file "$name $master"
}
close $file
puts "ECO: [dict size $swaps] cells swapped"
