# Tucana-MIC

Tucana-MIC is the multipath interference canceller of one 800G PAM4 optical
lane. It takes 64 equalized 12-bit samples per cycle at 1.0625 GHz, estimates
the slowly varying interference beat at each PAM4 level with a steady-state
Kalman update, and subtracts the interpolated beat from every sample before
the final slicer. It is hardened on ASAP7 as one macro of two levels: the top
`tucana_mic` with six 64 x 256 SRAMs, the estimator and every port, and eight
copies of the tile `mic_tile`, hardened once.

![Routed top, run P9 with the ECO](doc/images/tucana_mic_route.png)

The picture is drawn from run P9's routed layout with the ECO of b76abbc
by flow/tucana_mic/route_image.py. The eight tiles (T0 to T7) and the six
SRAMs in three columns are filled, and the top's cells are shown as a
density coloured by unit, with the estimator in the centre channel. The
placed top of run P8 is in doc/images/tucana_mic_place.png and the placed
tile of run T3 in doc/images/mic_tile_place.png.

Both levels end their last whole sign-off run SIGNOFF PASS. The tile's
run (run T6) passes 25 checks. The top (run P9) is routed with no router
violation and has a GDS. Its first whole run ended SIGNOFF FAIL on one
check, clocks, whose port skew at SS was 60.1 ps against 47.1 ps. The ECO
stage of commit b76abbc gives the port registers' late tree branch SLVT
buffers (63 swaps, no new routing), and with it the top's whole run ends
SIGNOFF PASS with 28 checks passed (port skew 39.4 ps at SS). Both runs
were made in clean clones, where the lock check does not apply since no
locked files lie beside them; lock passes on its own in the project at
both levels.

## Targets and results

Each figure names the run that made it (runs/runs.rst). Tile figures come
from run T6, built from a clean checkout by `make signoff` at commit
e6e4f04 and signed off at 8d8e908 (with --record). Top figures come from
run P9, built by the same `make signoff` (its flow inputs are those of
e6e4f04; later commits pulled into that clone changed only the bench, the
documents and the pending list). The ECO of commit b76abbc was then
applied to P9's routed database in a second clean clone, and that layout's
whole sign-off run is the one signed off (SIGNOFF PASS, with --record).
Top figures rest on the SRAM's typical-only view, so they are estimates.

The table below holds the specification's targets against what has been
measured.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 64 symbols a cycle | 64 | bench, workload |
| Latency, eq_data to fec_dec | at most 52 cycles | 48 | bench, workload |
| Estimate in use after the window's last cycle | at most 28 cycles | 28, worst of 888 window and tile pairs at fec_* (`FIGURE estimate_latency_cycles`, verification plan, section 3.1) | bench, workload, at 1d5d718 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 25 checks pass | T6, 8d8e908 |
| Tile setup and hold, routed, SS and FF | no negative slack | setup +25.4 ps, hold +6.5 ps (sign-off's extraction) | T6 |
| Tile static IR drop | at most 1% | passes sign-off's `ir` | T6 |
| Tile utilization at the floorplan | 58% | 57.91% (core 46.4 x 104.8 um) | T6 |
| SLVT share, tile | at most 32% of cells | 17.20% | T6 |
| Tile control mutants | at least 70% | 18 of 20 (90%) | T6 |
| Top setup at placement, SS func | WNS no worse than -47 ps | +5.2 ps after repair on global-route parasitics | P9 |
| Top setup after the tree, SS func | no negative slack | +3.4 ps | P9 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass (ECO of b76abbc); SIGNOFF FAIL on clocks before it | P9 |
| Top setup and hold, routed, SS and FF | no negative slack | setup +17.9 ps, hold +2.3 ps (sign-off's slack check) | P9 |
| Top global routing | no overflow | none | P9 |
| Top detailed routing | no violation | 0 router violations after 12 passes; sign-off's routing and drc pass | P9 |
| Top static IR drop | at most 2% | VDD 1.68%, VSS 1.57% | P9 |
| Top slew | 0.32 ns at SS | 0.3199 ns worst | P9 |
| Top port register skew | 47.1 ps | 39.4 ps at SS, 38.6 ps at TT, 40.0 ps at FF (60.1 ps at SS before the ECO) | P9 |
| Top power | | 132.2 mW at TT on the workload run | P9 |
| Flat timing across the levels | no negative slack | func SS setup +17.9 ps, func FF hold +2.27 ps on register paths (top with eight copies of the tile); port paths listed apart | P9, T6 |
| SLVT share, top | at most 32% of cells | 6.24% of 31,993 cells | P9 |
| Tile to tile channels | at most 12 um | 6.97 um (widest, routed) | P9 |
| Outline | 5:1 | 594.00 x 118.80 um | P9 |
| Tile cells | about 22,000 | 19,821 at synthesis, INTERP_POINTS 5 | T6 |

## Closed and open

Closed:

- The design specification, the port and register specification, the
  verification plan and the review table (doc/).
- The bit-exact, cycle-exact reference model and its vectors (model/,
  tests/cases/).
- The whole RTL at full size, frozen at commit b9a74da, with three later
  changes from reports (below).
- The testbench: seven runs at the top and nine at the tile pass, with 100%
  of lines and branches covered at both. The tile's two runs tile_inputs
  and tile_resets drive two tiles of the bench's own at their ports, and
  catch 18 of the tile's 20 control mutants (the bar is 14). Mutants pass at
  both levels. CI runs bench, coverage and mutants.
- The tile from RTL to GDS and its views for the top (LEF, and Liberty one
  corner a session), rebuilt from a clean checkout as run T6 with the lane
  pins placed first, and signed off (SIGNOFF PASS).
- The top from RTL to GDS from a clean checkout (run P9) with the fixes
  that run P8's sign-off called for: the core's M5 straps 0.3 um from each
  SRAM column (VSS drop 9.8% to 1.57%) and repair 40% under the slew limit
  (0.381 ns to 0.3199 ns). Its whole sign-off run passes every check but
  clocks.
- `make signoff` rebuilt both levels from a clean checkout to GDS and
  views, and ran the tile's sign-off and checks and the top's sign-off; it
  stopped at the top's failed sign-off, before the top's own checks.
- The project's own checks, each seen to fail on a bad input: scan shift
  simulation through every chain, four-state reset simulation, SLVT share,
  slice registers, channels, the tile's drop fed at the top's vias, and
  flat timing. On run P9 with the ECO of b76abbc all pass: scan shift
  through all 40 chains with the tile's netlist in every copy, SLVT 6.24%,
  channels 6.97 um, the tile feed 0.167% (with the top's 2.0%, 2.167% of
  3%), and flat timing in both modes at SS and FF (`make checks-top`).

RTL freeze: the RTL was frozen at commit b9a74da. Its last changes before
the freeze came from reports: the gain products over two stages with a
delay line of 37 cycles (a87cf42, the placement misses of runs P2 to P4)
and the reduction's Kogge-Stone adders (b9a74da, -62.3 ps from u_tile0 to
the pair sum after the tree of run P5). Later RTL changes need a reason
from a report, a review or a failing test. Those made since, each with its
reason, are listed below.

| Commit | Change | Reason |
|---|---|---|
| 8b74a85 | The tile's fresh-bit assertion arms after eight reset cycles | Sign-off gatesim of run P6's synthesized top failed from seed3 at 2.35 ns on a one-cycle false reset from a random start |
| d7afb8c | The top registers the 32 tile scan inputs (tile_scan_in_q) | Sign-off equiv and rtl of run P6 failed on 32 tile scan inputs fed by layout-added flops |
| a65b67d | The estimator's digit products are built from carry-save rows and a kept prefix adder (mic_digit_multiplier) | Run P7 after the tree: -75.2 ps on 12 partial-product endpoints, 28 cells deep; run P6's sign-off -10.7 ps on the same products |

Open (only the planned cell counts are a row of signoff/pending):

- Nothing fails in the last whole sign-off run of either level. The top's
  run rests on the SRAM's typical-only timing view (derated 10% each way in
  the SDC), so its SRAM paths are estimates.
