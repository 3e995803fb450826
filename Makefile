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

.PHONY: ci ci-function ci-flow

ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

ci-function:
	nice -n 5 signoff run signoff/tucana_mic.toml --only lock,design,bench,mutants -j $(CI_THREADS) \
	  --out $(CI_OUT)/tucana_mic_function
	nice -n 5 signoff run signoff/mic_tile.toml --only lock,design,bench -j $(CI_THREADS) \
	  --out $(CI_OUT)/mic_tile_function

ci-flow: ci-tile
	nice -n 5 signoff run signoff/mic_tile.toml --early $(TILE_BUILD)/5_place.odb \
	  --out $(CI_OUT)/mic_tile_early
	$(MAKE) --no-print-directory top-synth
	nice -n 5 signoff run signoff/tucana_mic.toml --early $(TOP_BUILD)/1_synth.v \
	  --out $(CI_OUT)/tucana_mic_early
