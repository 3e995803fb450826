# Tucana-MIC

Tucana-MIC is the multipath interference canceller of one 800G PAM4 optical
lane. It takes 64 equalized 12-bit samples per cycle at 1.0625 GHz, estimates
the slowly varying interference beat at each PAM4 level with a steady-state
Kalman update, and subtracts the interpolated beat from every sample before
the final slicer. It is hardened on ASAP7 as one macro of two levels: the top
`tucana_mic` with six 64 x 256 SRAMs, the estimator and every port, and eight
copies of the tile `mic_tile`, hardened once.

![Placed top, run P8](doc/images/tucana_mic_place.png)

The picture shows the placed top of run P8: eight tiles (grey), the three
SRAM columns (blue) facing east, each pair 0.432 um apart, the estimator in
the centre channel and the port registers in the strips. The placed tile of
run T3 is in doc/images/mic_tile_place.png.

The design is **not signed off**. Both levels are routed and have a GDS and
a whole sign-off run. The tile's run (run T5) ends SIGNOFF OPEN: every check
passes but the control-logic mutants, which stand in signoff/pending.
The top's last whole sign-off run (run P6, commit cbc9139) ended SIGNOFF
FAIL. Run P8, which carries a fix for each of its failures, is routed
with no router violation and has a GDS; its sign-off run at commit 6782399
left out drc, bench, coverage and mutants for time, so it is partial. In
it slack, equiv, rtl, gatesim, routing and the VDD drop pass, and the
items still failing are rows of signoff/pending, listed under Open below.

## Targets and results

Each figure names the run that made it (runs/runs.rst). Tile figures come
from run T5, built and signed off at commit 8b74a85 (sign-off with
--record). Top figures come from run P8 (commit a65b67d, ECO stage of
6782399) and its partial sign-off run at 6782399 (build/signoff_p8),
and otherwise from run P6 and its whole sign-off run at cbc9139.
Top figures rest on the SRAM's typical-only view, so they are estimates.

