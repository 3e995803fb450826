# Tucana-MIC

Tucana-MIC is the multipath interference canceller of one 800G PAM4 optical
lane. It takes 64 equalized 12-bit samples per cycle at 1.0625 GHz, estimates
the slowly varying interference beat at each PAM4 level with a steady-state
Kalman update, and subtracts the interpolated beat from every sample before
the final slicer. It is hardened on ASAP7 as one macro of two levels: the top
`tucana_mic` with six 64 x 256 SRAMs, the estimator and every port, and eight
copies of the tile `mic_tile`, hardened once.

![Routed top, run P12](doc/images/tucana_mic_route.png)

The picture is drawn from run P12's final database by
flow/tucana_mic/route_image.py: the eight tiles (T0 to T7), the six SRAMs
in three columns, and the top's cells as a density coloured by unit, with
the estimator in the centre channel.

The head of this repository is release 1.3 in the making, the block's
next full implementation and the base for the metal-only changes that
follow it. Its function is release 1.2's: the estimate hold register HOLD
(APB offset 0x034) is now in rtl/, model/, tb/ and tests/cases/ rather
than in patches to a copy. Its outline, pins, pin order, clocks, modes,
port budgets and limits are those of releases 1.1 and 1.2. Each level
gains groups of spare cells, made by a stage of their own after placement
(floorplan notes, section 3), the flow is made to rebuild each level byte
for byte, and the ECO stages aim at reserves for metal-only changes: port
register skew at most 42 ps at SS and hold at least +5 ps at FF. Release
1.3 is not yet released. Its build at 6fe612c (runs T12 and P16) passes
sign-off at both levels and every project check, with hold at FF of +10.1
ps in the tile and +3.77 ps at the top, short of the +5 ps aim; its
release steps have not run (section "Release 1.3"). The targets table
below holds release 1.1's figures.

