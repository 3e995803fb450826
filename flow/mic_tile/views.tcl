# ============================================================================
# views.tcl  Abstract and timing view of mic_tile for one corner
# ============================================================================
#
# One corner a session: with several loaded, each view gets the slow
# clock-to-output. The views' constraints leave out the port driver, which
# write_timing_model would count into every arc.
#
# write_timing_model gives each input one setup and one hold value, at the
# transitions that the constraints set, and leaves out the derates, which a
# derate at the top cannot put back into a check value. Its clock to output
# arcs see one clock transition. The top drives the eight tiles' clock pins
# at 50 to 168 ps and their inputs at up to 560 ps (run P15, SS). This
# session therefore writes
#
#   VIEW_OUT/model_K.lib   the tool's view at clock transition K of the grid
#   VIEW_OUT/checks.tsv    setup and hold of every input, derated, at each
#                          clock and data transition of the grid
#   VIEW_OUT/outputs.tsv   early and late clock to output arrival of every
#                          output at each clock transition and load
#
# and table_views.py joins them into one view whose arcs the top reads at
# each tile's own transitions. The slow view's clock to output arcs are the
# late arrivals, for setup; the typical and fast views' the early ones, for
# hold, which binds there. A check value comes from the worst path from
# the input with zero input delay and no uncertainty: setup is the period
# less the setup slack, hold the negated hold slack. The derates are the
# top's on-chip variation (TILE_VIEW_DERATE, early and late). Timed at the
# grid's first point without derates, every value must equal the tool's
# own (calibration.tsv, which table_views.py compares).

set results $::env(TILE_BUILD)/results/asap7/mic_tile/base
set corner  $::env(TILE_VIEW_CORNER)
set out     $::env(VIEW_OUT)
set clock_transitions $::env(TILE_VIEW_CLOCK_TRANSITIONS)
set data_transitions  $::env(TILE_VIEW_DATA_TRANSITIONS)
lassign $::env(TILE_VIEW_DERATE) early_derate late_derate
file mkdir $out
read_db $results/6_final.odb

set liberty_corner [dict get {slow SS typical TT fast FF} $corner]
source flow/common/read_liberty.tcl
set ::clock_tree_built 1
read_sdc constraints/mic_tile_views.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
set_clock_latency -source 0 [all_clocks]

set clock_port  [get_ports clk]
set data_inputs [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
set period [get_property [get_clocks clk] period]
puts "views: corner $corner, [llength $data_inputs] data inputs, period $period ps"

proc set_derates {early late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early $kind $early
    set_timing_derate -late  $kind $late
  }
}

# ----------------------------------------------------------------------------
# Tool's views at each clock transition
# ----------------------------------------------------------------------------
set_input_transition [lindex $data_transitions 0] [get_ports $data_inputs]
set index 0
foreach clock_transition $clock_transitions {
  set_input_transition $clock_transition $clock_port
  write_timing_model -library_name mic_tile_$corner $out/model_$index.lib
  incr index
}

# ----------------------------------------------------------------------------
# Check values
# ----------------------------------------------------------------------------
set_input_delay 0 -clock clk [get_ports $data_inputs]

# {setup_rise setup_fall hold_rise hold_fall} of one input, empty where no
# register checks it
proc check_values {name} {
  set values {}
  foreach side {max min} {
    foreach edge {rise fall} {
      set worst ""
      foreach path_end [find_timing_paths -${edge}_from [get_ports $name] -path_delay $side \
                          -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        lappend values ""
      } elseif {$side eq "max"} {
        lappend values [format %.5f [expr {$::period - $worst}]]
      } else {
        lappend values [format %.5f [expr {-$worst}]]
      }
    }
  }
  return $values
}

# Calibration against the tool at the grid's first point, without derates
set_derates 1.0 1.0
set_input_transition [lindex $clock_transitions 0] $clock_port
set calibration [dict create]
foreach name $data_inputs {
  dict set calibration $name [check_values $name]
}
set stream [open $out/calibration.tsv w]
dict for {name values} $calibration {
  puts $stream [join [list $name {*}$values] \t]
}
close $stream

set_derates $early_derate $late_derate
set stream [open $out/checks.tsv w]
puts $stream [join {input clock_transition data_transition setup_rise setup_fall hold_rise hold_fall} \t]
foreach clock_transition $clock_transitions {
  set_input_transition $clock_transition $clock_port
  foreach data_transition $data_transitions {
    set_input_transition $data_transition [get_ports $data_inputs]
    foreach name $data_inputs {
      puts $stream [join [list $name $clock_transition $data_transition {*}[check_values $name]] \t]
    }
  }
}
close $stream

# ----------------------------------------------------------------------------
# Clock to output arrivals
# ----------------------------------------------------------------------------
# The tool's clock to output arcs are the late arrivals, which the top also
# reads for hold. Each output's early and late arrival and transition, rise
# and fall, without derates, at each clock transition and load of the grid.
set outputs [all_outputs]
set_output_delay 0 -clock clk $outputs
set_derates 1.0 1.0
set stream [open $out/outputs.tsv w]
puts $stream [join {output clock_transition load analysis edge arrival transition} \t]
foreach clock_transition $clock_transitions {
  set_input_transition $clock_transition $clock_port
  foreach load $::env(TILE_VIEW_LOADS) {
    set_load $load $outputs
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_to $outputs -path_delay min_max \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path_end endpoint]]
        if {[[get_property $path_end startpoint] is_top_level_port]} {
          puts "views: output $name is reached from input [get_full_name [get_property $path_end startpoint]]"
          exit 1
        }
        set analysis [$path_end min_max]
        set arrival [get_property [lindex [get_property $path_end points] end] arrival]
        set transition [get_property [get_ports $name] slew_${analysis}_$edge]
        puts $stream [join [list $name $clock_transition $load $analysis $edge \
          [format %.5f $arrival] [format %.5f $transition]] \t]
      }
    }
  }
}
close $stream
puts "views: [llength $clock_transitions] clock and [llength $data_transitions] data transitions written to $out"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/mic_tile.lef
}
