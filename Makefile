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
# Bench, mutants and the tile flow run side by side with the tests of the
# project's own checks, then the early sign-off of each level, the tile on
# its placed database with its spares and the top on its netlist, and the
# tests of the checks that read the tile's spare map.
CI_OUT          = build/ci
CI_THREADS      = 6

# The top's early run takes the provisional tile views. Each view is named on
# the command line, since this make exports the tile flow's own.
CI_TILE_VIEWS = TILE_VIEWS=$(PROVISIONAL_TILE_VIEWS) \
  TILE_LEF=$(PROVISIONAL_TILE_VIEWS)/mic_tile.lef \
  TILE_LIB_SLOW=$(PROVISIONAL_TILE_VIEWS)/mic_tile_slow.lib \
  TILE_LIB_TYPICAL=$(PROVISIONAL_TILE_VIEWS)/mic_tile_typical.lib \
  TILE_LIB_FAST=$(PROVISIONAL_TILE_VIEWS)/mic_tile_fast.lib

.PHONY: ci ci-function ci-flow check-tests

ci:
	$(MAKE) --no-print-directory -j3 ci-function ci-flow check-tests

ci-function:
	nice -n 5 signoff run signoff/tucana_mic.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
	  --out $(CI_OUT)/tucana_mic_function
	nice -n 5 signoff run signoff/mic_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
	  --out $(CI_OUT)/mic_tile_function

ci-flow: ci-tile
	nice -n 5 signoff run signoff/mic_tile.toml --early $(TILE_BUILD)/5_spares.odb \
	  --out $(CI_OUT)/mic_tile_early
	$(PYTHON_EXE) tests/spare_checks_own_test.py --out build/tests/spare_checks_own --parts floorplan,ci \
	  --tile-db $(TILE_BUILD)/5_spares.odb --tile-spare-map $(TILE_BUILD)/5_spares_map.tsv \
	  --tile-floorplan $(TILE_BUILD)/2_floorplan.odb
	$(PYTHON_EXE) tests/spare_checks_test.py --out build/tests/spare_checks \
	  --db $(TILE_BUILD)/5_spares.odb --map $(TILE_BUILD)/5_spares_map.tsv --reach $(TILE_SPARE_REACH)
	$(MAKE) --no-print-directory top-synth $(CI_TILE_VIEWS)
	nice -n 5 signoff run signoff/tucana_mic.toml --early $(TOP_BUILD)/1_synth.v \
	  -D tile_views=$(PROVISIONAL_TILE_VIEWS) --out $(CI_OUT)/tucana_mic_early

# Good and bad inputs for the project's own checks
check-tests:
	$(PYTHON_EXE) tests/hold_checks_test.py --out build/tests/hold_checks
	$(PYTHON_EXE) tests/base_check_test.py --out build/tests/base_check
	$(PYTHON_EXE) tests/table_views_test.py --out build/tests/table_views

# ============================================================================
# Sign-off
# ============================================================================
# Each level to GDS and its views, the installed sign-off of the tile and
# then the top, and the project's own checks. The tile's run must pass
# before the top's check 'levels' can. SIGNOFF_FLAGS=--record adds each
# run's figures to runs/signoff.csv.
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

.PHONY: signoff signoff-runs signoff-tile signoff-top signoff-tile-status signoff-top-status \
  checks-tile checks-top checks-tile-scan checks-tile-reset checks-tile-slvt checks-tile-slices \
  checks-top-scan checks-top-slvt checks-top-channels checks-top-feed checks-top-flat \
  checks-clocks checks-spare-tests checks-tile-spares checks-top-spares checks-tile-spare-access \
  checks-top-spare-access checks-spare-access-test spare-maps tile-spare-trial top-spare-trial spare-trial-tests handoff