Release 1.2 is the signed-off release. It added HOLD to release 1.1 as an
engineering change on release 1.1's routed top, and is signed off by its
release build at commit 5c4a93a: one `make signoff SIGNOFF_FLAGS=--record`
in a clean clone with an empty build folder rebuilt the tile (run T11),
release 1.1's top (run P13) and the ECO on it (run E2), and all three
sign-off runs ended SIGNOFF PASS (section "Release 1.2", below;
runs/eco_hold.rst). Release 1.1 is the design of commit 96efd14 (runs T10
and P12, runs/release_1_1.rst) and release 1.0 that of commit 0ea6f4b
(runs T7 and P10, runs/release.rst); each is signed off at both levels.
Each earlier release is built from its own commit (section "Earlier
releases"). signoff/pending holds one row of the project's own: the top's
hold cell goal of release 1.1, missed (section "Release 1.1 against
release 1.0").

Chip integration takes the macro by the integration notes
(doc/integration.rst): slot, pin map, clocks and port budgets, resets, APB,
power, scan, views and open items.

## Targets and results

Every figure below comes from release 1.1's run: `make signoff
SIGNOFF_FLAGS=--record` in a clean clone, which built the tile (run T10)
and the top (run P12) to GDS and views, ran the sign-off command on each
level and ran every project check (runs/release_1_1.rst). The top's
figures rest on the SRAM's typical-only timing view, derated 10% each
way, so its SRAM paths are estimates.

The table below holds the specification's targets against that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 64 symbols a cycle | 64 | sign-off bench, workload |
| Latency, eq_data to fec_dec | at most 52 cycles | 48 | sign-off bench, workload |
| Estimate in use after the window's last symbol | at most 28 cycles | 28, worst of 888 window and tile pairs (verification plan, section 3.1) | sign-off bench, workload |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass | T10 |
| Tile setup and hold, routed, SS and FF | no negative slack | setup +14.4 ps, hold +6.7 ps | T10 |
| Tile outline | at most 5,030 um2 | 47.466 x 105.840 um, 5,023.8 um2 | T10 |
| Tile static IR drop | at most 1% | VDD 0.218%, VSS 0.232% (1.62 mV) | T10 |
| Tile port register skew | at most 47.1 ps | 41.1 ps at SS, 28.6 ps at TT, 21.5 ps at FF | T10 |
| Tile power | | 8.031 mW at TT on the workload run | T10 |
| SLVT share, tile | at most 32% of cells | 17.81% of 20,548 cells | T10 |
| Tile slice registers | every register of the slice map in its slice | 496 of 496 | T10 |
| Tile mutants | control at least 70% | 90% control, 93.3% all | T10 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | P12 |
| Top setup and hold, routed, SS and FF | no negative slack | setup +20.4 ps (SS), hold +2.1 ps (FF) | P12 |
| Top outline | at most 70,600 um2, 5:1 | 594.00 x 118.80 um, 70,567 um2 | P12 |
| Top port register skew | at most 47.1 ps | 38.5 ps at SS, 27.7 ps at TT, 21.1 ps at FF, after the ECO's SLVT step (49.0 ps on OpenRCX before it) | P12 |
| Top clock slew | at most 60 ps | 48.7 ps at TT | P12 |
| Top slew | at most 0.32 ns | 0.2453 ns worst (SS) | P12 |
| Top static IR drop | at most 2% | VDD 1.587%, VSS 1.482% | P12 |
| Tile drop fed at the top's vias | tile share 1% | 0.188%; with the top's 2%, 2.188% of 3% | P12, T10 |
| Top power | | 125.6 mW at TT on the workload run (97.4 mW macros: SRAMs 33.1, tiles 64.2) | P12 |
| Top global routing | no overflow | none | P12 |
| Top detailed routing | no violation | 0 after 10 passes; sign-off routing and drc pass | P12 |
| Flat timing across the levels, every path judged | no negative slack | func SS setup +20.42 ps, func FF hold +2.07 ps (inside the top; +6.72 ps inside a tile copy), shift SS setup +312.9 ps, shift FF hold +2.07 ps; 53,183 endpoints, port paths included, none negative | P12, T10 |
| Scan shift, every chain | every bit through | 40 chains at the top with the tile netlist in every copy, 4 in the tile | P12, T10 |
| Four-state reset | no unknown output after reset | 5,910 checks, 0 unknown | RTL |
| SLVT share, top | at most 32% of cells | 6.94% of 29,881 cells | P12 |
| Tile to tile channels | at most 12 um | 6.97 um widest | P12 |
| Top cells | about 17,000 (statement of work's estimate) | 21,895 at synthesis, 29,881 placed | P12 |
| Tile cells | about 22,000 (estimate) | 19,821 at synthesis | T10 |
| Coverage | 100% lines and branches | 100% and 100% at both levels | sign-off coverage |

## Release 1.1 against release 1.0

Release 1.1 recovers power and area that the closure of release 1.0
spent, with the same RTL, outlines, pins and constraints. The table below
compares the two release runs (release 1.0 runs T7 and P10 at commit
0ea6f4b, release 1.1 runs T10 and P12 at commit 96efd14); power is the
sign-off power check's at TT on the workload, and hold cells are counted
in the final databases by `make breakdown`.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Tile cells at synthesis, placed | 19,821, 21,510 | 19,821, 20,548 |
| Tile cell area | 2,963.7 um2 | 2,884.5 um2 |
| Top cells at synthesis, placed | 21,895, 32,514 | 21,895, 29,881 |
| Top cell area | 4,980.6 um2 | 4,587.3 um2 |
| Tile power | 8.504 mW | 8.031 mW |
| Top power without SRAMs and tiles | 33.285 mW | 28.190 mW |
| Top power with SRAMs and tiles | 134.5 mW | 125.6 mW |
| Whole macro without SRAMs (goal at most 96.2 mW) | 101.31 mW | 92.44 mW (-8.8%) |
| Top hold delay cells (goal at most 600) | 4,382 | 1,690 |
| Tile hold delay cells | 1,667 | 683 |
| Tile worst setup, hold | +25.4 ps, +6.5 ps | +14.4 ps, +6.7 ps |
| Top worst setup, hold | +19.5 ps, +7.5 ps | +20.4 ps, +2.1 ps |

The steps, each made at its cause in the breakdown of release 1.0
(runs/breakdown.rst), are listed below with the run that measured each
(runs/recovery.rst).

| Step | Measured | Run |
|---|---|---|
| Top tree on BUFx8 branches and BUFx4f leaves (was BUFx16f throughout) | Top clock groups 10.17 to 5.62 mW at sign-off; 10.88 to 6.10 mW at the tree stage (OpenSTA, TT) | P12; H1 on P10's placement |
| Top input port registers on early leaves | Delay cells 3,737 to 3,385 at the tree stage | H2 |
| Top scan chains reordered along the tree, hold margin 10 ps | Delay cells 1,425 at the tree stage (4,132 in P10) | C2, P12 |
| Tile port register leaves, scan order, BUFx6f leaves, scan input port buffers | Tile 8.504 to 8.031 mW, 1,667 to 683 hold cells | T8, T10 |
| Top ECO: port skew step on the input leaves and the scan ports' registers, launching registers of the last hold misses to RVT | Port skew 49.0 to 38.5 ps; hold -0.7 to +2.1 ps | P12 (placement record, section 24) |
| Clock gates on each word's valid bit | Tile 8.504 to 9.609 mW; backed out, the workload has a valid word in every cycle | TG1 |
| Slew repair at 50% only on long nets | 1,285 to 1,305 repair buffers; backed out | H1 |
| Top placement in two sessions, global route on one thread | Both stages repeat byte for byte from the same input; the tile's route stage repeats (three runs, one database); the top's detailed routing not tested | runs/repeatability.rst |

The power goal is met. The hold cell goal is not: three attempts (early
input leaves, scan order along the tree, a 10 ps margin) leave 1,690,
since each of the 768 eq_data inputs needs a delay cell of its own under
the 0 ps minimum input delay and the 47.1 ps port window
(runs/recovery.rst, section 4). It stands in signoff/pending with that
figure. The top's hold slack fell from +7.5 to +2.1 ps: the thinner
margin is the price of the 10 ps repair margin and the fewer delay cells.

## Release 1.2

Release 1.2 is the estimate hold ECO on release 1.1's routed top
(runs/eco_hold.rst). The files named in this section are those of its
commit, 5c4a93a; the head carries HOLD in its main line instead. Release
1.1's RTL, scripts and database were unchanged: `make hold-copy` applies the patches of eco/estimate_hold/ to a
copy under build/, `make hold-synth` synthesizes the copy, and the stages
of flow/tucana_mic_hold/rules.mk change release 1.1's final top database by
eco/estimate_hold/eco.tcl, route it, fill it and write its GDS and views.
signoff/tucana_mic_hold.toml includes the same limits, holds the ECO to
release 1.1's database by a [frozen] table and has goals of its own (no
start cell moves, at most 61 added cells).

Its release build ran `make -j6 signoff SIGNOFF_FLAGS=--record` in a clean
clone with an empty build folder. The tile's stages and the top's through
global placement ran at commit 8d858a3, the top's placement, tree and
global route at 052c0fa, and everything after at 5c4a93a; none of those
commits changed a stage's inputs, so each stage ran once
(runs/eco_hold.rst, section 7.1). The tile (run T11), release 1.1's top
rebuilt (run P13) and the ECO on it (run E2) each ended SIGNOFF PASS with
`--record` (27, 29 and 30 checks). The sign-off command's release runs
then ran on the same build, each as a run of its own with its own folder:
the tile SIGNOFF PASS with 28 checks, the top with 30 and tucana_mic_hold
with 31, its frozen checks, goals and record included (report.json release
true), and `make handoff` passed at all three levels. The table below
compares release 1.2 with release 1.1.

| Figure | Release 1.1 (P12) | Release 1.2 (E2) |
|---|---|---|
| Sign-off | SIGNOFF PASS, 29 checks; --release 30 | SIGNOFF PASS, 30 checks; --release 31 |
| Setup, func SS | +20.42 ps | +19.26 ps |
| Hold, func FF | +2.07 ps | +1.62 ps |
| Port register skew, clk, SS | 38.5 ps | 42.7 ps (limit 47.1) |
| Port register skew, pclk, SS | within 500 ps | 66.1 ps, at the HOLD register (limit 500) |
| Cells placed, cell area | 29,881, 4,587.3 um2 | 30,164, 4,605.7 um2 |
| Cells added, moved, removed by the ECO | | 29, 0, 0 (goals at most 61 and 0) |
| Nets rerouted by the ECO (frozen figure) | | 201 |
| Wire length, vias | 606,378 um, 358,661 | 602,482 um, 363,332 |
| Power, TT, workload | 125.58 mW | 125.59 mW |
| Static IR drop, VDD | 1.587% | 1.587% |
| Scan chains 34, 35, 39 | 770, 770, 201 | 771, 773, 202 |
| Bench runs | 7 | 12 (7 released, 5 of HOLD) |

Release 1.2's ECO starts from P13, the rebuilt release 1.1 top, which is
not P12 byte for byte: global placement differs from its first
timing-driven repair on, and detailed routing took 15 passes against 10
(runs/repeatability.rst, section 9). P13 itself signs off (setup +18.61
ps, hold +1.62 ps). Run E1, the same ECO on P12 made earlier in a scratch
copy, gave setup +20.51 ps and hold +2.14 ps (runs/eco_hold.rst, sections
5 and 6).

## Release 1.3

Release 1.3 is built at the head by the same commands as every release:
`make signoff SIGNOFF_FLAGS=--record` from an empty build folder, then
`signoff run signoff/NAME.toml --release` for each level with its own
`--out`, `make handoff`, and `make release-hashes`. Its sign-off
configurations are signoff/mic_tile.toml and signoff/tucana_mic.toml under
the same locked limits, with files.synth the main line's own synthesis.
Its work stands as follows; the figures name the development runs that
made them, on release 1.2's databases, and none is a release figure.

| Item | State | Where |
|---|---|---|
| HOLD in the main line | Done: the twelve bench runs pass at both levels with 100% of lines and branches (646 of 646 and 205 of 205 at the top), hold_resets follows every reset with a COMMIT in its first cycle, mutants in the HOLD logic caught | verification plan, sections 3 and 4 |
| Spare cells | Stage written: 32 groups at the top (768 cells, 87.7 um2), 10 in the tile (240 cells, 27.4 um2); worst flop 35.7 um of 40 at the top and 21.2 um of 25 in the tile (run SP1) | floorplan notes, section 3 |
| Own checks with spares | Floorplan, CI timing, flat timing, clock arrival and scan shift set aside the map's cells by name and fail on a spare that the map lacks; scan shift now holds every other scan flop of both levels to a chain | tests/spare_checks_own_test.py |
| Spare pin access and trial hookup | Access check in make signoff on both final databases, seen to fail on a blocked pin (690 of 690 pins free on SP1's filled tile); the trial hookup now holds every other net's wiring and mends a violation that the router's own check misses: on D1's filled tile (run TR1) 0 of 20,881 untouched nets changed, +35.8 ps hold at FF on the new flop, and the group's three hold delay cells gave +126.7 ps by metal; make spare-trial-tests runs it with tests of its wiring comparison and connection check; the top's trial has not run | runs/release_1_3.rst, section 4 |
| A base that repeats | Tile tree stage fixed (sort by name); GDS without time stamps; views in a fixed order; the top's global placement repeats from equal tile views; the top's global route clears and recomputes its pin access patterns, and two sessions wrote one database (run RP2); the top's detailed routing not yet run twice | runs/repeatability.rst, sections 11 and 12 |
| Reserves | Top tree stage's SLVT step covers the input and scan port registers, and its input leaves find tree nets by their nearest pin: on the main line's placement port skew 32.9 ps at the tree stage, none beyond 42 ps (run SK1; 46.3 ps before); both ECO stages read the constraints after the parasitics and repair hold to 11 ps (top) and 13 ps (tile) at FF: on release 1.2's databases hold +5.87 ps top and +11.15 ps tile, port skew 38.7 and 37.4 ps | runs/release_1_3.rst |
| The main line built by make (run D1) | Tile to GDS: SIGNOFF PASS with 28 checks, setup +16.6 ps, hold +10.1 ps at FF, port skew 37.9 ps, every own check passing; top: the repair after its global route stopped with GRT-0183 (heap underflow in 3D maze routing) on D1's older tree; the head's tree goes through that stage (run GR2) | runs/release_1_3.rst, section 3.5 |
| Tile views | The tile's timing views are tables over each pin's clock and data transitions, with the derates in their setup and hold values and early clock to output arcs in the typical and fast views; on P15's top the worst top to tile setup read -24.99 ps on them against -27.32 ps flat (+2.27 ps on the old views) | runs/release_1_3.rst, section 5.6; integration notes, section 9 |
| Spare pin access | A stage reserves one access point on every open spare output between detailed routing and the ECO and routes again what covers it; P16: 2,208 of 2,208 spare pins free at the top, nothing covered at either level | floorplan notes, section 3.6 |
| Release build, second build, hand-off | Release build from empty at 3981b46 on a new machine (the first, at 5bf7288, was lost with its machine): every stage database through the top's global route equals the first machine's byte for byte; tile (run T12) SIGNOFF PASS, and its --release run SIGNOFF PASS with 28 checks; top (run P14) SIGNOFF FAIL on hold at FF, -0.96 ps on 2 of 15,199 endpoints. The ECO stage's tried leaf swaps (commit bbf9ba9, run P15, built from empty on a third machine with the same databases through detailed routing): both levels SIGNOFF PASS with --record, top setup +2.3 ps, hold +0.27 ps at FF, 736 excepted endpoints; make signoff still exits 2 on two own checks, flat timing in func at SS (-27.32 ps on one top to tile scan input path, the same without the swaps) and spare access (spare_12_or2_0/Y blocked). With the tile views and the access stage the top was built again from synthesis (run P16, at 6fe612c): both levels SIGNOFF PASS with --record, top setup +16.3 ps at SS, hold +3.77 ps at FF, port skew 29.4 ps, 125.37 mW; make signoff passes every own check, flat timing included (func SS setup +12.30 ps, func FF hold +0.96 ps); --release runs, hand-off, hashes, second build and top trial not run | runs/release_1_3.rst, sections 5.4 to 5.6 |

## Earlier releases

Each earlier release is built from its own commit in a clean clone, with
an empty build folder, by the commands that its README gives. The table
below gives the commit and the commands.

| Release | Commit | Commands |
|---|---|---|
| 1.2 | 5c4a93a | `make signoff SIGNOFF_FLAGS=--record`, then `make handoff`; release 1.1's top, the ECO on it and their sign-off runs |
| 1.1 | 96efd14 | `make signoff SIGNOFF_FLAGS=--record`, then `make handoff` |
| 1.0 | 0ea6f4b | `make signoff`, then `make handoff` |

## Closed and open

Closed:

- The design specification, the port and register specification, the
  verification plan, the review table, the floorplan notes and the
  integration notes (doc/).
- The bit-exact, cycle-exact reference model and its vectors (model/,
  tests/cases/), and the RTL, frozen at commit b9a74da with the three later
  changes from reports listed below.
- The testbench: seven runs at the top and nine at the tile, 100% of lines
  and branches at both levels, mutants at both (tile control 18 of 20, top
  control 17 of 20). The top's bench measures the estimate latency on the
  design (28 cycles) and is seen to fail on a design one cycle later.
- Release 1.1: both levels from RTL to GDS and views in a clean clone
  (runs T10 and P12), both SIGNOFF PASS, and every project check passing
  on that run: scan shift of every chain, four-state reset, SLVT share,
  tile slices, channels, the tile's drop fed at the top's vias, flat
  timing in func and shift at SS and FF with every path judged, and the
  clock arrival at every register of the flat design at SS, TT and FF.
  The whole macro without SRAMs takes 92.44 mW against 101.31 mW in
  release 1.0, within the 96.2 mW goal.
- Release 1.0 (commit 0ea6f4b, runs T7 and P10) stays signed off and is
  built from its commit (runs/release.rst).
- The top's port register skew is met by its tree and the ECO's SLVT step
  (floorplan notes, section 2.3; runs/top_place.rst, sections 16 and 24):
  38.5 ps at SS on run P12, with 10 tree buffers given the SLVT flavour.
- Repair at global route aims 50% under the slew limit (runs/top_place.rst,
  section 17): worst slew 0.2453 ns on P12.
- `make signoff` runs every sign-off run and every project check even when
  one fails, and exits non-zero on any miss.
- `make handoff`: GDS, LEF, Liberty with supply pins, netlist, SPEF and
  stand-alone SDC of both levels, each read back (runs/handoff.rst).
- Release 1.2 (commit 5c4a93a, runs T11, P13 and E2): the HOLD register
  in the specification and the port and register specification, the RTL,
  model and bench patches (eco/estimate_hold/), twelve bench runs passing
  on the patched RTL and on the ECO netlist, the ECO stage, its sign-off
  configuration, and CI running the configuration's lock, design and
  bench. Its release build ended SIGNOFF PASS on all three
  configurations with `--record`, every project check passed on the ECO
  database (scan shift of every chain at its new length, four-state reset
  of the patched RTL, flat timing in func and shift at SS and FF, clock
  arrival in six sessions, the tile's feed at the top's vias, SLVT share,
  channels, hold at the changed clock leaves), and `make handoff` passed
  with release 1.2's LEF held to release 1.1's by the drop-in check
  (runs/eco_hold.rst, section 7).

RTL freeze: the RTL was frozen at commit b9a74da. Later RTL changes need a
reason from a report, a review or a failing test. Those made since, each
with its reason, are listed below.

| Commit | Change | Reason |
|---|---|---|
| 8b74a85 | The tile's fresh-bit assertion arms after eight reset cycles | Sign-off gatesim of run P6's synthesized top failed from seed3 at 2.35 ns on a one-cycle false reset from a random start |
| d7afb8c | The top registers the 32 tile scan inputs (tile_scan_in_q) | Sign-off equiv and rtl of run P6 failed on 32 tile scan inputs fed by layout-added flops |
| a65b67d | The estimator's digit products are built from carry-save rows and a kept prefix adder (mic_digit_multiplier) | Run P7 after the tree: -75.2 ps on 12 partial-product endpoints, 28 cells deep; run P6's sign-off -10.7 ps on the same products |

Open:

- The top's hold at FF is +3.77 ps on P16 (flat timing +0.96 ps, on
  u_tile6/g_lane[0].out_sample_q[11] to u_egress.fec_data[587]), short of
  the +5 ps aimed at as the base's reserve for metal-only changes.
- The top reads a path from a tile output better on the tile's views than
  flat timing does: on P15's top +108.77 against +92.05 ps of setup at SS
  and +7.91 against +4.90 ps of hold at FF. The top's wire from a tile
  pin, driven by the view's table, reads shorter than from the tile's
  output buffer itself (runs/release_1_3.rst, section 5.6).
- The top's own Liberty views, for chip integration, are still the tool's:
  one setup and hold value an input at zero transition without the
  derate, and the late clock to output arcs (integration notes, section
  9).
- Release 1.3 is not signed off: its release build, the --release runs, the
  hand-off with the drop-in check against release 1.2's abstract
  (released/tucana_mic_1_2.lef) and the second build for the hashes are
  still to run, and its records (runs/release_1_3.rst, the integration
  notes) still to be completed from them. Until the release build writes
  the release record released/release_1_3.sha256 (make release-hashes),
  make base-check fails for want of it. flow/LEVEL/spare_map.tsv are the
  release build's spare maps (its spare stages, copied as make spare-maps
  does).
- The main line's top had stopped in
  its global route stage (run D1) with GRT-0183, a heap underflow in the
  router's incremental route during repair_design, on D1's older tree;
  the head's tree goes through the same stage (run GR2), but the
  router's cause is not known (runs/release_1_3.rst, section 3.5).
- Flat timing reads hold inside a tile 5 to 7 ps worse than the tile
  alone, since the tile's first clock buffers branch at its clk pin and
  the top's 60 to 70 ps of wire to that pin keeps its derate; the tile's
  hold target of 13 ps allows for it.
- The trial hookup holds untouched wiring by making it special for the
  route, and the router's checker then judges corner spacing against it
  in a session of its own; a violation of a touched net alone is listed
  and not judged, and the repair's obstruction size rests on one case
  (run TR1).
- Release 1.2's records: the ECO's detailed routing worked over the whole
  die (3,008 s in E2), and its start report read the SDC before the
  parasitics (fixed in the main line's ECO stages).

Open from release 1.1, none of them a sign-off item:

- The top's SRAM paths rest on the SRAM's typical-only timing view,
  derated 10% each way, so they are estimates.
- The hold cell goal of release 1.1 (at most 600 at the top) is missed
  with 1,690 on run P12 (release 1.0 4,382), 883 of them on the eq_data
  and eq_valid inputs, whose minimum input delay is 0 ps (floorplan notes,
  section 2.4); it stands in signoff/pending as a row of the project's own
  (runs/recovery.rst, sections 4 and 6).
- The top's hold slack is +2.1 ps at FF on run P12 (release 1.0 +7.5 ps),
  on u_reduce.total_sum_q[20] to a scan input of the estimator; flat timing
  reads the same.
- The top's ECO stage of release 1.1 reported the port skew after its
  SLVT step against the register that was at the mean before it, and the
  tree stage's own SLVT step skipped the input port registers' leaves
  (runs/top_place.rst, section 24). Both are mended in the main line and
  not yet measured on a routed build.
- The bench sees the estimate latency at the output ports; a broadcast one
  cycle later uses up the specification's spare cycle and still reads 28
  (verification plan, section 3.2). Two tile control mutants and two
  others survive for the reasons in the verification plan, section 4.3.
- The views stage writes VDD and VSS in the Liberty views as signal pins;
  the hand-off copies carry them as supply pins. The hand-off's shift SDC
  is timed with the kit's clock gate Liberty, whose clock arc the sign-off
  run reads without its condition (runs/handoff.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Design specification, ports and registers, verification plan, review table, floorplan notes, integration notes (doc/integration.rst) |
| rtl/ | Verilog RTL, one module per file |
| model/ | Bit-exact, cycle-exact reference model and the vector generator |
| tb/, tests/cases/ | Testbench and its generated vectors |
| constraints/ | SDC by level and mode |
| flow/ | Synthesis settings and the project's own Tcl stages for each level |
| scripts/ | The project's own checks and the hand-off generators |
| tests/ | Good and bad inputs for the project's own checks |
| released/ | Files of a signed-off release that later ones are held to: release 1.2's abstract |
| signoff/ | Sign-off configurations; the `*.limits.toml` files hold the specification's limits |
| runs/ | Table of runs and the record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts
with the asap7 platform in `$FLOW_HOME`, OpenROAD, OpenSTA, Yosys,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Use

| Command | Does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants of both levels, the tests of the project's own checks, the tile flow through its spare stage with its checks, and the early sign-off runs |
| `make tile-views` | Tile from RTL to GDS and its views under build/mic_tile/ |
| `make top-views-final` | Top from RTL to GDS and its views under build/tucana_mic/ |
| `make signoff` | Both levels to GDS, the sign-off command on both, and every project check, spare coverage included, each run even when another fails; exits non-zero on any miss. SIGNOFF_FLAGS=--record records the figures in runs/signoff.csv |
| `make checks-clocks` | Clock insertion at every register of the flat design, each mode and corner (part of `make signoff`) |
| `make breakdown` | Power by unit, cells by kind and stage, clock gates and worst paths of a built release (BREAKDOWN_BUILD) |
| `make handoff` | After `make signoff`: GDS, LEF, Liberty, netlist, SPEF and stand-alone SDC of both levels under build/handoff/, each read back, the top's LEF held to release 1.2's |
| `make spare-maps` | Copies each level's spare map of a build to flow/LEVEL/spare_map.tsv |
| `make release-hashes`, `make stage-hashes` | Writes the release record of every stage file's SHA-256 (released/release_1_3.sha256), or lists a build's beside it |
| `make base-check` | Holds a build's final databases and GDS of both levels to the release record; what a metal-only change runs before it starts |
| `make top-route-image` | Picture of the routed top from its final database |
| `python3 model/gen_cases.py` | Regenerates tests/cases/ from the model |

`make ci` passed from a clean clone with an empty HOME at commit bf753ee
in 409 s, with the tests of the tile views' join (tests/table_views_test.py)
among the tests of the project's own checks. Before, it passed at commit
acab705 in 542 s on six cores beside the release build, with the main line's twelve
bench runs, the mutant draws of both levels (top 372 s, tile 81 s) and the
tests of the project's own checks (spare map, coverage and base checks
included). Earlier, it passed at commit 5d143ad
in 531 s, before the main line took HOLD.

Build output goes to build/, which is never committed. Every result is
rebuilt from the committed files.
