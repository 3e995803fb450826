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

# Release 1.2, the estimate hold ECO on release 1.1's top
include flow/tucana_mic_hold/synth.mk
-include flow/tucana_mic_hold/rules.mk

# ============================================================================
# Continuous integration
# ============================================================================
# Bench, mutants and the tile flow run side by side, then the early sign-off
# of each level: the tile on its placed database, the top on its netlist.
# Beside them, the estimate hold ECO's patched copy gets its design and
# bench checks, after the tests of the ECO's own checks.
CI_OUT          = build/ci
CI_THREADS      = 6
CI_HOLD_THREADS = 3

# The top's early run takes the provisional tile views. Each view is named on
# the command line, since this make exports the tile flow's own.
CI_TILE_VIEWS = TILE_VIEWS=$(PROVISIONAL_TILE_VIEWS) \
  TILE_LEF=$(PROVISIONAL_TILE_VIEWS)/mic_tile.lef \
  TILE_LIB_SLOW=$(PROVISIONAL_TILE_VIEWS)/mic_tile_slow.lib \
  TILE_LIB_TYPICAL=$(PROVISIONAL_TILE_VIEWS)/mic_tile_typical.lib \
  TILE_LIB_FAST=$(PROVISIONAL_TILE_VIEWS)/mic_tile_fast.lib

.PHONY: ci ci-function ci-flow ci-hold hold-check-tests

ci:
	$(MAKE) --no-print-directory -j3 ci-function ci-flow ci-hold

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

ci-hold: hold-check-tests hold-copy
	nice -n 5 signoff run signoff/tucana_mic_hold.toml --only lock,design,bench -j $(CI_HOLD_THREADS) \
	  --out $(CI_OUT)/tucana_mic_hold_function

# Good and bad inputs for the drop-in and chain length checks
hold-check-tests:
	$(PYTHON_EXE) tests/hold_checks_test.py --out build/tests/hold_checks

# ============================================================================
# Sign-off
# ============================================================================
# Each level to GDS and its views, the installed sign-off of the tile and
# then the top, and the project's own checks. The tile's run must pass
# before the top's check 'levels' can. Release 1.2's estimate hold ECO
# starts from release 1.1's routed top and its sign-off parasitics, so the
# top's sign-off runs before the ECO stage, and the ECO's sign-off and
# checks follow. SIGNOFF_FLAGS=--record adds each run's figures to
# runs/signoff.csv.
#
# 'make signoff' runs every sign-off run and every own check even when one
# of them fails, so that one run lists every miss, and then exits non-zero
# if any of them failed. Each sign-off run's exit code is kept in
# build/signoff/status; a missing report counts as a failure.
SIGNOFF_THREADS = 6
SIGNOFF_FLAGS  ?=
SIGNOFF_STATUS  = build/signoff/status
CHECK_CPUS      = 0-6
TILE_FINAL_NETLIST = $(TILE_ORFS_RESULTS)/6_final.v
TOP_FINAL_NETLIST  = $(TOP_ORFS_RESULTS)/6_final.v
# The ECO stage's final database, as its rules name it
HOLD_FINAL        ?= $(HOLD_BUILD)/results/asap7/tucana_mic/base/6_final

.PHONY: signoff signoff-runs signoff-tile signoff-top signoff-tile-status signoff-top-status \
  checks-tile checks-top checks-tile-scan checks-tile-reset checks-tile-slvt checks-tile-slices \
  checks-top-scan checks-top-slvt checks-top-channels checks-top-feed checks-top-flat \
  checks-clocks handoff signoff-hold signoff-hold-status checks-hold checks-hold-scan checks-hold-reset \
  checks-hold-slvt checks-hold-channels checks-hold-feed checks-hold-flat checks-hold-clocks \
  checks-hold-leaves

