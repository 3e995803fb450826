# ============================================================================
# synth.mk  Patched copy and resynthesis of the estimate hold ECO
# ============================================================================
# Included by the root Makefile after the top's rules and run from the
# project root. The released rtl/, model/, tb/ and tests/cases/ stay as they
# are. The patches of the ECO apply to a copy under build/, and the copy's
# RTL is synthesized with the top's own settings for equivalence and for the
# netlist patch.

HOLD_FLOW  := flow/tucana_mic_hold
HOLD_ECO   := eco/estimate_hold
export HOLD_COPY  ?= build/eco/estimate_hold
export HOLD_BUILD ?= build/tucana_mic_hold
HOLD_CPUS  ?= $(TOP_CPUS)

HOLD_PREP_STAGE = taskset -c $(HOLD_CPUS) flow/common/run_stage.sh $(HOLD_BUILD)
HOLD_ORFS       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(HOLD_BUILD) FLOW_VARIANT=base \
  NUM_CORES=$(TOP_THREADS) "DONT_USE_CELLS=$(TOP_DONT_USE)" "TOP_VERILOG=$(HOLD_VERILOG)"
HOLD_ORFS_RESULTS = $(HOLD_BUILD)/results/asap7/tucana_mic/base

.PHONY: hold-copy hold-synth hold-orfs-synth

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# Keyed on the patches, the script and every released file that it copies.
# The copy is made afresh, so that no file of an older patch stays behind.
HOLD_PATCHES  = $(HOLD_ECO)/rtl.patch $(HOLD_ECO)/model.patch $(HOLD_ECO)/tb.patch
HOLD_RELEASED = $(sort $(shell find rtl model tb tests/cases -type f ! -path '*/__pycache__/*'))
HOLD_COPY_OUT = $(HOLD_COPY)/rtl/tucana_mic.v $(HOLD_COPY)/model/tucana_mic.py \
  $(HOLD_COPY)/tb/tucana_mic_tb.sv $(HOLD_COPY)/tests/cases/stimulus.hex

hold-copy:
	$(HOLD_PREP_STAGE) 0_copy "" "$(HOLD_COPY_OUT)" \
	  "$(HOLD_PATCHES) $(HOLD_ECO)/apply.sh $(HOLD_RELEASED)" "HOLD_COPY" -- \
	  sh -c 'rm -rf $(HOLD_COPY) && bash $(HOLD_ECO)/apply.sh $(HOLD_COPY)'

# ----------------------------------------------------------------------------
# Resynthesis
# ----------------------------------------------------------------------------
# The top's synthesis (config.mk, SDC, flavours and the tile's views) on the
# copy's RTL. The key holds the copy's RTL itself rather than the copy's
# key, so that a change of the bench or model patch alone resynthesizes
# nothing and leaves the ECO stage up to date.
HOLD_VERILOG      = $(filter-out $(HOLD_COPY)/rtl/mic_tile%.v,$(sort $(wildcard $(HOLD_COPY)/rtl/*.v)))
HOLD_SYNTH_INPUTS = $(HOLD_VERILOG) constraints/tucana_mic_func.sdc $(TOP_FLOW)/config.mk \
  $(TILE_LEF) $(TILE_LIB_SLOW)

hold-synth: hold-copy $(if $(filter $(PROVISIONAL_TILE_VIEWS)/%,$(TILE_LEF)),top-views,tile-views)
	$(HOLD_PREP_STAGE) 1_synth "" "$(HOLD_BUILD)/1_synth.odb $(HOLD_BUILD)/1_synth.v" \
	  "$(HOLD_SYNTH_INPUTS)" "TOP_DONT_USE ASAP7_USE_VT" -- \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) hold-orfs-synth

hold-orfs-synth:
	test -n "$(HOLD_VERILOG)"
	$(HOLD_ORFS) clean_synth
	$(HOLD_ORFS) synth
	cp $(HOLD_ORFS_RESULTS)/1_synth.odb $(HOLD_BUILD)/1_synth.odb
	cp $(HOLD_ORFS_RESULTS)/1_2_yosys.v $(HOLD_BUILD)/1_synth.v
	mkdir -p $(HOLD_BUILD)/reports
	cp $(HOLD_BUILD)/reports/asap7/tucana_mic/base/synth_stat.txt $(HOLD_BUILD)/reports/1_synth_stat.txt
