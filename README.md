# Tucana-MIC

Tucana-MIC is the multipath interference canceller of one 800G PAM4 optical
lane. It takes 64 equalized 12-bit samples per cycle at 1.0625 GHz, estimates
the slowly varying interference beat at each PAM4 level with a steady-state
Kalman update, and subtracts the interpolated beat from every sample before
the final slicer. It is hardened on ASAP7 as one macro of two levels: the top
`tucana_mic` with six 64 x 256 SRAMs, the estimator and every port, and eight
copies of the tile `mic_tile`, hardened once.

![Placed top, run P6](doc/images/tucana_mic_place.png)

The picture shows the placed top of run P6: eight tiles (grey), the three
SRAM columns (blue) facing east, the estimator in the centre channel and the
port registers in the strips. The placed tile of run T3 is in
doc/images/mic_tile_place.png.

The design is **not signed off**. The tile `mic_tile` is routed and its
whole sign-off run ends SIGNOFF OPEN: every check passes but the
control-logic mutants, which stand in signoff/pending. The top is placed
and has a first clock tree, but its placement timing is not met robustly
(the estimator's gain product), and its routing, GDS and whole sign-off run
are still open.

## Targets and results

Each figure names the run that made it (runs/runs.rst). Tile figures come
from run T4 at commit d08f083 and its sign-off run at commit a7d2b3f; top
figures from run P3 at commits 54fcf33 (placement) and a8b661a (clock tree),
and from run P4 at commit 004830b (placement).
Top figures rest on the SRAM's typical-only view, so they are estimates.

The table below holds the specification's targets against what has been
measured so far.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 64 symbols a cycle | 64 | bench, workload |
| Latency, eq_data to fec_dec | at most 52 cycles | 48 | bench, workload |
| Estimate in use after the window's last cycle | at most 28 cycles | 28, by the latency table; the bench checks every output bit-exactly | bench, all runs |
| Tile sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass, control mutants 13 of 20 against 14 | T4 |
| Tile setup and hold, routed, SS and FF | no negative slack | setup +19.1 ps, hold +2.0 ps (sign-off's extraction) | T4 |
| Tile static IR drop | at most 1% | passes sign-off's `ir`; 0.16% fed only at the top's M6 vias (placed top), at the sign-off power of 8.58 mW | T4, P3 |
| Tile utilization at the floorplan | 58% | 57.96% (core 47.2 x 106.4 um) | T3 |
| SLVT share, tile | at most 32% of cells | 19.7% | T4 |
| Top setup at placement, SS func | WNS no worse than -47 ps | -5.7 ps after repair on global-route parasitics, with the gain products over two stages | P5 |
| Top setup after the clock tree, SS func | no negative slack | -419.4 ps on scan_in into u_tile0, now retimed (P4) | P3 |
| Top hold after the clock tree, FF | no negative slack | +2.3 ps, with 10,106 hold buffers | P3 |
| SLVT share, top | at most 32% of cells | 9.0% at placement | P3 |
| Tile to tile channels | at most 12 um | 7.45 um | P3 |
| Outline | 5:1 | 595.35 x 119.07 um | P3 |
| Tile cells | about 22,000 | 20,776 at synthesis, INTERP_POINTS 5 | S1, T4 |
| Top routing and sign-off | SIGNOFF PASS | global route did not end; no GDS | P3 |
| Top static IR drop | at most 2% | not run | none |
| Flat timing across the levels | no negative slack | script runs on placed data only | none |

## Closed and open

Closed:

- The design specification, the port and register specification, the
  verification plan and the review table (doc/).
- The bit-exact, cycle-exact reference model and its vectors (model/,
  tests/cases/).
- The whole RTL at full size. Its last changes (kept per-tile reset copies
  and bank selects, commit cbb5444; one innovation register per gain
  product, commit 54fcf33; the gain products over two stages with a delay
  line of 37 cycles, commit a87cf42) came from runs P1 to P4.
- The testbench: seven runs pass at both levels, with 100% of lines and
  branches covered at both; mutants pass at the top (27 of 30, control 17 of
  20). CI runs bench, coverage and mutants.
- The tile from RTL to GDS and its views for the top (LEF, and Liberty one
  corner a session), with the whole sign-off run open only on mutants.
- The top through placement, with every clk scan chain retimed beside its
  ports, placed at -5.7 ps against the target of -47 ps (run P5).
- The project's own checks, each seen to fail on a bad input: scan shift
  simulation through every chain, four-state reset simulation, SLVT share,
  slice registers, channels, the tile's drop fed at the top's vias (0.16%), and
  flat timing. On the tile they pass.

Open:

- The top's clock tree spreads its registers over 344 ps and needed 10,106
  hold buffers, and setup after the tree was -419.4 ps on the scan inputs
  into the far tiles, which are now retimed beside the ports (run P4). The
  tree needs a trunk along the band (runs/top_place.rst, section 6).
- The top's routing: its global route did not end in 47 minutes on the
  database after the tree, whose 10,106 hold buffers raised utilization to
  79% (runs/top_place.rst, section 7). The top's GDS, whole sign-off run,
  flat timing on final data and its own checks on final data follow it.
- Tile control mutants: 13 of 20 against 14; the nine survivors cannot be
  seen from the top's ports (verification plan, section 4.3).
- `make signoff` has not yet run from a clean checkout; each of its parts has
  run on its own.
- The RTL is not yet declared frozen: the top's timing after its tree
  (reduction pairs -234 ps, estimator state -96 ps) is dominated by the
  tree's spread, and whether the estimator needs another RTL change can be
  judged only on a balanced tree.
- signoff/pending lists each open sign-off item with its figure, including
  the locked planned cell counts, which are twice the statement of work's.
- The port register clock check is left to the sign-off command's `clocks`
  check, which measures it; the project writes no copy of it.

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

`make ci` passed from a clean clone with an empty HOME at commit 63e29ec in
10.2 minutes on this machine.
Build output goes to build/, which is never committed. Every result is
rebuilt from the committed files.