signoff:
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -k signoff-runs; echo $$? > $(SIGNOFF_STATUS)/make.rc
	@failed=0; for file in $(SIGNOFF_STATUS)/*.rc; do \
	  code=$$(cat $$file); name=$$(basename $$file .rc); \
	  if [ "$$code" = 0 ]; then echo "signoff: $$name passed"; \
	  else echo "signoff: $$name failed ($$code)"; failed=1; fi; done; \
	  for level in mic_tile tucana_mic tucana_mic_hold; do [ -f $(SIGNOFF_STATUS)/$$level.rc ] || \
	  { echo "signoff: $$level has no sign-off result"; failed=1; }; done; \
	  exit $$failed

signoff-runs: signoff-tile-status signoff-top-status checks-tile checks-top \
  signoff-hold-status checks-hold

# Direct runs, which exit with the sign-off verdict
signoff-tile: tile-views
	nice -n 5 signoff run signoff/mic_tile.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-top: top-views-final signoff-tile
	nice -n 5 signoff run signoff/tucana_mic.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-hold: hold-views-final hold-synth hold-copy signoff-tile
	nice -n 5 signoff run signoff/tucana_mic_hold.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Runs inside 'make signoff', which keep the verdict and go on
signoff-tile-status: tile-views
	mkdir -p $(SIGNOFF_STATUS)
	nice -n 5 signoff run signoff/mic_tile.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS); \
	  echo $$? > $(SIGNOFF_STATUS)/mic_tile.rc
	test -f $(TILE_SIGNOFF)/report.json

signoff-top-status: top-views-final signoff-tile-status
	mkdir -p $(SIGNOFF_STATUS)
	nice -n 5 signoff run signoff/tucana_mic.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS); \
	  echo $$? > $(SIGNOFF_STATUS)/tucana_mic.rc
	test -f $(TOP_SIGNOFF)/report.json

# The ECO stage reads the parasitics of release 1.1's top sign-off run, so
# in this run it starts once that run has ended (hold-after-signoff)
signoff-hold-status: hold-after-signoff hold-synth hold-copy signoff-tile-status
	mkdir -p $(SIGNOFF_STATUS)
	nice -n 5 signoff run signoff/tucana_mic_hold.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS); \
	  echo $$? > $(SIGNOFF_STATUS)/tucana_mic_hold.rc
	test -f $(HOLD_SIGNOFF)/report.json

CHECK_OPENROAD = taskset -c $(CHECK_CPUS) nice openroad -exit -no_init -no_splash -threads 2
CHECK_STA      = taskset -c $(CHECK_CPUS) nice sta -no_splash -threads 2 -exit
TILE_SIGNOFF   = build/signoff/mic_tile
TOP_SIGNOFF    = build/signoff/tucana_mic
HOLD_SIGNOFF   = build/signoff/tucana_mic_hold

# ----------------------------------------------------------------------------
# Own checks of the tile
# ----------------------------------------------------------------------------
checks-tile: checks-tile-scan checks-tile-reset checks-tile-slvt checks-tile-slices

checks-tile-scan: tile-views
	mkdir -p build/checks
	taskset -c $(CHECK_CPUS) nice $(PYTHON_EXE) scripts/scan_shift.py --top mic_tile \
	  --netlist $(TILE_FINAL_NETLIST) --clock clk --reset-low rst_n --out build/checks/scan_tile

checks-tile-reset:
	mkdir -p build/checks
	taskset -c $(CHECK_CPUS) nice $(PYTHON_EXE) scripts/reset_xcheck.py --out build/checks/reset_rtl

checks-tile-slvt: tile-views
	CHECK_DB=$(TILE_FINAL).odb $(CHECK_OPENROAD) scripts/check_slvt.tcl

checks-tile-slices: tile-views
	CHECK_DB=$(TILE_FINAL).odb CHECK_SLICE_MAP=$(TILE_FLOW)/slice_map.tsv \
	  $(CHECK_OPENROAD) scripts/check_slices.tcl

# ----------------------------------------------------------------------------
# Own checks of the top
# ----------------------------------------------------------------------------
# The feed check takes the tile's power from the tile's sign-off run, and
# flat timing reads both runs' netlists and parasitics.
checks-top: checks-top-scan checks-top-slvt checks-top-channels checks-top-feed checks-top-flat \
  checks-clocks

checks-top-scan: top-views-final tile-views
	mkdir -p build/checks
	taskset -c $(CHECK_CPUS) nice $(PYTHON_EXE) scripts/scan_shift.py --top tucana_mic \
	  --netlist $(TOP_FINAL_NETLIST) --netlist $(TILE_FINAL_NETLIST) \
	  --model tb/fakeram7_64x256.v --clock clk --clock pclk --reset-low rst_n --reset-low presetn \
	  --block mic_tile --out build/checks/scan_top

checks-top-slvt: top-views-final
	CHECK_DB=$(TOP_FINAL).odb $(CHECK_OPENROAD) scripts/check_slvt.tcl

checks-top-channels: top-views-final
	CHECK_DB=$(TOP_FINAL).odb $(CHECK_OPENROAD) scripts/check_channels.tcl

checks-top-feed: top-views-final signoff-tile-status
	mkdir -p build/checks
	CHECK_TILE_DB=$(TILE_FINAL).odb CHECK_TOP_DB=$(TOP_FINAL).odb CHECK_IR_DIR=build/checks/ir \
	  CHECK_TILE_MW=$$($(PYTHON_EXE) -c "import json; print(json.load(open('$(TILE_SIGNOFF)/report.json'))['figures']['power_mw'])") \
	  $(CHECK_OPENROAD) scripts/check_ir.tcl

# Flat timing and clock arrival read the top with every tile copy and both
# sign-off runs' netlists and parasitics, one mode and corner a session;
# each session is a target of its own, so that they may run side by side.
FLAT_RUNS    = func_SS func_FF shift_SS shift_FF
ARRIVAL_RUNS = func_SS func_TT func_FF shift_SS shift_TT shift_FF
flat_mode    = $(word 1,$(subst _, ,$*))
flat_corner  = $(word 2,$(subst _, ,$*))
FLAT_INPUTS  = FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v \
  FLAT_TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(flat_corner).spef \
  FLAT_TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$(flat_corner).spef \
  FLAT_TOP_REPORT=$(TOP_SIGNOFF)/report.json FLAT_CORNER=$(flat_corner) FLAT_MODE=$(flat_mode)

checks-top-flat: $(addprefix checks-flat-,$(FLAT_RUNS))

checks-flat-%: signoff-top-status
	mkdir -p build/checks
	$(FLAT_INPUTS) FLAT_REPORT=build/checks/flat_$*.rpt \
	  $(CHECK_STA) scripts/flat_timing.tcl > build/checks/flat_$*.log 2>&1 \
	  || { tail -5 build/checks/flat_$*.log; exit 1; }
	tail -1 build/checks/flat_$*.log

# Clock insertion delay at every register of the flat design
checks-clocks: $(addprefix checks-clock-,$(ARRIVAL_RUNS))

checks-clock-%: signoff-top-status
	mkdir -p build/checks
	$(FLAT_INPUTS) ARRIVAL_REPORT=build/checks/clock_arrival_$*.rpt \
	  ARRIVAL_LIST=build/checks/clock_arrival_$*.tsv \
	  $(CHECK_STA) scripts/clock_arrival.tcl > build/checks/clock_arrival_$*.log 2>&1 \
	  || { tail -3 build/checks/clock_arrival_$*.log; exit 1; }
	tail -1 build/checks/clock_arrival_$*.log

# ----------------------------------------------------------------------------
# Own checks of the estimate hold ECO
# ----------------------------------------------------------------------------
# The top's checks on the ECO database, each log under build/checks/hold_*.
# Scan shift first traces release 1.1's chains, then holds every ECO chain
# to its released clock and length plus the HOLD registers that it now
# carries, each in exactly one chain, and shifts every chain. The reset
# simulation runs on the patched copy's RTL and bench. Flat timing and clock
# arrival read the ECO's sign-off run with the tile's.
HOLD_CHECKS    = build/checks
HOLD_REGISTERS = u_apb.hold_register* u_config.next_hold* u_config.cfg_hold* \
  u_kalman.pending_hold_q* u_kalman.active_hold_q*
HOLD_SCAN_ARGUMENTS = --top tucana_mic --model tb/fakeram7_64x256.v --clock clk --clock pclk \
  --reset-low rst_n --reset-low presetn --block mic_tile

checks-hold: checks-hold-scan checks-hold-reset checks-hold-slvt checks-hold-channels checks-hold-feed \
  checks-hold-flat checks-hold-clocks checks-hold-leaves

checks-hold-scan: hold-after-signoff top-views-final tile-views
	mkdir -p $(HOLD_CHECKS)/hold_scan
	taskset -c $(CHECK_CPUS) nice $(PYTHON_EXE) scripts/scan_shift.py $(HOLD_SCAN_ARGUMENTS) \
	  --netlist $(TOP_FINAL_NETLIST) --netlist $(TILE_FINAL_NETLIST) --trace-only \
	  --lengths $(HOLD_CHECKS)/hold_scan/released_chains.tsv --out $(HOLD_CHECKS)/hold_scan/released \
	  > $(HOLD_CHECKS)/hold_scan/released.log 2>&1 || { tail -5 $(HOLD_CHECKS)/hold_scan/released.log; exit 1; }
	taskset -c $(CHECK_CPUS) nice $(PYTHON_EXE) scripts/scan_shift.py $(HOLD_SCAN_ARGUMENTS) \
	  --netlist $(HOLD_FINAL).v --netlist $(TILE_FINAL_NETLIST) \
	  --reference $(HOLD_CHECKS)/hold_scan/released_chains.tsv $(foreach name,$(HOLD_REGISTERS),--added '$(name)') \
	  --lengths $(HOLD_CHECKS)/hold_scan/chains.tsv --out $(HOLD_CHECKS)/hold_scan

checks-hold-reset: hold-copy
	mkdir -p $(HOLD_CHECKS)
	taskset -c $(CHECK_CPUS) nice $(PYTHON_EXE) scripts/reset_xcheck.py --design designs/tucana_mic_hold.json \
	  --bench-dir $(HOLD_COPY)/tb --out $(HOLD_CHECKS)/hold_reset

# One database script, its log, and its verdict line
HOLD_CHECK_LOG = > $(HOLD_CHECKS)/$(1).log 2>&1 || { tail -5 $(HOLD_CHECKS)/$(1).log; exit 1; }; \
  tail -1 $(HOLD_CHECKS)/$(1).log

checks-hold-slvt: hold-after-signoff
	mkdir -p $(HOLD_CHECKS)
	CHECK_DB=$(HOLD_FINAL).odb $(CHECK_OPENROAD) scripts/check_slvt.tcl $(call HOLD_CHECK_LOG,hold_slvt)

checks-hold-channels: hold-after-signoff
	mkdir -p $(HOLD_CHECKS)
	CHECK_DB=$(HOLD_FINAL).odb $(CHECK_OPENROAD) scripts/check_channels.tcl $(call HOLD_CHECK_LOG,hold_channels)

checks-hold-feed: hold-after-signoff signoff-tile-status
	mkdir -p $(HOLD_CHECKS)
	CHECK_TILE_DB=$(TILE_FINAL).odb CHECK_TOP_DB=$(HOLD_FINAL).odb CHECK_IR_DIR=$(HOLD_CHECKS)/hold_ir \
	  CHECK_TILE_MW=$$($(PYTHON_EXE) -c "import json; print(json.load(open('$(TILE_SIGNOFF)/report.json'))['figures']['power_mw'])") \
	  $(CHECK_OPENROAD) scripts/check_ir.tcl $(call HOLD_CHECK_LOG,hold_feed)

HOLD_FLAT_INPUTS = FLAT_TOP_NETLIST=$(HOLD_SIGNOFF)/layout/final.v \
  FLAT_TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF=$(HOLD_SIGNOFF)/parasitics/$(flat_corner).spef \
  FLAT_TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$(flat_corner).spef \
  FLAT_TOP_REPORT=$(HOLD_SIGNOFF)/report.json FLAT_CORNER=$(flat_corner) FLAT_MODE=$(flat_mode)

checks-hold-flat: $(addprefix checks-hold-flat-,$(FLAT_RUNS))

checks-hold-flat-%: signoff-hold-status
	mkdir -p $(HOLD_CHECKS)
	$(HOLD_FLAT_INPUTS) FLAT_REPORT=$(HOLD_CHECKS)/hold_flat_$*.rpt \
	  $(CHECK_STA) scripts/flat_timing.tcl $(call HOLD_CHECK_LOG,hold_flat_$*)

# Hold at every register of the clock leaves that gained a sink, before
# and after the ECO (flow/tucana_mic_hold/rules.mk)
checks-hold-leaves: hold-after-signoff
	$(MAKE) --no-print-directory hold-leaf-hold

checks-hold-clocks: $(addprefix checks-hold-clock-,$(ARRIVAL_RUNS))

checks-hold-clock-%: signoff-hold-status
	mkdir -p $(HOLD_CHECKS)
	$(HOLD_FLAT_INPUTS) ARRIVAL_REPORT=$(HOLD_CHECKS)/hold_clock_arrival_$*.rpt \
	  ARRIVAL_LIST=$(HOLD_CHECKS)/hold_clock_arrival_$*.tsv \
	  $(CHECK_STA) scripts/clock_arrival.tcl $(call HOLD_CHECK_LOG,hold_clock_arrival_$*)

# ============================================================================
# Hand-off views
# ============================================================================
# Each level's views for chip integration under $(HANDOFF)/NAME: GDS, the
# abstract and the Liberty of each corner from the flow's views stage, the
# netlist and the SPEF of each corner that its sign-off run timed (ASAP7 has
# one extraction rule set, so the three SPEF are alike), the SDC of each
# mode and corner from scripts/handoff_sdc.tcl, and the tile's slice
# placement. The sign-off runs must have passed on these layouts. The check
# reads every view back, fails on any warning, and compares each SDC with
# the constraints and port slacks that the project SDC gives, which the
# SDC sessions record in $(HANDOFF)/check.
#
# Release 1.2's views, from the estimate hold ECO's database and sign-off
# run, go to $(HANDOFF)/tucana_mic_hold under the macro's own name, with
# their SDC sessions' records in $(HANDOFF_WORK)/tucana_mic_hold. Its
# abstract must equal release 1.1's in outline, pins and obstructions, so
# that the macro drops into the same slot (scripts/lef_dropin.py), and that
# comparison is seen to fail on a copy with one pin moved
# (handoff-hold-dropin-fault).
#
# Two views are generated copies. scripts/handoff_liberty.py gives each
# Liberty VDD and VSS as supply pins, which the views stage writes as plain
# inputs, and scripts/handoff_slices.py makes the slice placement script
# open the slice map beside itself rather than in the repository.
HANDOFF         ?= build/handoff
HANDOFF_WORK     = $(HANDOFF)/check
HANDOFF_CPUS    ?= 0-6
HANDOFF_MODES    = func shift
HANDOFF_CORNERS  = slow typical fast
HANDOFF_OPENROAD = taskset -c $(HANDOFF_CPUS) nice openroad -exit -no_init -no_splash -threads 2
HANDOFF_STA      = taskset -c $(HANDOFF_CPUS) nice sta -no_splash -threads 2 -exit
HANDOFF_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Sign-off's corner names, and the tile's Liberty, by corner
HANDOFF_SIGNOFF_slow    = SS
HANDOFF_SIGNOFF_typical = TT
HANDOFF_SIGNOFF_fast    = FF
HANDOFF_TILE_LIB_slow    = $(TILE_LIB_SLOW)
HANDOFF_TILE_LIB_typical = $(TILE_LIB_TYPICAL)
HANDOFF_TILE_LIB_fast    = $(TILE_LIB_FAST)

# The kit has no SRAM layout, so the SRAM's cell is empty in the top's GDS
HANDOFF_EMPTY_CELLS = $(SRAM_NAME)

TILE_HANDOFF = $(HANDOFF)/mic_tile
TOP_HANDOFF  = $(HANDOFF)/tucana_mic
TILE_HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(TILE_HANDOFF)/mic_tile_$(mode)_$(corner).sdc))
TOP_HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(TOP_HANDOFF)/tucana_mic_$(mode)_$(corner).sdc))
HANDOFF_SDC_SCRIPT = scripts/handoff_sdc.tcl flow/common/read_liberty.tcl
HANDOFF_PYTHON     = taskset -c $(HANDOFF_CPUS) nice $(PYTHON_EXE)

# Liberty with supply pins, from each Liberty of a views stage's outputs
HANDOFF_LIBERTY_COPIES = $(foreach lib,$(filter %.lib,$(1)),\
  $(HANDOFF_PYTHON) scripts/handoff_liberty.py $(lib) $(2)/$(notdir $(lib)) &&) true

.PHONY: handoff handoff-tile handoff-top handoff-check handoff-check-tile handoff-check-top \
  handoff-hold handoff-check-hold handoff-hold-dropin-fault

handoff: handoff-tile handoff-top handoff-hold
	$(MAKE) --no-print-directory handoff-check

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
handoff-tile: tile-views $(TILE_HANDOFF_SDC)
	mkdir -p $(TILE_HANDOFF)
	cp $(TILE_FINAL).gds $(TILE_HANDOFF)/mic_tile.gds
	cp $(filter %.lef,$(TILE_VIEWS_OUT)) $(TILE_HANDOFF)/
	$(call HANDOFF_LIBERTY_COPIES,$(TILE_VIEWS_OUT),$(TILE_HANDOFF))
	cp $(TILE_SIGNOFF)/layout/final.v $(TILE_HANDOFF)/mic_tile.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(TILE_SIGNOFF)/parasitics/$(HANDOFF_SIGNOFF_$(corner)).spef \
	  $(TILE_HANDOFF)/mic_tile_$(corner).spef &&) true
	$(HANDOFF_PYTHON) scripts/handoff_slices.py $(TILE_FLOW)/mic_tile_slices.tcl $(TILE_HANDOFF)/mic_tile_slices.tcl
	cp $(TILE_FLOW)/slice_map.tsv $(TILE_HANDOFF)/

handoff-top: top-views-final $(TOP_HANDOFF_SDC)
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP_FINAL).gds $(TOP_HANDOFF)/tucana_mic.gds
	cp $(filter %.lef,$(TOP_VIEWS_OUT)) $(TOP_HANDOFF)/
	$(call HANDOFF_LIBERTY_COPIES,$(TOP_VIEWS_OUT),$(TOP_HANDOFF))
	cp $(TOP_SIGNOFF)/layout/final.v $(TOP_HANDOFF)/tucana_mic.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(TOP_SIGNOFF)/parasitics/$(HANDOFF_SIGNOFF_$(corner)).spef \
	  $(TOP_HANDOFF)/tucana_mic_$(corner).spef &&) true

HOLD_HANDOFF      = $(HANDOFF)/tucana_mic_hold
HOLD_HANDOFF_WORK = $(HANDOFF)/check/tucana_mic_hold
HOLD_VIEWS        = $(patsubst %/,%,$(dir $(HOLD_FINAL)))
HOLD_VIEWS_OUT    = $(HOLD_VIEWS)/tucana_mic.lef $(HOLD_VIEWS)/tucana_mic_slow.lib \
  $(HOLD_VIEWS)/tucana_mic_typical.lib $(HOLD_VIEWS)/tucana_mic_fast.lib
HOLD_HANDOFF_SDC  = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HOLD_HANDOFF)/tucana_mic_$(mode)_$(corner).sdc))

handoff-hold: hold-views-final $(HOLD_HANDOFF_SDC)
	mkdir -p $(HOLD_HANDOFF)
	cp $(HOLD_FINAL).gds $(HOLD_HANDOFF)/tucana_mic.gds
	cp $(filter %.lef,$(HOLD_VIEWS_OUT)) $(HOLD_HANDOFF)/
	$(call HANDOFF_LIBERTY_COPIES,$(HOLD_VIEWS_OUT),$(HOLD_HANDOFF))
	cp $(HOLD_SIGNOFF)/layout/final.v $(HOLD_HANDOFF)/tucana_mic.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HOLD_SIGNOFF)/parasitics/$(HANDOFF_SIGNOFF_$(corner)).spef \
	  $(HOLD_HANDOFF)/tucana_mic_$(corner).spef &&) true

# One SDC a session, from the sign-off run's database and parasitics; its
# records of the constraints and port slacks go to the check
HANDOFF_MODE_OF   = $(word 1,$(subst _, ,$*))
HANDOFF_CORNER_OF = $(word 2,$(subst _, ,$*))
HANDOFF_SDC_ENV = HANDOFF_MODE=$(HANDOFF_MODE_OF) HANDOFF_CORNER=$(HANDOFF_CORNER_OF) \
  HANDOFF_DB=$(HANDOFF_SIGNOFF_DIR)/layout/final.odb \
  HANDOFF_SPEF=$(HANDOFF_SIGNOFF_DIR)/parasitics/$(HANDOFF_SIGNOFF_$(HANDOFF_CORNER_OF)).spef \
  HANDOFF_OUT=$@ HANDOFF_EXPECT=$(HANDOFF_WORK)/$(basename $(@F)).expect \
  HANDOFF_SLACKS=$(HANDOFF_WORK)/$(basename $(@F)).slacks
HANDOFF_SDC_LOG = > $(HANDOFF_WORK)/$(basename $(@F)).log 2>&1 \
  || { tail -5 $(HANDOFF_WORK)/$(basename $(@F)).log; exit 1; }

$(TILE_HANDOFF)/mic_tile_%.sdc: HANDOFF_SIGNOFF_DIR = $(TILE_SIGNOFF)
$(TILE_HANDOFF)/mic_tile_%.sdc: $(HANDOFF_SDC_SCRIPT) $(TILE_CONSTRAINTS) \
    $(TILE_SIGNOFF)/layout/final.odb $(TILE_SIGNOFF)/report.json
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_SDC_ENV) HANDOFF_TOP=mic_tile HANDOFF_SDC=constraints/mic_tile_$(HANDOFF_MODE_OF).sdc \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl $(HANDOFF_SDC_LOG)
	tail -1 $(HANDOFF_WORK)/$(basename $(@F)).log

$(TOP_HANDOFF)/tucana_mic_%.sdc: HANDOFF_SIGNOFF_DIR = $(TOP_SIGNOFF)
$(TOP_HANDOFF)/tucana_mic_%.sdc: $(HANDOFF_SDC_SCRIPT) constraints/tucana_mic_func.sdc \
    constraints/tucana_mic_shift.sdc $(TOP_SIGNOFF)/layout/final.odb $(TOP_SIGNOFF)/report.json
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_SDC_ENV) HANDOFF_TOP=tucana_mic HANDOFF_SDC=constraints/tucana_mic_$(HANDOFF_MODE_OF).sdc \
	  HANDOFF_LIBERTY="$(HANDOFF_TILE_LIB_$(HANDOFF_CORNER_OF)) $(SRAM_LIB)" \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl $(HANDOFF_SDC_LOG)
	tail -1 $(HANDOFF_WORK)/$(basename $(@F)).log

$(HOLD_HANDOFF)/tucana_mic_%.sdc: HANDOFF_SIGNOFF_DIR = $(HOLD_SIGNOFF)
$(HOLD_HANDOFF)/tucana_mic_%.sdc: HANDOFF_WORK = $(HOLD_HANDOFF_WORK)
$(HOLD_HANDOFF)/tucana_mic_%.sdc: $(HANDOFF_SDC_SCRIPT) constraints/tucana_mic_func.sdc \
    constraints/tucana_mic_shift.sdc $(HOLD_SIGNOFF)/layout/final.odb $(HOLD_SIGNOFF)/report.json
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_SDC_ENV) HANDOFF_TOP=tucana_mic HANDOFF_SDC=constraints/tucana_mic_$(HANDOFF_MODE_OF).sdc \
	  HANDOFF_LIBERTY="$(HANDOFF_TILE_LIB_$(HANDOFF_CORNER_OF)) $(SRAM_LIB)" \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl $(HANDOFF_SDC_LOG)
	tail -1 $(HANDOFF_WORK)/$(basename $(@F)).log

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Every part runs and logs to $(HANDOFF_WORK), and the target fails at the
# end if any part failed. HANDOFF can name a copy of the hand-off with its
# check folder, to see the check fail on a changed view. Each generated
# Liberty must be what its source gives. For the top the tile's sources are
# the files that the top's sign-off read, which the top's files check
# matches by SHA-256.
HANDOFF_CHECK_RUN = log=$(HANDOFF_WORK)/$$name.log; \
  eval "$$command" > $$log 2>&1 || failed="$$failed $$name"; \
  grep -E '^(FAIL|Hand-off check)' $$log || echo "$$name: no summary, see $$log"

handoff-check: handoff-check-tile handoff-check-top handoff-check-hold

handoff-check-tile:
	@mkdir -p $(HANDOFF_WORK); failed=""; \
	name=mic_tile_files command="$(HANDOFF_PYTHON) scripts/handoff_files.py \
	  --top mic_tile --gds $(TILE_HANDOFF)/mic_tile.gds --lef $(TILE_HANDOFF)/mic_tile.lef \
	  --report $(TILE_SIGNOFF)/report.json --input $(TILE_FINAL).gds=$(TILE_HANDOFF)/mic_tile.gds \
	  $(TILE_FINAL).odb=$(TILE_FINAL).odb"; $(HANDOFF_CHECK_RUN); \
	name=mic_tile_liberty command="$(HANDOFF_PYTHON) scripts/handoff_liberty.py --check --top mic_tile \
	  $(foreach lib,$(filter %.lib,$(TILE_VIEWS_OUT)),$(lib)=$(TILE_HANDOFF)/$(notdir $(lib)))"; $(HANDOFF_CHECK_RUN); \
	name=mic_tile_slices_script command="$(HANDOFF_PYTHON) scripts/handoff_slices.py --check \
	  $(TILE_FLOW)/mic_tile_slices.tcl $(TILE_HANDOFF)/mic_tile_slices.tcl"; $(HANDOFF_CHECK_RUN); \
	name=mic_tile_views command="HANDOFF_CHECK_PART=views HANDOFF_CHECK_TOP=mic_tile \
	  HANDOFF_CHECK_DIR=$(TILE_HANDOFF) HANDOFF_CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) \
	  $(HANDOFF_OPENROAD) scripts/handoff_check.tcl"; $(HANDOFF_CHECK_RUN); \
	slices=$(TILE_HANDOFF)/slice_map.tsv; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  name=mic_tile_$${mode}_$$corner command="HANDOFF_CHECK_PART=timing HANDOFF_CHECK_TOP=mic_tile \
	    HANDOFF_CHECK_DIR=$(TILE_HANDOFF) HANDOFF_CHECK_MODE=$$mode HANDOFF_CHECK_CORNER=$$corner \
	    HANDOFF_CHECK_SLICE_MAP=$$slices \
	    HANDOFF_CHECK_EXPECT=$(HANDOFF_WORK)/$$name.expect HANDOFF_CHECK_SLACKS=$(HANDOFF_WORK)/$$name.slacks \
	    $(HANDOFF_STA) scripts/handoff_check.tcl"; $(HANDOFF_CHECK_RUN); slices=""; \
	done; done; \
	if [ -n "$$failed" ]; then echo "Hand-off check of mic_tile FAILED:$$failed"; exit 1; fi; \
	echo "Hand-off check of mic_tile passed"

handoff-check-top:
	@mkdir -p $(HANDOFF_WORK); failed=""; \
	name=tucana_mic_files command="$(HANDOFF_PYTHON) scripts/handoff_files.py \
	  --top tucana_mic --gds $(TOP_HANDOFF)/tucana_mic.gds --lef $(TOP_HANDOFF)/tucana_mic.lef \
	  --empty $(HANDOFF_EMPTY_CELLS) --report $(TOP_SIGNOFF)/report.json \
	  --input $(TOP_FINAL).gds=$(TOP_HANDOFF)/tucana_mic.gds $(TOP_FINAL).odb=$(TOP_FINAL).odb \
	  $(TILE_FINAL).gds=$(TILE_HANDOFF)/mic_tile.gds $(TILE_LEF)=$(TILE_HANDOFF)/mic_tile.lef \
	  $(TILE_LIB_SLOW)=$(TILE_LIB_SLOW) $(TILE_LIB_TYPICAL)=$(TILE_LIB_TYPICAL) \
	  $(TILE_LIB_FAST)=$(TILE_LIB_FAST)"; $(HANDOFF_CHECK_RUN); \
	name=tucana_mic_liberty command="$(HANDOFF_PYTHON) scripts/handoff_liberty.py --check --top tucana_mic \
	  $(foreach lib,$(filter %.lib,$(TOP_VIEWS_OUT)),$(lib)=$(TOP_HANDOFF)/$(notdir $(lib))) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_LIB_$(corner))=$(TILE_HANDOFF)/mic_tile_$(corner).lib)"; \
	$(HANDOFF_CHECK_RUN); \
	name=tucana_mic_views command="HANDOFF_CHECK_PART=views HANDOFF_CHECK_TOP=tucana_mic \
	  HANDOFF_CHECK_DIR=$(TOP_HANDOFF) HANDOFF_CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) \
	  $(HANDOFF_OPENROAD) scripts/handoff_check.tcl"; $(HANDOFF_CHECK_RUN); \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  name=tucana_mic_$${mode}_$$corner command="HANDOFF_CHECK_PART=timing HANDOFF_CHECK_TOP=tucana_mic \
	    HANDOFF_CHECK_DIR=$(TOP_HANDOFF) HANDOFF_CHECK_MODE=$$mode HANDOFF_CHECK_CORNER=$$corner \
	    HANDOFF_CHECK_LIBERTY='$(TILE_HANDOFF)/mic_tile_$$corner.lib $(SRAM_LIB)' \
	    HANDOFF_CHECK_EXPECT=$(HANDOFF_WORK)/$$name.expect HANDOFF_CHECK_SLACKS=$(HANDOFF_WORK)/$$name.slacks \
	    $(HANDOFF_STA) scripts/handoff_check.tcl"; $(HANDOFF_CHECK_RUN); \
	done; done; \
	if [ -n "$$failed" ]; then echo "Hand-off check of tucana_mic FAILED:$$failed"; exit 1; fi; \
	echo "Hand-off check of tucana_mic passed"

# Release 1.2 beside release 1.1: the ECO's files, Liberty, views and
# timing as for the top, and its abstract held to release 1.1's
handoff-check-hold: HANDOFF_WORK = $(HOLD_HANDOFF_WORK)
handoff-check-hold:
	@mkdir -p $(HOLD_HANDOFF_WORK); failed=""; \
	name=tucana_mic_hold_files command="$(HANDOFF_PYTHON) scripts/handoff_files.py \
	  --top tucana_mic --gds $(HOLD_HANDOFF)/tucana_mic.gds --lef $(HOLD_HANDOFF)/tucana_mic.lef \
	  --empty $(HANDOFF_EMPTY_CELLS) --report $(HOLD_SIGNOFF)/report.json \
	  --input $(HOLD_FINAL).gds=$(HOLD_HANDOFF)/tucana_mic.gds $(HOLD_FINAL).odb=$(HOLD_FINAL).odb \
	  $(TILE_FINAL).gds=$(TILE_HANDOFF)/mic_tile.gds $(TILE_LEF)=$(TILE_HANDOFF)/mic_tile.lef \
	  $(TILE_LIB_SLOW)=$(TILE_LIB_SLOW) $(TILE_LIB_TYPICAL)=$(TILE_LIB_TYPICAL) \
	  $(TILE_LIB_FAST)=$(TILE_LIB_FAST)"; $(HANDOFF_CHECK_RUN); \
	name=tucana_mic_hold_liberty command="$(HANDOFF_PYTHON) scripts/handoff_liberty.py --check --top tucana_mic \
	  $(foreach lib,$(filter %.lib,$(HOLD_VIEWS_OUT)),$(lib)=$(HOLD_HANDOFF)/$(notdir $(lib))) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_LIB_$(corner))=$(TILE_HANDOFF)/mic_tile_$(corner).lib)"; \
	$(HANDOFF_CHECK_RUN); \
	name=tucana_mic_hold_dropin command="$(HANDOFF_PYTHON) scripts/lef_dropin.py --top tucana_mic \
	  --released $(TOP_HANDOFF)/tucana_mic.lef --new $(HOLD_HANDOFF)/tucana_mic.lef"; $(HANDOFF_CHECK_RUN); \
	name=tucana_mic_hold_views command="HANDOFF_CHECK_PART=views HANDOFF_CHECK_TOP=tucana_mic \
	  HANDOFF_CHECK_DIR=$(HOLD_HANDOFF) HANDOFF_CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) \
	  $(HANDOFF_OPENROAD) scripts/handoff_check.tcl"; $(HANDOFF_CHECK_RUN); \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  name=tucana_mic_$${mode}_$$corner command="HANDOFF_CHECK_PART=timing HANDOFF_CHECK_TOP=tucana_mic \
	    HANDOFF_CHECK_DIR=$(HOLD_HANDOFF) HANDOFF_CHECK_MODE=$$mode HANDOFF_CHECK_CORNER=$$corner \
	    HANDOFF_CHECK_LIBERTY='$(TILE_HANDOFF)/mic_tile_$$corner.lib $(SRAM_LIB)' \
	    HANDOFF_CHECK_EXPECT=$(HOLD_HANDOFF_WORK)/$$name.expect HANDOFF_CHECK_SLACKS=$(HOLD_HANDOFF_WORK)/$$name.slacks \
	    $(HANDOFF_STA) scripts/handoff_check.tcl"; $(HANDOFF_CHECK_RUN); \
	done; done; \
	$(MAKE) --no-print-directory handoff-hold-dropin-fault > $(HOLD_HANDOFF_WORK)/dropin_fault.log 2>&1 \
	  || failed="$$failed tucana_mic_hold_dropin_fault"; tail -1 $(HOLD_HANDOFF_WORK)/dropin_fault.log; \
	if [ -n "$$failed" ]; then echo "Hand-off check of tucana_mic_hold FAILED:$$failed"; exit 1; fi; \
	echo "Hand-off check of tucana_mic_hold passed"

# The drop-in comparison on a copy of release 1.1's abstract whose pin
# HOLD_FAULT_PIN is moved by one M5 track pitch (72 nm): it must fail
# on that pin, and this target passes only then
HOLD_FAULT_PIN = clk
HOLD_FAULT_LEF = $(HOLD_HANDOFF_WORK)/tucana_mic_pin_moved.lef

handoff-hold-dropin-fault:
	mkdir -p $(HOLD_HANDOFF_WORK)
	awk '$$1 == "PIN" && $$2 == "$(HOLD_FAULT_PIN)" { pin = 1 } \
	  pin && $$1 == "RECT" { $$2 += 0.072; $$4 += 0.072; pin = 0 } { print }' \
	  $(TOP_HANDOFF)/tucana_mic.lef > $(HOLD_FAULT_LEF)
	! cmp -s $(TOP_HANDOFF)/tucana_mic.lef $(HOLD_FAULT_LEF)
	if $(HANDOFF_PYTHON) scripts/lef_dropin.py --top tucana_mic --released $(TOP_HANDOFF)/tucana_mic.lef \
	  --new $(HOLD_FAULT_LEF) > $(HOLD_HANDOFF_WORK)/dropin_fault_check.log 2>&1; then \
	  echo "lef_dropin.py passed a moved pin $(HOLD_FAULT_PIN)"; exit 1; fi
	grep '^FAIL pins: .* first differing: $(HOLD_FAULT_PIN) ' $(HOLD_HANDOFF_WORK)/dropin_fault_check.log
	echo "Drop-in check failed on the moved pin $(HOLD_FAULT_PIN), as it must"

# ============================================================================
# Breakdown
# ============================================================================
# Where a built release spends its power and area, one target a table, read
# from BREAKDOWN_BUILD's stage databases and sign-off runs without building
# anything: power by unit and group (scripts/power_units.py), cells and area
# by kind and by the stage that added them (scripts/instance_list.tcl on
# each stage database, then scripts/cell_kinds.py), clock gates and ungated
# registers (scripts/clock_gating.py), and the worst setup and hold paths
# (scripts/worst_paths.py). Each writes BREAKDOWN_OUT/NAME_LEVEL.txt and
# its .tsv files; BREAKDOWN_RUN names the run in the tables.
BREAKDOWN_BUILD ?= build
BREAKDOWN_OUT   ?= $(BREAKDOWN_BUILD)/breakdown
BREAKDOWN_RUN   ?=
BREAKDOWN_CPUS  ?= 0-6
BREAKDOWN_LEVELS = mic_tile tucana_mic
BREAKDOWN_STAGES_mic_tile   = 1_synth 2_floorplan 3_pdn 4_scan 5_1_global 5_place 6_cts 7_route 7_eco
BREAKDOWN_STAGES_tucana_mic = 1_synth 2_floorplan 3_pdn 4_scan 5_1_global 5_place 6_cts 7_1_global_route \
  7_route 7_eco
BREAKDOWN_PYTHON   = taskset -c $(BREAKDOWN_CPUS) nice $(PYTHON_EXE)
BREAKDOWN_OPENROAD = taskset -c $(BREAKDOWN_CPUS) nice openroad -exit -no_init -no_splash -threads 2
BREAKDOWN_ARGS = --signoff $(BREAKDOWN_BUILD)/signoff/$$level --out $(BREAKDOWN_OUT) --run "$(BREAKDOWN_RUN)"

# One table script over both levels; $(1) is the script, $(2) its extra arguments
BREAKDOWN_TABLE = mkdir -p $(BREAKDOWN_OUT); \
	for level in $(BREAKDOWN_LEVELS); do \
	  out=$(BREAKDOWN_OUT)/$(1)_$$level.txt; \
	  $(BREAKDOWN_PYTHON) scripts/$(1).py $(BREAKDOWN_ARGS) $(2) > $$out 2>&1 \
	    || { tail -3 $$out; exit 1; }; \
	  cat $$out; \
	done

.PHONY: breakdown breakdown-power breakdown-stages breakdown-cells breakdown-gating breakdown-paths

breakdown: breakdown-power breakdown-cells breakdown-gating breakdown-paths

breakdown-power:
	@$(call BREAKDOWN_TABLE,power_units,)

# Instance lists of every stage database and the final one. The pattern
# targets stay off .PHONY, since make finds no pattern rule for a phony one.
breakdown-stages: $(addprefix breakdown-stages-,$(BREAKDOWN_LEVELS))

breakdown-stages-%:
	@mkdir -p $(BREAKDOWN_OUT)/stages; \
	for stage in $(BREAKDOWN_STAGES_$*) 6_final; do \
	  database=$(BREAKDOWN_BUILD)/$*/$$stage.odb; \
	  [ $$stage != 6_final ] || database=$(BREAKDOWN_BUILD)/$*/results/asap7/$*/base/6_final.odb; \
	  log=$(BREAKDOWN_OUT)/stages/$*.$$stage.log; \
	  LIST_DB=$$database LIST_OUT=$(BREAKDOWN_OUT)/stages/$*.$$stage.tsv \
	    $(BREAKDOWN_OPENROAD) scripts/instance_list.tcl > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
	  grep '^instance_list' $$log; \
	done

breakdown-cells: breakdown-stages
	@$(call BREAKDOWN_TABLE,cell_kinds,--stages $(BREAKDOWN_OUT)/stages)

breakdown-gating:
	@$(call BREAKDOWN_TABLE,clock_gating,)

breakdown-paths:
	@$(call BREAKDOWN_TABLE,worst_paths,)
