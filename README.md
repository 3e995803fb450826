# Tucana-MIC

Tucana-MIC is the multipath interference canceller of one 800G PAM4 optical
lane. It takes 64 equalized 12-bit samples per cycle at 1.0625 GHz, estimates
the slowly varying interference beat at each PAM4 level with a steady-state
Kalman update, and subtracts the interpolated beat from every sample before
the final slicer. It is hardened on ASAP7 as one macro of two levels: the top
`tucana_mic` with six 64 x 256 SRAMs, the estimator and every port, and eight
copies of the tile `mic_tile`, hardened once.

![Placed top, run P1](doc/images/tucana_mic_place.png)

The picture shows the placed top of run P1: eight tiles (grey), the three
SRAM columns (blue) facing east, the estimator in the centre channel and the
port registers in the strips. The placed tile of run T3 is in
doc/images/mic_tile_place.png.

The design is **not signed off**. Both levels are placed; the top misses its
placement timing target on scan port paths. Clock trees, routing, GDS and the
whole sign-off run are still to come.

## Targets and results

The figures below come from commit 8c6e4ce, whose RTL and flows the later
commits leave unchanged. Each names the run that
made it: bench figures come from `make ci` at that commit, flow figures from
the runs in runs/runs.rst. Placement figures are at SS in func with ideal
clocks, so they are not sign-off figures.

The table below holds the specification's targets against what has been
measured so far.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 64 symbols a cycle | 64 | bench, workload |
| Latency, eq_data to fec_dec | at most 52 cycles | 46 | bench, workload |
| Estimate in use after the window's last cycle | at most 28 cycles | 26, by the latency table; the bench checks every output bit-exactly | bench, all runs |
| Tile setup at placement, SS func | WNS no worse than -47 ps | +52.9 ps, TNS 0 | T3 |
| Top setup at placement, SS func | WNS no worse than -47 ps | -71.1 ps, TNS -118.7 ps, on scan ports only; estimate, provisional tile views | P1 |
| Tile utilization at the floorplan | 58% | 57.96% (core 47.2 x 106.4 um) | T3 |
| SLVT share, tile | at most 32% of cells | 21.3% at placement | T3 |
| SLVT share, top | at most 32% of cells | 9.2% at placement | P1 |
| Tile to tile channels | at most 12 um | 8.29 um | P1 |
| Outline | 5:1 | 595.35 x 119.07 um | P1 |
| Tile cells | about 22,000 | 20,776 at synthesis, INTERP_POINTS 5 | S1, T3 |
| Sign-off at every level | SIGNOFF PASS | not run | none |
| Setup and hold at SS and FF, routed | no negative slack | not run | none |
| Static IR drop | 1% tile, 2% top | not run | none |

## Closed and open

Closed:

- The design specification, the port and register specification, the
  verification plan and the review table, with every plan finding and the
  two cases of the second review (doc/).
- The bit-exact, cycle-exact reference model and its vectors (model/,
  tests/cases/).
- The whole RTL at full size, with `INTERP_POINTS` set to 5 from the first
  synthesis (run S1).
- The testbench: seven runs pass at both levels, and mutants pass at the top.
- The tile flow through placement with its own checks; the tile meets the
  placement target (run T3).

Open:

- Top placement timing: -71.1 ps against -47 ps (run P1), on scan port
  paths in func mode; the next run places the port buffers at the ports and
  retimes each tile chain beside the scan ports.
- The top is placed against a provisional tile abstract and estimated tile
  arcs, not views of the placed tile.
- Synthesis merged the per-tile reset copies and the per-column bank
  selects.
- Clock trees, routing, GDS, hand-off views and the whole sign-off run at
  both levels; no `signoff run` without `--only` or `--early` has been made.
- Coverage, gate-level simulation, scan shift simulation, the four-state
  reset simulation and flat timing are not run yet.
- The mutants check passes, but six mutants survive the top's draw. Two sit
  on clock-gate enables and reset values that no port shows, one on the
  slicer needs a threshold that is not a multiple of 64 on that lane, and
  three need a test that sees a tile's ports; none has a better test yet.
- signoff/pending lists each open item with its figure, including the locked
  planned cell counts, which are twice the statement of work's.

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
| `make ci` | The test command: bench and mutants at both levels, the tile flow through global placement with its checks, and the early sign-off runs |
| `make tile-place` | Tile from RTL to a placed database under build/mic_tile/ |
| `make top-place` | Top from RTL to a placed database under build/tucana_mic/ |
| `python3 model/gen_cases.py` | Regenerates tests/cases/ from the model |

`make ci` passed from a clean clone with an empty HOME at commit 8298f73 in
10.5 minutes on this machine. Build output goes to build/, which is never
committed. Every result is rebuilt
from the committed files.
