# ============================================================================
# port_clocks.tcl  Clock arrivals of the top's port registers
# ============================================================================
# Sourced by the tree and ECO stages once the clocks are propagated. The
# port registers are those that capture eq_data and eq_valid or launch the
# fec outputs, as the specification's port skew counts them.

# Latest clock arrival at a register's clock pin, that of the slow corner
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  return [expr {[$path arrival] * 1e12}]
}

# Clock pins of the registers that capture eq_data and eq_valid
proc input_register_clocks {} {
  set clock_pins {}
  set inputs [get_ports -quiet {eq_data[*] eq_valid}]
  foreach path_end [find_timing_paths -from $inputs -path_delay max -slack_max 1e30 \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path_end endpoint]]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name==CLK"]
    if {[llength $clock_pin]} { dict set clock_pins [get_full_name $clock_pin] $clock_pin }
  }
  return $clock_pins
}

proc port_register_clocks {} {
  set clock_pins [input_register_clocks]
  set outputs [get_ports -quiet {fec_data[*] fec_dec[*] fec_valid}]
  foreach path_end [find_timing_paths -to $outputs -path_delay max -slack_max 1e30 \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} continue
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name==CLK"]
    if {[llength $clock_pin]} { dict set clock_pins [get_full_name $clock_pin] $clock_pin }
  }
  return [dict values $clock_pins]
}

# Clock pins of the clk registers that capture scan_in or launch scan_out,
# the scan ports' retiming registers, which sign-off counts among the port
# registers in func; run P12 read three at scan_in[36] to [38] 52.6 ps
# after the mean
proc scan_port_register_clocks {} {
  set clock_pins {}
  foreach path_end [find_timing_paths -from [get_ports -quiet {scan_in[*]}] -path_delay max \
                      -slack_max 1e30 -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path_end endpoint_clock]] ne "clk"} continue
    set cell [get_cells -of_objects [get_property $path_end endpoint]]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name==CLK"]
    if {[llength $clock_pin]} { dict set clock_pins [get_full_name $clock_pin] $clock_pin }
  }
  foreach path_end [find_timing_paths -to [get_ports -quiet {scan_out[*]}] -path_delay max \
                      -slack_max 1e30 -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {[get_property $start is_port]} continue
    if {[get_full_name [get_property $path_end startpoint_clock]] ne "clk"} continue
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name==CLK"]
    if {[llength $clock_pin]} { dict set clock_pins [get_full_name $clock_pin] $clock_pin }
  }
  return [dict values $clock_pins]
}

# Port skew as sign-off measures it: each register's clock latency at SS,
# midway between early and late, less the mean of every register of clk as
# they are now. Returns the mean and a dictionary of skews by pin name.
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
  set worst_name ""
  set late 0
  set reserve 0
  dict for {name skew} $skews {
    if {abs($skew) > abs($worst)} {
      set worst $skew
      set worst_name $name
    }
    if {abs($skew) > $::env(TOP_PORT_SKEW_LIMIT)} { incr late }
    if {abs($skew) > $::env(TOP_PORT_SKEW_RESERVE)} { incr reserve }
  }
  puts [format "Port skew %s, %d registers, worst %.1f ps at %s from the mean of %.1f ps at SS, %d beyond %s ps, %d beyond %s ps" \
    $label [llength $registers] $worst $worst_name $mean $late $::env(TOP_PORT_SKEW_LIMIT) \
    $reserve $::env(TOP_PORT_SKEW_RESERVE)]
}

proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
}
