# ============================================================================
# config.mk  Synthesis settings of the top tucana_mic
# ============================================================================

export DESIGN_NAME     = tucana_mic
export DESIGN_NICKNAME = tucana_mic
export PLATFORM        = asap7

# The tile is a hard macro, known by its Liberty view, so its RTL is left out
TOP_VERILOG         ?= $(filter-out rtl/mic_tile%.v,$(sort $(wildcard rtl/*.v)))
export VERILOG_FILES = $(TOP_VERILOG)
export SDC_FILE      = constraints/tucana_mic_func.sdc

# Macros: the tile's views, whose paths come from settings.mk, and the SRAM
export ADDITIONAL_LEFS = $(TILE_LEF) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Slow corner, the one that sets the clock
export CORNER = WC

# The first flavour gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and the ABC pass inside synth give slow
# arithmetic at this size, so the estimator's adders and multiplies are left
# to the ABC speed script.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0
export ABC_CLOCK_PERIOD_IN_PS = 941

# Flat synthesis keeps the register names that the constraints match
export SYNTH_HIERARCHICAL = 0
