# ============================================================================
# eco.tcl  Flavour swaps on the routed mic_tile, chosen on extracted timing
# ============================================================================

set build   $::env(TILE_BUILD)
set reports $build/reports
read_db $build/7_access.odb
set block [ord::get_db_block]

source flow/common/read_corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set swaps [dict create]

# ----------------------------------------------------------------------------
# Output port buffers
# ----------------------------------------------------------------------------
# The outputs that the top registers hold their data 60 ps after the clock,
# and their LVT port buffers left that hold a few ps short at FF on the
# extracted layout. The same cells in RVT have the same layout and slower
# edges, so the swap needs no routing.

foreach port [get_ports $::env(TILE_ECO_HOLD_PORTS)] {
  set bterm [$block findBTerm [get_full_name $port]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF.*_ASAP7_75t_)L$} $master -> stem]} continue
    set twin [[ord::get_db] findMaster ${stem}R]
    $inst swapMaster $twin
    dict set swaps [$inst getName] [$twin getName]
  }
}
puts "ECO: [dict size $swaps] output port buffers swapped from LVT to RVT"

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# Each corner reads the extracted parasitics from SPEF, as sign-off does.
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find when they are read, so they are read once the
# parasitics are, and the parasitics again after them, since the timer
# keeps the reduced model of each net from before a later set_load.
# Extraction drops the router's patches from the database that it reads,
# so the swaps are applied to a fresh copy of the routed database below.

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/7_eco.spef
read_spef -corner slow $build/7_eco.spef
read_spef -corner fast $build/7_eco.spef
set ::clock_tree_built 1
read_sdc constraints/mic_tile_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $build/7_eco.spef
read_spef -corner fast $build/7_eco.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Port register skew
# ----------------------------------------------------------------------------
# The base keeps every port register within TILE_PORT_SKEW_RESERVE of the
# mean at SS, under the specification's limit, for the clock loads of later
# metal-only changes. Run T11's sign-off read the output registers of lane 3
# and out_valid_q 42.2 ps after the mean, on one late leaf buffer of the
# tree stage. The leaf buffer of each port register later than
# TILE_ECO_PORT_SKEW_RESERVE after the mean takes the SLVT flavour, which
# shares the layout.

# Clock pins of the registers that capture an input or launch an output;
# clock gates are no sinks of the tree and are left out, as sign-off does
proc port_register_clocks {} {
  set clock_pins {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                      -slack_max 1e30 -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name==CLK"]
    if {[llength $clock_pin]} { dict set clock_pins [get_full_name $clock_pin] $clock_pin }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
                      -slack_max 1e30 -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} continue
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name==CLK"]
    if {[llength $clock_pin]} { dict set clock_pins [get_full_name $clock_pin] $clock_pin }
  }
  return [dict values $clock_pins]
}

# Each register's clock latency at SS, midway between early and late, less
# the mean of every register, as sign-off measures port skew
proc port_skews {registers} {
  lassign [::clock_arrival::measure clk] name pins means
  set latency [dict create]
  dict for {pin corners} $pins {
    dict set latency [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
  }
  set mean [expr {[dict get $means slow] * 1e12}]
  set skews [dict create]
  foreach pin $registers {
    dict set skews [get_full_name $pin] [expr {[dict get $latency [get_full_name $pin]] - $mean}]
  }
  return [list $mean $skews]
}

proc report_port_skew {label registers} {
  lassign [port_skews $registers] mean skews
  set worst 0
  set late 0
  set reserve 0
  dict for {name skew} $skews {
    if {abs($skew) > abs($worst)} { set worst $skew }
    if {abs($skew) > $::env(TILE_PORT_SKEW_LIMIT)} { incr late }
    if {abs($skew) > $::env(TILE_PORT_SKEW_RESERVE)} { incr reserve }
  }
  puts [format "Port skew %s, %d registers, worst %.1f ps from the mean of %.1f ps at SS, %d beyond %s ps, %d beyond %s ps" \
    $label [llength $registers] $worst $mean $late $::env(TILE_PORT_SKEW_LIMIT) \
    $reserve $::env(TILE_PORT_SKEW_RESERVE)]
}

set port_registers [port_register_clocks]
report_port_skew before $port_registers

set leaves [dict create]
lassign [port_skews $port_registers] mean skews
foreach pin $port_registers {
  if {[dict get $skews [get_full_name $pin]] < $::env(TILE_ECO_PORT_SKEW_RESERVE)} continue
  set net [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
  if {![regexp {^clkbuf_} [get_full_name $driver]]} continue
  dict set leaves [get_full_name $driver] $driver
}
set clock_swaps 0
dict for {name cell} $leaves {
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {^(BUFx[0-9]+f?_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} continue
  set twin [[ord::get_db] findMaster ${stem}SL]
  $inst swapMaster $twin
  dict set swaps [$inst getName] [$twin getName]
  incr clock_swaps
}
puts "ECO: $clock_swaps port register leaf buffers take the SLVT flavour"
report_port_skew "after the clock swaps" $port_registers

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Flat timing read hold inside a tile of run P13 up to 6.9 ps worse than the
# tile alone (+5.67 ps at FF on a path that run T11 read at +12.5 ps), so
# every path is repaired up to TILE_ECO_HOLD_TARGET at FF. The cells
# of each path under it take the RVT flavour where their output keeps
# TILE_ECO_SETUP_RESERVE of setup slack, and then its launching register.
# Clock tree cells, delay cells and macros keep their masters.

proc flavour_twin {inst flavour} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem current]} {
    return ""
  }
  if {$current eq $flavour} {
    return ""
  }
  if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP|HB)} $master]} {
    return ""
  }
  if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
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