signoff:
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -k signoff-runs; echo $$? > $(SIGNOFF_STATUS)/make.rc
	@failed=0; for file in $(SIGNOFF_STATUS)/*.rc; do \
	  code=$$(cat $$file); name=$$(basename $$file .rc); \
	  if [ "$$code" = 0 ]; then echo "signoff: $$name passed"; \
	  else echo "signoff: $$name failed ($$code)"; failed=1; fi; done; \
	  for level in mic_tile tucana_mic; do [ -f $(SIGNOFF_STATUS)/$$level.rc ] || \
	  { echo "signoff: $$level has no sign-off result"; failed=1; }; done; \
	  exit $$failed

signoff-runs: signoff-tile-status signoff-top-status checks-tile checks-top

# Direct runs, which exit with the sign-off verdict
signoff-tile: tile-views
	nice -n 5 signoff run signoff/mic_tile.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-top: top-views-final signoff-tile
	nice -n 5 signoff run signoff/tucana_mic.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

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

CHECK_OPENROAD = taskset -c $(CHECK_CPUS) nice openroad -exit -no_init -no_splash -threads 2
CHECK_STA      = taskset -c $(CHECK_CPUS) nice sta -no_splash -threads 2 -exit
TILE_SIGNOFF   = build/signoff/mic_tile
TOP_SIGNOFF    = build/signoff/tucana_mic

# ----------------------------------------------------------------------------
# Own checks of the tile
# ----------------------------------------------------------------------------
checks-tile: checks-tile-scan checks-tile-reset checks-tile-slvt checks-tile-slices checks-tile-spares \
  checks-tile-spare-access checks-spare-access-test

checks-tile-scan: tile-views
	mkdir -p build/checks
	taskset -c $(CHECK_CPUS) nice $(PYTHON_EXE) scripts/scan_shift.py --top mic_tile \
	  --netlist $(TILE_FINAL_NETLIST) --clock clk --reset-low rst_n \
	  --spare-map $(TILE_BUILD)/5_spares_map.tsv --out build/checks/scan_tile

checks-tile-reset:
	mkdir -p build/checks
	taskset -c $(CHECK_CPUS) nice $(PYTHON_EXE) scripts/reset_xcheck.py --out build/checks/reset_rtl

checks-tile-slvt: tile-views
	CHECK_DB=$(TILE_FINAL).odb $(CHECK_OPENROAD) scripts/check_slvt.tcl

checks-tile-slices: tile-views
	CHECK_DB=$(TILE_FINAL).odb CHECK_SLICE_MAP=$(TILE_FLOW)/slice_map.tsv \
	  $(CHECK_OPENROAD) scripts/check_slices.tcl

# Spare coverage and spare pin access on the final, filled database
checks-tile-spares: tile-views
	CHECK_DB=$(TILE_FINAL).odb CHECK_SPARE_MAP=$(TILE_BUILD)/5_spares_map.tsv \
	  CHECK_SPARE_REACH=$(TILE_SPARE_REACH) $(CHECK_OPENROAD) scripts/spare_coverage.tcl

checks-tile-spare-access: tile-views
	mkdir -p build/checks
	CHECK_DB=$(TILE_FINAL).odb CHECK_SPARE_MAP=$(TILE_BUILD)/5_spares_map.tsv \
	  CHECK_SPARE_ACCESS_REPORT=build/checks/spare_access_tile.tsv $(CHECK_OPENROAD) scripts/spare_access.tcl

# The access check seen to fail on a blocked pin and on bad inputs
checks-spare-access-test: tile-views
	taskset -c $(CHECK_CPUS) nice $(PYTHON_EXE) tests/spare_access_test.py \
	  --db $(TILE_FINAL).odb --map $(TILE_BUILD)/5_spares_map.tsv --out build/checks/spare_access_test

# ----------------------------------------------------------------------------
# Own checks of the top
# ----------------------------------------------------------------------------
# The feed check takes the tile's power from the tile's sign-off run, and
# flat timing reads both runs' netlists and parasitics.
checks-top: checks-top-scan checks-top-slvt checks-top-channels checks-top-feed checks-top-flat \
  checks-clocks checks-spare-tests checks-top-spares checks-top-spare-access

checks-top-scan: top-views-final tile-views
	mkdir -p build/checks
	taskset -c $(CHECK_CPUS) nice $(PYTHON_EXE) scripts/scan_shift.py --top tucana_mic \
	  --netlist $(TOP_FINAL_NETLIST) --netlist $(TILE_FINAL_NETLIST) \
	  --model tb/fakeram7_64x256.v --clock clk --clock pclk --reset-low rst_n --reset-low presetn \
	  --block mic_tile --spare-map $(TOP_BUILD)/5_spares_map.tsv \
	  --spare-map mic_tile=$(TILE_BUILD)/5_spares_map.tsv --out build/checks/scan_top

checks-top-slvt: top-views-final
	CHECK_DB=$(TOP_FINAL).odb $(CHECK_OPENROAD) scripts/check_slvt.tcl

checks-top-channels: top-views-final
	CHECK_DB=$(TOP_FINAL).odb $(CHECK_OPENROAD) scripts/check_channels.tcl

checks-top-spares: top-views-final
	CHECK_DB=$(TOP_FINAL).odb CHECK_SPARE_MAP=$(TOP_BUILD)/5_spares_map.tsv \
	  CHECK_SPARE_REACH=$(TOP_SPARE_REACH) $(CHECK_OPENROAD) scripts/spare_coverage.tcl

checks-top-spare-access: top-views-final
	mkdir -p build/checks
	CHECK_DB=$(TOP_FINAL).odb CHECK_SPARE_MAP=$(TOP_BUILD)/5_spares_map.tsv \
	  CHECK_SPARE_ACCESS_REPORT=build/checks/spare_access_top.tsv $(CHECK_OPENROAD) scripts/spare_access.tcl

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
  FLAT_TOP_REPORT=$(TOP_SIGNOFF)/report.json FLAT_CORNER=$(flat_corner) FLAT_MODE=$(flat_mode) \
  FLAT_TOP_SPARE_MAP=$(TOP_BUILD)/5_spares_map.tsv FLAT_TILE_SPARE_MAP=$(TILE_BUILD)/5_spares_map.tsv

checks-top-flat: $(addprefix checks-flat-,$(FLAT_RUNS))

checks-flat-%: signoff-top-status
	mkdir -p build/checks
	$(FLAT_INPUTS) FLAT_REPORT=build/checks/flat_$*.rpt \
	  $(CHECK_STA) scripts/flat_timing.tcl > build/checks/flat_$*.log 2>&1 \
	  || { tail -5 build/checks/flat_$*.log; exit 1; }
	tail -1 build/checks/flat_$*.log

# Flat timing, clock arrival and scan shift each seen to fail on a spare
# flop that the spare map lacks, on the sign-off runs' netlists
checks-spare-tests: signoff-top-status
	taskset -c $(CHECK_CPUS) nice $(PYTHON_EXE) tests/spare_checks_own_test.py \
	  --out build/checks/spare_checks_own --parts flat,arrival,scan \
	  --tile-netlist $(TILE_SIGNOFF)/layout/final.v --tile-spef $(TILE_SIGNOFF)/parasitics/FF.spef \
	  --top-netlist $(TOP_SIGNOFF)/layout/final.v --top-spef $(TOP_SIGNOFF)/parasitics/FF.spef \
	  --top-report $(TOP_SIGNOFF)/report.json \
	  --tile-spare-map $(TILE_BUILD)/5_spares_map.tsv --top-spare-map $(TOP_BUILD)/5_spares_map.tsv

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
# Spare maps
# ----------------------------------------------------------------------------
# The committed record of each level's spares: the spare stage's map of a
# build, copied to flow/LEVEL/spare_map.tsv for the metal-only ECOs that
# follow a release
spare-maps: tile-spares top-spares
	cp $(TILE_BUILD)/5_spares_map.tsv $(TILE_FLOW)/spare_map.tsv
	cp $(TOP_BUILD)/5_spares_map.tsv $(TOP_FLOW)/spare_map.tsv

# ----------------------------------------------------------------------------
# Trial hookups
# ----------------------------------------------------------------------------
# One spare group of each level hooked up by metal alone on a scratch copy
# of its final database (flow/common/spare_trial.tcl), twice: as set by
# TILE_TRIAL_HOLD_CELLS or TOP_TRIAL_HOLD_CELLS, and with the group's three
# hold delay cells in the new flop's D path (LEVEL_hold_delay). The ties
# are cut, a flop hung on a gate's leaf through the group's leaf buffer, a
# gate put on its D, the clock gate and the second flop hooked up, and the
# touched nets routed with every other routed net held as it was. The
# route step then runs the router's design check on the start and on the
# trial over the touched area, and while that finds a new violation
# between a touched net and another, routes the touched nets it names
# again round an obstruction over it, up to three rounds, and fails if
# one remains. The wiring of every net outside the touched set is then
# compared with the start (scripts/wiring_compare.tcl), and the start and
# the trial are timed at SS and FF. Each variant runs even when the other
# fails, and the recipe then exits non-zero. Not part of make signoff;
# its record is the release record's.
SPARE_TRIAL    = build/spare_trial
TRIAL_OPENROAD = taskset -c $(CHECK_CPUS) nice openroad -exit -no_init -no_splash
TILE_TRIAL_HOLD_CELLS ?= 0
TOP_TRIAL_HOLD_CELLS  ?= 0

tile-spare-trial: tile-views
	rm -rf $(SPARE_TRIAL)/mic_tile $(SPARE_TRIAL)/mic_tile_hold_delay
	status=0; for variant in mic_tile:$(TILE_TRIAL_HOLD_CELLS) mic_tile_hold_delay:3; do \
	  out=$(SPARE_TRIAL)/$${variant%%:*}; mkdir -p $$out; \
	  TRIAL_DB=$(TILE_FINAL).odb TRIAL_SPARE_MAP=$(TILE_BUILD)/5_spares_map.tsv TRIAL_OUT=$$out \
	    TRIAL_SIGNAL_LAYERS=$(TILE_MIN_ROUTING_LAYER)-$(TILE_MAX_ROUTING_LAYER) \
	    TRIAL_CLOCK_LAYERS=$(TILE_MIN_CLOCK_LAYER)-$(TILE_MAX_ROUTING_LAYER) \
	    TRIAL_ROUTING_ADJUSTMENT="$(TILE_MIN_ROUTING_LAYER)-$(TILE_MAX_ROUTING_LAYER) $(TILE_ROUTING_ADJUSTMENT)" \
	    TRIAL_HOLD_CELLS=$${variant#*:} \
	    $(TRIAL_OPENROAD) -threads 3 flow/common/spare_trial.tcl > $$out/route.log 2>&1 \
	    || { tail -3 $$out/route.log; status=1; continue; }; \
	  CHECK_START_DB=$(TILE_FINAL).odb CHECK_DB=$$out/trial.odb CHECK_TOUCHED_NETS=$$out/trial_touched.txt \
	    CHECK_WIRING_REPORT=$$out/wiring.tsv $(TRIAL_OPENROAD) scripts/wiring_compare.tcl > $$out/wiring.log 2>&1 \
	    || { tail -3 $$out/wiring.log; status=1; }; \
	  for run in start:$(TILE_FINAL).odb trial:$$out/trial.odb; do \
	    for corner in SS FF; do \
	      TRIAL_STEP=timing TRIAL_TIMING_DB=$${run#*:} TRIAL_CORNER=$$corner TRIAL_SDC=constraints/mic_tile_func.sdc \
	      TRIAL_ENDPOINTS=$$out/trial_endpoints.tsv TRIAL_REPORT=$$out/timing_$${run%%:*}_$$corner.tsv \
	      $(TRIAL_OPENROAD) -threads 1 flow/common/spare_trial.tcl > $$out/timing_$${run%%:*}_$$corner.log 2>&1 \
	      || { tail -3 $$out/timing_$${run%%:*}_$$corner.log; status=1; }; done; done; \
	done; exit $$status

top-spare-trial: top-views-final
	rm -rf $(SPARE_TRIAL)/tucana_mic $(SPARE_TRIAL)/tucana_mic_hold_delay
	status=0; for variant in tucana_mic:$(TOP_TRIAL_HOLD_CELLS) tucana_mic_hold_delay:3; do \
	  out=$(SPARE_TRIAL)/$${variant%%:*}; mkdir -p $$out; \
	  TRIAL_DB=$(TOP_FINAL).odb TRIAL_SPARE_MAP=$(TOP_BUILD)/5_spares_map.tsv TRIAL_OUT=$$out \
	    TRIAL_SIGNAL_LAYERS=$(TOP_MIN_ROUTING_LAYER)-$(TOP_MAX_ROUTING_LAYER) \
	    TRIAL_CLOCK_LAYERS=$(TOP_MIN_CLOCK_LAYER)-$(TOP_MAX_ROUTING_LAYER) \
	    TRIAL_ROUTING_ADJUSTMENT="$(TOP_ROUTING_ADJUSTMENT)" TRIAL_HOLD_CELLS=$${variant#*:} \
	    $(TRIAL_OPENROAD) -threads 3 flow/common/spare_trial.tcl > $$out/route.log 2>&1 \
	    || { tail -3 $$out/route.log; status=1; continue; }; \
	  CHECK_START_DB=$(TOP_FINAL).odb CHECK_DB=$$out/trial.odb CHECK_TOUCHED_NETS=$$out/trial_touched.txt \
	    CHECK_WIRING_REPORT=$$out/wiring.tsv $(TRIAL_OPENROAD) scripts/wiring_compare.tcl > $$out/wiring.log 2>&1 \
	    || { tail -3 $$out/wiring.log; status=1; }; \
	  for run in start:$(TOP_FINAL).odb trial:$$out/trial.odb; do \
	    for corner in SS FF; do \
	      libs=$$([ $$corner = SS ] && echo "$(TILE_LIB_SLOW) $(SRAM_LIB)" || echo "$(TILE_LIB_FAST) $(SRAM_LIB)"); \
	      TRIAL_STEP=timing TRIAL_TIMING_DB=$${run#*:} TRIAL_CORNER=$$corner TRIAL_SDC=constraints/tucana_mic_func.sdc \
	      TRIAL_MACRO_LIBERTY="$$libs" TRIAL_LAYER_RC="M8 8.4e-3 M9 8.9e-3" \
	      TRIAL_ENDPOINTS=$$out/trial_endpoints.tsv TRIAL_REPORT=$$out/timing_$${run%%:*}_$$corner.tsv \
	      $(TRIAL_OPENROAD) -threads 1 flow/common/spare_trial.tcl > $$out/timing_$${run%%:*}_$$corner.log 2>&1 \
	      || { tail -3 $$out/timing_$${run%%:*}_$$corner.log; status=1; }; done; done; \
	done; exit $$status

# The wiring comparison and the trial's connection check, each seen to fail
# on changed copies of the tile trial's databases
spare-trial-tests: tile-spare-trial
	taskset -c $(CHECK_CPUS) nice $(PYTHON_EXE) tests/wiring_compare_test.py --db $(TILE_FINAL).odb \
	  --trial $(SPARE_TRIAL)/mic_tile/trial.odb --touched $(SPARE_TRIAL)/mic_tile/trial_touched.txt \
	  --out build/tests/wiring_compare
	taskset -c $(CHECK_CPUS) nice $(PYTHON_EXE) tests/spare_trial_test.py --db $(SPARE_TRIAL)/mic_tile/trial.odb \
	  --touched $(SPARE_TRIAL)/mic_tile/trial_touched.txt --out build/tests/spare_trial

# ============================================================================
# Released base
# ============================================================================
# The SHA-256 of every stage database, the spare maps, the GDS and the views
# of both levels (scripts/stage_hashes.py). release-hashes writes the
# release record from a release build; stage-hashes lists a build's beside
# it. base-check holds a build's final databases and GDS to the record, and
# is what a metal-only ECO runs before it starts.
RELEASE_HASHES ?= released/release_1_3.sha256

.PHONY: stage-hashes release-hashes base-check

stage-hashes:
	$(PYTHON_EXE) scripts/stage_hashes.py list build --out build/stage_hashes.tsv \
	  --commit $$(git rev-parse --short HEAD)
	$(PYTHON_EXE) scripts/stage_hashes.py compare $(RELEASE_HASHES) build/stage_hashes.tsv

release-hashes:
	$(PYTHON_EXE) scripts/stage_hashes.py list build --out $(RELEASE_HASHES) \
	  --commit $$(git rev-parse --short HEAD)

base-check:
	$(PYTHON_EXE) scripts/base_check.py --release $(RELEASE_HASHES) --build build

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
# The top's abstract must equal release 1.2's (released/tucana_mic_1_2.lef)
# in outline, pins and obstructions, so that the macro drops into the same
# slot (scripts/lef_dropin.py), and that comparison is seen to fail on a
# copy with one pin moved (handoff-dropin-fault).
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
  handoff-dropin-fault

handoff: handoff-tile handoff-top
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

handoff-check: handoff-check-tile handoff-check-top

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
	name=tucana_mic_dropin command="$(HANDOFF_PYTHON) scripts/lef_dropin.py --top tucana_mic \
	  --released $(RELEASED_LEF) --new $(TOP_HANDOFF)/tucana_mic.lef"; $(HANDOFF_CHECK_RUN); \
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
	$(MAKE) --no-print-directory handoff-dropin-fault > $(HANDOFF_WORK)/dropin_fault.log 2>&1 \
	  || failed="$$failed tucana_mic_dropin_fault"; tail -1 $(HANDOFF_WORK)/dropin_fault.log; \
	if [ -n "$$failed" ]; then echo "Hand-off check of tucana_mic FAILED:$$failed"; exit 1; fi; \
	echo "Hand-off check of tucana_mic passed"

# The drop-in comparison on a copy of release 1.2's abstract whose pin
# DROPIN_FAULT_PIN is moved by one M5 track pitch (72 nm): it must fail
# on that pin, and this target passes only then
RELEASED_LEF     = released/tucana_mic_1_2.lef
DROPIN_FAULT_PIN = clk
DROPIN_FAULT_LEF = $(HANDOFF_WORK)/tucana_mic_pin_moved.lef

handoff-dropin-fault:
	mkdir -p $(HANDOFF_WORK)
	awk '$$1 == "PIN" && $$2 == "$(DROPIN_FAULT_PIN)" { pin = 1 } \
	  pin && $$1 == "RECT" { $$2 += 0.072; $$4 += 0.072; pin = 0 } { print }' \
	  $(RELEASED_LEF) > $(DROPIN_FAULT_LEF)
	! cmp -s $(RELEASED_LEF) $(DROPIN_FAULT_LEF)
	if $(HANDOFF_PYTHON) scripts/lef_dropin.py --top tucana_mic --released $(RELEASED_LEF) \
	  --new $(DROPIN_FAULT_LEF) > $(HANDOFF_WORK)/dropin_fault_check.log 2>&1; then \
	  echo "lef_dropin.py passed a moved pin $(DROPIN_FAULT_PIN)"; exit 1; fi
	grep '^FAIL pins: .* first differing: $(DROPIN_FAULT_PIN) ' $(HANDOFF_WORK)/dropin_fault_check.log
	echo "Drop-in check failed on the moved pin $(DROPIN_FAULT_PIN), as it must"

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