- The top's run with the skew ECO came from `make top-views-final` and the
  sign-off command run by hand in a second clean clone, since `make
  signoff` in the first clone stopped at the failed clocks check; `make
  signoff` has not yet run both levels through to a pass in one go.
- The tile's reset must last three cycles (interface specification,
  section 2), found by the bench run tile_resets; two tile control mutants
  and two others survive for the reasons in the verification plan,
  section 4.3. These are not pending rows, since the checks pass.
- Flat timing lists port paths apart from its verdict, since the SDC's
  budgets follow the mean clock arrival, which the flat design takes over
  the tiles' registers too; the top's own sign-off judges those paths. On
  P9 with the ECO, 111 port paths in func and 181 in shift read negative
  hold at FF there, against the flat design's mean arrival.
- Margins are thin: the worst slew is 0.3199 ns against 0.32 ns, and hold
  +2.3 ps at the top.
- The locked planned cell counts are twice the statement of work's.
- The port register clock check is left to the sign-off command's `clocks`
  check, which measures it; the project writes no copy of it. No SDC limits
  clock slew, so the project's clock slew check does not apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Design specification, ports and registers, verification plan, review table, integration notes (doc/integration.rst) |
| rtl/ | Verilog RTL, one module per file |
| model/ | Bit-exact, cycle-exact reference model and the vector generator |
| tb/, tests/cases/ | Testbench and its generated vectors |
| constraints/ | SDC by level and mode |
| flow/ | Synthesis settings and the project's own Tcl stages for each level |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configurations; the `*.limits.toml` files hold the specification's limits |
| runs/ | Table of runs and the record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts
with the asap7 platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy.

## Use

| Command | Does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants, the tile flow through placement with its checks, and the early sign-off runs |
| `make tile-views` | Tile from RTL to GDS and its views under build/mic_tile/ |
| `make top-views-final` | Top from RTL to GDS and its views under build/tucana_mic/ |
| `make top-route-image` | Picture of the routed top from its final database, the top's cells coloured by unit |
| `make signoff` | Both levels to GDS, the sign-off command on each, and the project's own checks; SIGNOFF_FLAGS=--record records the figures |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under build/handoff/ |
| `python3 model/gen_cases.py` | Regenerates tests/cases/ from the model |

`make ci` passed from a clean clone with an empty HOME at commit 8d8e908,
in 21 minutes beside a running route.
Build output goes to build/, which is never committed. Every result is
rebuilt from the committed files.
