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

Release 1.1 is the design of commit 3735fb6, signed off by its release
build: `make signoff SIGNOFF_FLAGS=--record` in a clean clone with an
empty build folder rebuilt the tile (run T10) and the top (run P12) to GDS
and views, and both levels end their whole sign-off run SIGNOFF PASS (tile
27 checks, top @@TOPCHECKS@@), with every project check passing. The
sign-off command's release runs (`signoff run signoff/NAME.toml
--release`) then ran on the same build: the tile SIGNOFF PASS with 28
checks and the top @@TOPRELEASE@@. The build's stages through the top's
detailed routing ran at commit 60f543c; the top's ECO stage was corrected
twice on that build (commits 16fd5ad to 3735fb6), and the stage runner
found every earlier stage's inputs unchanged. The run is recorded in
runs/release_1_1.rst. Later commits change only documents,
runs/signoff.csv and signoff/pending.

Release 1.0 is the design of commit 0ea6f4b (runs T7 and P10,
runs/release.rst), signed off at both levels, and is built from that
commit.

Chip integration takes the macro by the integration notes
(doc/integration.rst): slot, pin map, clocks and port budgets, resets, APB,
power, scan, views and open items.

## Targets and results

Every figure below comes from one run: `make signoff
SIGNOFF_FLAGS=--record` at commit 0ea6f4b in a clean clone,
which rebuilt the tile (run T7) and the top (run P10) to GDS and views,
ran the sign-off command on each level and ran every project check
(runs/release.rst). The top's figures rest on the SRAM's typical-only
timing view, derated 10% each way, so its SRAM paths are estimates.

The table below holds the specification's targets against that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 64 symbols a cycle | 64 | sign-off bench, workload |
| Latency, eq_data to fec_dec | at most 52 cycles | 48 | sign-off bench, workload |
| Estimate in use after the window's last symbol | at most 28 cycles | 28, worst of 888 window and tile pairs (verification plan, section 3.1) | sign-off bench, workload |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass | T7 |
| Tile setup and hold, routed, SS and FF | no negative slack | setup +25.4 ps, hold +6.5 ps | T7 |
| Tile outline | at most 5,030 um2 | 47.466 x 105.840 um, 5,023.8 um2 | T7 |
| Tile static IR drop | at most 1% | 0.254% (1.78 mV) | T7 |
| Tile power | | 8.50 mW at TT on the workload run | T7 |
| SLVT share, tile | at most 32% of cells | 17.20% of 21,510 cells | T7 |
| Tile slice registers | every register of the slice map in its slice | 496 of 496 | T7 |
| Tile mutants | control at least 70% | 90% control, 93.3% all | T7 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | P10 |
| Top setup and hold, routed, SS and FF | no negative slack | setup +19.5 ps (SS), hold +7.5 ps (FF) | P10 |
| Top outline | at most 70,600 um2, 5:1 | 594.00 x 118.80 um, 70,567 um2 | P10 |
| Top port register skew | at most 47.1 ps | 29.5 ps at SS, 23.0 ps at TT, 23.9 ps at FF, met by the tree (34.6 ps on OpenRCX before the ECO) | P10 |
| Top clock slew | at most 60 ps | 34.8 ps at TT | P10 |
| Top slew | at most 0.32 ns | 0.2453 ns worst (SS) | P10 |
| Top static IR drop | at most 2% | VDD 1.68%, VSS 1.57% | P10 |
| Tile drop fed at the top's vias | tile share 1% | 0.167%; with the top's 2%, 2.167% of 3% | P10, T7 |
| Top power | | 134.5 mW at TT on the workload run (101.2 mW SRAMs) | P10 |
| Top global routing | no overflow | none | P10 |
| Top detailed routing | no violation | 0 after 17 passes; sign-off routing and drc pass | P10 |
| Flat timing across the levels, every path judged | no negative slack | func SS setup +19.48 ps, func FF hold +2.47 ps (inside a tile copy; +7.54 ps at the top), shift SS setup +335.6 ps, shift FF hold +2.47 ps; 53,183 endpoints, port paths included, none negative | P10, T7 |
| Scan shift, every chain | every bit through | 40 chains at the top with the tile netlist in every copy, 4 in the tile | P10, T7 |
| Four-state reset | no unknown output after reset | 5,910 checks, 0 unknown | RTL |
| SLVT share, top | at most 32% of cells | 6.28% of 32,514 cells | P10 |
| Tile to tile channels | at most 12 um | 6.97 um widest | P10 |
| Top cells | about 17,000 (statement of work's estimate) | 21,895 at synthesis (20,005 logic), 32,514 placed | P10 |
| Tile cells | about 22,000 (estimate) | 19,821 at synthesis | T7 |
| Coverage | 100% lines and branches | 100% and 100% at both levels | sign-off coverage |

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
- Both levels from RTL to GDS and views by one `make signoff` in a clean
  clone (runs T7 and P10), both SIGNOFF PASS, and every project check
  passing on that run: scan shift of every chain, four-state reset, SLVT
  share, tile slices, channels, the tile's drop fed at the top's vias, flat
  timing in func and shift at SS and FF with every path judged, and the
  clock arrival at every register of the flat design at SS, TT and FF.
- The port register skew is met by the top's tree itself (floorplan
  notes, section 2.3; tree study in runs/top_place.rst, section 16). The
  ECO's skew step stays as the last resort and gave 5 tree buffers the SLVT
  flavour on run P10.
- Run P9's thin margins read at their cause (runs/top_place.rst, section
  17): repair at global route now aims 50% under the slew limit (worst slew
  0.3199 ns on P9, 0.2453 ns on P10); top hold is +7.5 ps on P10.
- `make signoff` runs every sign-off run and every project check even when
  one fails, and exits non-zero on any miss.
- `make handoff`: GDS, LEF, Liberty with supply pins, netlist, SPEF and
  stand-alone SDC of both levels, each read back (runs/handoff.rst).

RTL freeze: the RTL was frozen at commit b9a74da. Later RTL changes need a
reason from a report, a review or a failing test. Those made since, each
with its reason, are listed below.

| Commit | Change | Reason |
|---|---|---|
| 8b74a85 | The tile's fresh-bit assertion arms after eight reset cycles | Sign-off gatesim of run P6's synthesized top failed from seed3 at 2.35 ns on a one-cycle false reset from a random start |
| d7afb8c | The top registers the 32 tile scan inputs (tile_scan_in_q) | Sign-off equiv and rtl of run P6 failed on 32 tile scan inputs fed by layout-added flops |
| a65b67d | The estimator's digit products are built from carry-save rows and a kept prefix adder (mic_digit_multiplier) | Run P7 after the tree: -75.2 ps on 12 partial-product endpoints, 28 cells deep; run P6's sign-off -10.7 ps on the same products |

Open, none of them a sign-off item:

- The top's SRAM paths rest on the SRAM's typical-only timing view,
  derated 10% each way, so they are estimates.
- The top places 32,514 cells against 21,895 at synthesis; 4,382 of them
  are hold delay cells from the tree and global-route stages of run P10
  (release 1.0 gave 2,332, the sum of the repair logs' lines, which count
  fewer cells than the databases hold; runs/breakdown.rst, section 3.6),
  many on the eq_data inputs, whose minimum input delay is 0 ps (floorplan
  notes, section 2.4). Their recovery is in progress (below).
- The bench sees the estimate latency at the output ports; a broadcast one
  cycle later uses up the specification's spare cycle and still reads 28
  (verification plan, section 3.2). Two tile control mutants and two
  others survive for the reasons in the verification plan, section 4.3.
- The views stage writes VDD and VSS in the Liberty views as signal pins;
  the hand-off copies carry them as supply pins. The hand-off's shift SDC
  is timed with the kit's clock gate Liberty, whose clock arc the sign-off
  run reads without its condition (runs/handoff.rst).

## Release 1.1 in progress

Release 1.1 is to recover the power and area that closure spent, at both
levels, without giving back a target: the whole macro without SRAMs at
most 96.2 mW at TT on the workload (release 1.0 101.3 mW) and at most 600
hold delay cells at the top. It is not released: no build of the current
flow has been routed or signed off. The records are runs/breakdown.rst
(where release 1.0 spends its power and cells, `make breakdown`),
runs/recovery.rst (each step with its figures), runs/clock_gating.rst (a
trial backed out) and runs/repeatability.rst.

The table below gives each step at HEAD and the run that measured it.

| Step | Measured | Run |
|---|---|---|
| Top tree on BUFx8 branches and BUFx4f leaves (was BUFx16f throughout) | Clock power 10.88 to 6.10 mW at the tree stage (OpenSTA, TT) | H1 on P10's placement |
| Top input port registers on early leaves | Delay cells 3,737 to 3,385 at the tree stage | H2 |
| Top scan chains reordered along the tree, hold margin 10 ps | Delay cells 1,425 at the tree stage (4,132 in P10) | C2 |
| Tile port register leaves, scan order, BUFx6f leaves | Tile 8.504 to 8.036 mW, 1,667 to 772 hold cells, sign-off setup +13.2 ps, hold +1.8 ps | T8 (sign-off failed port_buffers on scan_in[0], since fixed at global placement) |
| Clock gates on each word's valid bit | Tile 8.504 to 9.609 mW; backed out, the workload has a valid word in every cycle | TG1 |
| Slew repair at 50% only on long nets | 1,285 to 1,305 repair buffers; backed out | H1 |
| Both levels together, to global route (tile as T8, top with the steps above) | Top clock power 6.24 mW at the tree stage against 10.88 (OpenSTA, TT); 1,839 hold delay cells after global route against 4,382; setup +20.5 ps; no overflow | T9 and P11, commit d6c4c49 |
| Top placement in two sessions, global route on one thread | Both stages repeat byte for byte from the same input; the tile's route stage repeats (three runs, one database); the top's detailed routing not yet tested | runs/repeatability.rst |

Open: routing and sign-off of both levels together, the release build;
the hold cell target, missed by three attempts with 1,839 cells at global
route the best figure (768 eq_data inputs each need a delay cell under the
0 ps input budget and the 47.1 ps port window, runs/recovery.rst section
4); whether detailed routing repeats at a fixed thread count.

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
| `make ci` | The test command: bench, coverage and mutants, the tile flow through placement with its checks, and the early sign-off runs |
| `make tile-views` | Tile from RTL to GDS and its views under build/mic_tile/ |
| `make top-views-final` | Top from RTL to GDS and its views under build/tucana_mic/ |
| `make signoff` | Both levels to GDS, the sign-off command on each, and every project check, each run even when another fails; exits non-zero on any miss. SIGNOFF_FLAGS=--record records the figures in runs/signoff.csv |
| `make checks-clocks` | Clock insertion at every register of the flat design, each mode and corner (part of `make signoff`) |
| `make breakdown` | Power by unit, cells by kind and stage, clock gates and worst paths of a built release (BREAKDOWN_BUILD) |
| `make handoff` | After `make signoff`: GDS, LEF, Liberty, netlist, SPEF and stand-alone SDC of both levels under build/handoff/, each read back |
| `make top-route-image` | Picture of the routed top from its final database |
| `python3 model/gen_cases.py` | Regenerates tests/cases/ from the model |

`make ci` passed from a clean clone with an empty HOME at commit 9a8a35c
in 13 minutes beside a running top build.
Build output goes to build/, which is never committed. Every result is
rebuilt from the committed files.