proc hold_paths {} {
  return [find_timing_paths -path_delay min -corner fast -slack_max $::env(TILE_ECO_HOLD_TARGET) \
            -group_path_count 1000 -endpoint_path_count 1]
}

# Each round collects the cells of every path first, since a swap
# invalidates the paths that the timer returned
for {set round 0} {$round < $::env(TILE_ECO_ROUNDS)} {incr round} {
  set hold_cells {}
  foreach path_end [hold_paths] {
    lappend hold_cells {*}[path_instances $path_end]
  }
  set changed 0
  foreach entry $hold_cells {
    lassign $entry cell inst
    set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
    if {$output eq "" || [get_property $output slack_max] < $::env(TILE_ECO_SETUP_RESERVE)} continue
    set twin [flavour_twin $inst R]
    if {$twin eq "" || $twin eq "NULL"} continue
    $inst swapMaster $twin
    dict set swaps [$inst getName] [$twin getName]
    incr changed
  }
  puts "ECO: round $round, $changed hold swaps"
  if {$changed == 0} break
}

# The start points are collected before any slack is read, since reading
# one re-times the paths
set hold_starts {}
foreach path_end [hold_paths] {
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} continue
  lappend hold_starts [get_cells -of_objects $start]
}
set register_swaps 0
foreach cell [lsort -unique $hold_starts] {
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {^((SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_)L$} [[$inst getMaster] getName] -> stem]} continue
  set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
  if {[get_property $output slack_max] < $::env(TILE_ECO_SETUP_RESERVE)} continue
  set twin [[ord::get_db] findMaster ${stem}R]
  $inst swapMaster $twin
  dict set swaps [$inst getName] [$twin getName]
  incr register_swaps
}
puts "ECO: $register_swaps launching registers take the RVT flavour"

# ----------------------------------------------------------------------------
# Output port registers
# ----------------------------------------------------------------------------
# Flat timing read the paths from a tile's output registers to the top's
# registers 5.3 ps worse than the top alone did (run P13, lane 6 of tile 3,
# +3.68 against +8.97 ps at FF), whatever the tile's own output hold. Every
# register that launches an output with a hold budget takes the RVT flavour
# where its output keeps TILE_ECO_SETUP_RESERVE, which slows its clock to
# output at FF by about 6 ps.

set output_starts {}
foreach path_end [find_timing_paths -to [get_ports $::env(TILE_ECO_HOLD_PORTS)] -path_delay min \
                    -corner fast -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port]} continue
  lappend output_starts [get_full_name [get_cells -of_objects $start]]
}
set output_swaps 0
foreach name [lsort -unique $output_starts] {
  set cell [get_cells $name]
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {^((SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_)L$} [[$inst getMaster] getName] -> stem]} continue
  set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
  if {[get_property $output slack_max] < $::env(TILE_ECO_SETUP_RESERVE)} continue
  set twin [[ord::get_db] findMaster ${stem}R]
  $inst swapMaster $twin
  dict set swaps [$inst getName] [$twin getName]
  incr output_swaps
}
puts "ECO: $output_swaps output port registers take the RVT flavour"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The parasitics are read again, since this session's timing of the swapped
# cells' nets drifted from their extracted values: T11's routed tile read
# setup -847.8 ps here after the swaps, and +15.1 ps read afresh.
read_spef -corner slow $build/7_eco.spef
read_spef -corner fast $build/7_eco.spef
set outputs [get_ports $::env(TILE_ECO_HOLD_PORTS)]
report_checks -path_delay min -corner fast -to $outputs -digits 1 > $reports/7_eco_hold.txt
report_checks -path_delay max -corner slow -to $outputs -digits 1 > $reports/7_eco_setup.txt
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_port_skew "after the ECO" $port_registers

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# The swaps go onto a fresh copy of the routed database, which keeps the
# router's patches

set routed [odb::dbDatabase_create]
odb::read_db $routed $build/7_access.odb
set routed_block [[$routed getChip] getBlock]
dict for {name master} $swaps {
  [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
odb::write_db $routed $build/7_eco.odb
puts "ECO: [dict size $swaps] cells swapped"
