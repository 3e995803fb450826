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