The table below holds the specification's targets against what has been
measured.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 64 symbols a cycle | 64 | bench, workload |
| Latency, eq_data to fec_dec | at most 52 cycles | 48 | bench, workload |
| Estimate in use after the window's last cycle | at most 28 cycles | 28, by the latency table; the bench checks every output bit-exactly | bench, all runs |
| Tile sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass, control mutants 12 of 20 against 14 | T5, f347e91 |
| Tile setup and hold, routed, SS and FF | no negative slack | setup +16.8 ps, hold +4.6 ps (sign-off's extraction) | T5 |
| Tile static IR drop | at most 1% | passes sign-off's `ir` | T5 |
| Tile utilization at the floorplan | 58% | 57.91% (core 46.4 x 104.8 um) | T5 |
| SLVT share, tile | at most 32% of cells | 17.1% | T5 |
| Top setup at placement, SS func | WNS no worse than -47 ps | +16.1 ps after repair on global-route parasitics | P8 |
| Top setup after the tree, SS func | no negative slack | -3.7 ps (TNS -4.9 ps); +20.0 ps within the 20 ps margin after repair at global route | P8 |
| Top sign-off | SIGNOFF PASS | P6 whole run SIGNOFF FAIL; P8 partial run fails electrical and ir; levels is open on the tile's mutants | P6, P8 |
| Top setup and hold, routed, SS and FF | no negative slack | setup +3.4 ps, hold +1.3 ps (sign-off's slack check) | P8 |
| Top global routing | no overflow | none | P8 |
| Top detailed routing | no violation | 0 router violations after 14 passes; sign-off's routing rules pass | P8 |
| Top static IR drop | at most 2% | VDD passes; VSS 9.8% at a wire above SRAM column C1 | P8 |
| Top slew | 0.32 ns at SS | 8 INVx1 outputs up to 0.381 ns | P8 |
| Flat timing across the levels | no negative slack | func SS -10.65 ps, func FF -2.83 ps on register paths (P6 top with the T5 tile); port paths listed apart; not yet run on P8 | P6, T5 |
| SLVT share, top | at most 32% of cells | 6.09% of 31,655 cells | P8 |
| Tile to tile channels | at most 12 um | 6.97 um (widest, routed) | P8 |
| Outline | 5:1 | 594.00 x 118.80 um | P8 |
| Tile cells | about 22,000 | 19,821 at synthesis, INTERP_POINTS 5 | T5 |

## Closed and open

Closed:

- The design specification, the port and register specification, the
  verification plan and the review table (doc/).
- The bit-exact, cycle-exact reference model and its vectors (model/,
  tests/cases/).
- The whole RTL at full size, frozen at commit b9a74da, with three later
  changes from reports (below).
- The testbench: seven runs pass at both levels, with 100% of lines and
  branches covered at both; mutants pass at the top (27 of 30, control 17 of
  20). CI runs bench, coverage and mutants.
- The tile from RTL to GDS and its views for the top (LEF, and Liberty one
  corner a session), rebuilt as run T5 at 8b74a85, with the whole sign-off
  run open only on mutants (setup +16.8 ps, hold +4.6 ps, 8.49 mW).
- The top from RTL to GDS once (run P6) with a whole sign-off run, and run
  P8 with the fixes that run called for: the tile scan inputs registered in
  the RTL, the digit products from carry-save rows and a kept prefix adder,
  the SRAM pairs 0.432 um apart, the core M5 straps 0.5 um from the tiles,
  M8 and M9 at half the pitch, one tie cell beside each tied pin, repair
  margins of 20 ps setup, 15 ps hold and 20% slew, and an ECO stage that
  reads its parasitics per corner. Run P8 placed at +16.1 ps, met setup and
  hold at global route without overflow, and was routing at 2 markers.
- The project's own checks, each seen to fail on a bad input: scan shift
  simulation through every chain (passes on the final netlists of both
  levels together), four-state reset simulation, SLVT share, slice
  registers, channels, the tile's drop fed at the top's vias, and flat
  timing, now run on the final data of both levels.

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

Open (each is a row of signoff/pending, except where said):

- Top electrical: eight INVx1 outputs exceed the 0.32 ns slew limit at SS,
  worst 0.381 ns (P8). The tie cells beside their loads cleared run P6's
  2.1 ns and its 144 other pins. An SLVT swap of the eight drivers broke
  setup in the ECO; they need a larger drive before routing.
- Top IR drop: VSS 9.8% against 2% at a wire above the upper SRAM of column
  C1 (P8); VDD passes. Run P6 had VSS 6.2% at a strip rail, since fixed.
- Top levels: the partial run failed levels, since the tile's run predated
  a65b67d (a change of rtl/mic_kalman.v); the tile's whole run made again
  at f347e91 ends SIGNOFF OPEN with 26 checks passed, and levels then reads
  open on the tile's mutants (build/signoff_p8_levels).
- The P8 run also passed clocks (run P6's 60.7 ps pin is gone), lvs, grid,
  power (131.5 mW), structure, crossings and the SDC checks.
- Top sign-off at P8 left out drc, bench, coverage and mutants (bench,
  coverage and mutants passed at a65b67d in separate runs; drc passed on
  run P6), and has no --record run yet, so runs/signoff.csv holds run P6's
  top figures.
- Own checks on P8: scan shift simulation PASS through every chain of the P8 and T5 final netlists together, SLVT 6.09%, channels 6.97 um; flat timing and
  the tile feed drop not yet run on it.
- Tile control mutants: 12 of 20 against 14; the ten survivors cannot be
  seen from the top's ports (verification plan, section 4.3).
- Tile pins (the project's floorplan check, not a sign-off row): the routed
  tile of run T5 has dly_data[47] 0.56 um inside lane 4. The flow places
  the lane pins first since a669ebe, and CI's floorplan check passes on
  it; the tile has not been rebuilt with it, so run P8 uses the earlier
  pins, and the next tile run moves the tile's pins and so the top's.
- `make signoff` from a clean checkout has rebuilt and signed off only the
  tile (at 33bfea5); the top's part has not run from a clean checkout.
- Flat timing lists port paths apart from its verdict, since the SDC's
  budgets follow the mean clock arrival, which the flat design takes over
  the tiles' registers too; the top's own sign-off judges those paths.
- The locked planned cell counts are twice the statement of work's.
- The port register clock check is left to the sign-off command's `clocks`
  check, which measures it; the project writes no copy of it. No SDC limits
  clock slew, so the project's clock slew check does not apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Design specification, ports and registers, verification plan, review table |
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
| `make signoff` | Both levels to GDS, the sign-off command on each, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels under build/handoff/ |
| `python3 model/gen_cases.py` | Regenerates tests/cases/ from the model |

`make ci` passed from a clean clone with an empty HOME at commit fc4fd21
with the change of a669ebe applied, in 18 minutes beside a running route.
Build output goes to build/, which is never committed. Every result is
rebuilt from the committed files.
