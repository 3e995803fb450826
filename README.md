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

The design is **not signed off**. Both levels are routed and have a GDS and
a whole sign-off run. The tile's run ends SIGNOFF OPEN: every check passes
but the control-logic mutants, which stand in signoff/pending. The top's
first run ends SIGNOFF FAIL; each failing item is a row of signoff/pending
with its figure and is listed under Open below.

## Targets and results

Each figure names the run that made it (runs/runs.rst). Tile figures come
from run T4 at commit d08f083, reproduced by the sign-off runs at commits
33bfea5 (from a clean checkout) and 5cb5710. Top figures come from run P6:
placement at commit b9a74da, clock tree and routing with the flow of
e236264 (the routing stage keyed for 889365b), and the first whole sign-off
run at cbc9139 on that layout. Top figures rest
on the SRAM's typical-only view, so they are estimates.

The table below holds the specification's targets against what has been
measured.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 64 symbols a cycle | 64 | bench, workload |
| Latency, eq_data to fec_dec | at most 52 cycles | 48 | bench, workload |
| Estimate in use after the window's last cycle | at most 28 cycles | 28, by the latency table; the bench checks every output bit-exactly | bench, all runs |
| Tile sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass, control mutants 12 of 20 against 14 | T4, 5cb5710 |
| Tile setup and hold, routed, SS and FF | no negative slack | setup +19.1 ps, hold +2.0 ps (sign-off's extraction) | T4 |
| Tile static IR drop | at most 1% | passes sign-off's `ir`; 0.16% fed only at the top's M6 vias of the routed top, at 8.58 mW | T4, P6 |
| Tile utilization at the floorplan | 58% | 57.96% (core 47.2 x 106.4 um) | T3 |
| SLVT share | at most 32% of cells | tile 19.7%, top 7.9% | T4, P6 |
| Top setup at placement, SS func | WNS no worse than -47 ps | -1.8 ps after repair on global-route parasitics | P6 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, see Open | P6 |
| Top setup, routed, SS | no negative slack | -10.7 ps, 2 of 15,304 endpoints (estimator partial products) | P6 |
| Top hold, routed, FF | no negative slack | -2.8 ps, 3 endpoints (scan inputs of estimator registers) | P6 |
| Top detailed routing | no violation | 3 M4 spacing markers, one at each SRAM pair | P6 |
| Top static IR drop | at most 2% | VDD 2.03%, VSS 6.2% at one strip cell | P6 |
| Flat timing across the levels | no negative slack | func SS -10.7 ps (2 endpoints), func FF -16.0 ps (287 eq_data inputs), shift passes | P6 |
| Tile to tile channels | at most 12 um | 7.45 um | P6 |
| Outline | 5:1 | 595.35 x 119.07 um | P6 |
| Tile cells | about 22,000 | 20,776 at synthesis, INTERP_POINTS 5 | S1, T4 |

## Closed and open

Closed:

- The design specification, the port and register specification, the
  verification plan and the review table (doc/).
- The bit-exact, cycle-exact reference model and its vectors (model/,
  tests/cases/).
- The whole RTL at full size, frozen at commit b9a74da (below).
- The testbench: seven runs pass at both levels, with 100% of lines and
  branches covered at both; mutants pass at the top (27 of 30, control 17 of
  20). CI runs bench, coverage and mutants.
- The tile from RTL to GDS and its views for the top (LEF, and Liberty one
  corner a session), with the whole sign-off run open only on mutants, and
  reproduced by `make signoff` from a clean checkout of 33bfea5.
- The top from RTL to GDS (run P6): placed at -1.8 ps against -47 ps, a
  clock tree of small leaf clusters with the SRAMs clocked 83 to 103 ps
  ahead of their leaves, hold met with 3,211 delay cells after the tree and
  93 buffers after global routing, global routing
  without overflow, detailed routing to 3 markers, an ECO stage of flavour
  swaps, fill, GDS and views.
- The project's own checks, each seen to fail on a bad input: scan shift
  simulation through every chain (passes on the final netlists of both
  levels together), four-state reset simulation, SLVT share, slice
  registers, channels, the tile's drop fed at the top's vias, and flat
  timing, now run on the final data of both levels.

RTL freeze: the RTL is frozen at commit b9a74da. Its last changes came from
reports: the gain products over two stages with a delay line of 37 cycles
(a87cf42, the placement misses of runs P2 to P4) and the reduction's
Kogge-Stone adders (b9a74da, -62.3 ps from u_tile0 to the pair sum after
the tree of run P5). Later RTL changes need a reason from a report, a
review or a failing test.

Open (each is a row of signoff/pending):

- Top setup -10.7 ps on two paths into the estimator's partial products,
  and hold -2.8 ps on three scan inputs; the ECO stage's flavour swaps left
  them, and flat timing reads hold -16.0 ps on the eq_data inputs.
- Top electrical: one TIEHIx1 cell at x = 516 um ties 19 pins across the die,
  the reset synchronizers' set and data pins among them, which see a slew of
  2.1 ns against 0.32 ns; tie cells need to be placed beside their loads
  (repair_tie_fanout), and 144 more pins exceed the slew limit by up to
  0.11 ns. One clock pin has 60.7 ps of slew at TT against 60 ps.
- Top IR drop: VDD 2.03% and VSS 6.2% against 2%, the VSS peak at a cell of
  the north strip (182.8, 115.0 um).
- Top routing: three M4 spacing markers between each SRAM pair's lower
  SRAM and the first read-data wire of the upper one.
- Top equivalence and RTL: the 32 tile scan inputs come from the retiming
  flip-flops that the scan stage adds, which the RTL lacks.
- Top gate-level simulation of the synthesized netlist: the tile's
  fresh-bit assertion fires from a random start at 2.35 ns, before the
  bench's reset has flushed the random state of the reset pipeline; the
  assertion arms on the first reset cycle and needs to arm after the
  pipeline's depth. The final netlist passes all seven runs.
- Tile control mutants: 12 of 20 against 14; the ten survivors cannot be
  seen from the top's ports (verification plan, section 4.3).
- `make signoff` from a clean checkout of 33bfea5 rebuilt the tile and ran
  its sign-off, which failed only on the recorded latency (since updated),
  and stopped there; the top's part has not run from a clean checkout.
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

`make ci` passed from a clean clone with an empty HOME at commit 0f88ac3 in
11.3 minutes on this machine.
Build output goes to build/, which is never committed. Every result is
rebuilt from the committed files.
