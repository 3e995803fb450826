# ============================================================================
# config.mk  Synthesis settings of the tile mic_tile
# ============================================================================

export DESIGN_NAME     = mic_tile
export DESIGN_NICKNAME = mic_tile
export PLATFORM        = asap7

export VERILOG_FILES = $(sort $(wildcard rtl/mic_tile*.v)) rtl/mic_clock_gate.v
export SDC_FILE      = constraints/mic_tile_func.sdc

# Slow corner, the one that sets the clock
export CORNER = WC

# The first flavour gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and the ABC pass inside synth gave slow
# arithmetic at this size, so the adders are left to the ABC speed script.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0

# Flat synthesis keeps the register names that the slice map matches
export SYNTH_HIERARCHICAL = 0
