# ============================================================================
# Makefile  Builds, places and checks Tucana-MIC
# ============================================================================
# Run from the project root. Build output goes under build/.

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME PYTHON_EXE

.PHONY: all
all: tile-place

include flow/mic_tile/rules.mk
include flow/tucana_mic/rules.mk

# ============================================================================
# Continuous integration
# ============================================================================
# Bench, mutants and the tile flow run side by side, then the early sign-off
# of each level: the tile on its placed database, the top on its netlist.
CI_OUT     = build/ci
CI_THREADS = 6

# The top's early run takes the provisional tile views. Each view is named on
# the command line, since this make exports the tile flow's own.
CI_TILE_VIEWS = TILE_VIEWS=$(PROVISIONAL_TILE_VIEWS) \
  TILE_LEF=$(PROVISIONAL_TILE_VIEWS)/mic_tile.lef \
  TILE_LIB_SLOW=$(PROVISIONAL_TILE_VIEWS)/mic_tile_slow.lib \
  TILE_LIB_TYPICAL=$(PROVISIONAL_TILE_VIEWS)/mic_tile_typical.lib \
  TILE_LIB_FAST=$(PROVISIONAL_TILE_VIEWS)/mic_tile_fast.lib

.PHONY: ci ci-function ci-flow

ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

ci-function:
	nice -n 5 signoff run signoff/tucana_mic.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
	  --out $(CI_OUT)/tucana_mic_function
	nice -n 5 signoff run signoff/mic_tile.toml --only lock,design,bench,coverage -j $(CI_THREADS) \
	  --out $(CI_OUT)/mic_tile_function

ci-flow: ci-tile
	nice -n 5 signoff run signoff/mic_tile.toml --early $(TILE_BUILD)/5_place.odb \
	  --out $(CI_OUT)/mic_tile_early
	$(MAKE) --no-print-directory top-synth $(CI_TILE_VIEWS)
	nice -n 5 signoff run signoff/tucana_mic.toml --early $(TOP_BUILD)/1_synth.v \
	  -D tile_views=$(PROVISIONAL_TILE_VIEWS) --out $(CI_OUT)/tucana_mic_early

# ============================================================================
# Sign-off
# ============================================================================
# Each level to GDS and its views, the installed sign-off of the tile and
# then the top, and the project's own checks. The tile's run must pass
# before the top's check 'levels' can. SIGNOFF_FLAGS=--record adds each
# run's figures to runs/signoff.csv.
SIGNOFF_THREADS = 6
SIGNOFF_FLAGS  ?=
CHECK_CPUS      = 0-6
TILE_FINAL_NETLIST = $(TILE_ORFS_RESULTS)/6_final.v
TOP_FINAL_NETLIST  = $(TOP_ORFS_RESULTS)/6_final.v

.PHONY: signoff signoff-tile signoff-top checks-tile checks-top handoff

signoff: signoff-tile signoff-top checks-tile checks-top

signoff-tile: tile-views
	nice -n 5 signoff run signoff/mic_tile.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-top: top-views-final signoff-tile
	nice -n 5 signoff run signoff/tucana_mic.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

CHECK_OPENROAD = taskset -c $(CHECK_CPUS) nice openroad -exit -no_init -no_splash -threads 2
CHECK_STA      = taskset -c $(CHECK_CPUS) nice sta -no_splash -threads 2 -exit
TILE_SIGNOFF   = build/signoff/mic_tile
TOP_SIGNOFF    = build/signoff/tucana_mic

checks-tile: tile-views
	mkdir -p build/checks
	taskset -c $(CHECK_CPUS) nice $(PYTHON_EXE) scripts/scan_shift.py --top mic_tile \
	  --netlist $(TILE_FINAL_NETLIST) --clock clk --reset-low rst_n --out build/checks/scan_tile
	taskset -c $(CHECK_CPUS) nice $(PYTHON_EXE) scripts/reset_xcheck.py --out build/checks/reset_rtl
	CHECK_DB=$(TILE_FINAL).odb $(CHECK_OPENROAD) scripts/check_slvt.tcl
	CHECK_DB=$(TILE_FINAL).odb CHECK_SLICE_MAP=$(TILE_FLOW)/slice_map.tsv \
	  $(CHECK_OPENROAD) scripts/check_slices.tcl

# The tile's feed check takes the tile's power from its own sign-off run
checks-top: top-views-final signoff-top
	mkdir -p build/checks
	taskset -c $(CHECK_CPUS) nice $(PYTHON_EXE) scripts/scan_shift.py --top tucana_mic \
	  --netlist $(TOP_FINAL_NETLIST) --netlist $(TILE_FINAL_NETLIST) \
	  --model tb/fakeram7_64x256.v --clock clk --clock pclk --reset-low rst_n --reset-low presetn \
	  --block mic_tile --out build/checks/scan_top
	CHECK_DB=$(TOP_FINAL).odb $(CHECK_OPENROAD) scripts/check_slvt.tcl
	CHECK_DB=$(TOP_FINAL).odb $(CHECK_OPENROAD) scripts/check_channels.tcl
	CHECK_TILE_DB=$(TILE_FINAL).odb CHECK_TOP_DB=$(TOP_FINAL).odb CHECK_IR_DIR=build/checks/ir \
	  CHECK_TILE_MW=$$($(PYTHON_EXE) -c "import json; print(json.load(open('$(TILE_SIGNOFF)/report.json'))['figures']['power_mw'])") \
	  $(CHECK_OPENROAD) scripts/check_ir.tcl
	for mode in func shift; do for corner in SS FF; do \
	  FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v FLAT_TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v \
	  FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef FLAT_TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$$corner.spef \
	  FLAT_TOP_REPORT=$(TOP_SIGNOFF)/report.json \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORT=build/checks/flat_$${mode}_$$corner.rpt \
	    $(CHECK_STA) scripts/flat_timing.tcl > build/checks/flat_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 build/checks/flat_$${mode}_$$corner.log; exit 1; }; \
	  tail -1 build/checks/flat_$${mode}_$$corner.log; done; done

# Clock insertion delay at every register of the flat design, in each mode
# at each corner; every run reports before a failure stops the target
.PHONY: checks-clocks

checks-clocks: signoff-top
	mkdir -p build/checks
	failed=0; for mode in func shift; do for corner in SS TT FF; do \
	  log=build/checks/clock_arrival_$${mode}_$$corner.log; \
	  if FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v FLAT_TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v \
	     FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef FLAT_TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$$corner.spef \
	     FLAT_TOP_REPORT=$(TOP_SIGNOFF)/report.json FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	     ARRIVAL_REPORT=build/checks/clock_arrival_$${mode}_$$corner.rpt \
	     ARRIVAL_LIST=build/checks/clock_arrival_$${mode}_$$corner.tsv \
	     $(CHECK_STA) scripts/clock_arrival.tcl > $$log 2>&1; \
	  then tail -1 $$log; else tail -3 $$log; failed=1; fi; done; done; exit $$failed

# ============================================================================
# Hand-off views
# ============================================================================
HANDOFF = build/handoff

handoff: tile-views top-views-final
	mkdir -p $(HANDOFF)/mic_tile $(HANDOFF)/tucana_mic
	cp $(TILE_FINAL).gds $(TILE_FINAL).v $(TILE_FINAL).spef $(TILE_VIEWS_OUT) $(HANDOFF)/mic_tile/
	cp constraints/mic_tile_func.sdc constraints/mic_tile_shift.sdc $(TILE_FLOW)/ports.tcl $(HANDOFF)/mic_tile/
	cp $(TOP_FINAL).gds $(TOP_FINAL).v $(TOP_FINAL).spef $(TOP_VIEWS_OUT) $(HANDOFF)/tucana_mic/
	cp constraints/tucana_mic_func.sdc constraints/tucana_mic_shift.sdc $(HANDOFF)/tucana_mic/
