.. ===========================================================================
.. top_place.rst  Run P1, first placement of the top
.. ===========================================================================

=====================================
Run P1: first placement of the top
=====================================

1 Run
=====

Run P1 took the top of commit 8c6e4ce through synthesis, floorplan, power
grid, scan, global placement, and repair with detailed placement
(``make top-image top-early``, 4 threads, about 17 minutes). The tile was a
provisional abstract of the planned 47 x 106 um with estimated arcs, written
by flow/tucana_mic/tile_views.py, and the SRAMs have only a typical view, so
every figure here is an estimate. Two runs from the same inputs gave the same
figures.

The floorplan stage set the outline from the tile height: 106.11 um of tile
plus twice 1.08 um of margin and 5.40 um of strip gives 119.07 um, and 5:1
gives 595.35 um. The fixed items of the band take 562.18 um, which leaves
8.29 um for each tile to tile channel. Every SRAM column turns its pins
east, into a channel that also faces the west pins of the next tile. The
early sign-off run of the placed database passed lock, placement, constrained,
exceptions and sdc.

2 Timing
========

Setup at SS in func, with ideal clocks, is listed below by interface.

==================================  =====================  ====================
Paths                               Placement parasitics   After repair on
                                    (ps)                   global route (ps)
==================================  =====================  ====================
Worst of all                        -145.5                 -71.1
TNS                                 -1,252                 -118.7
SRAM to bank select                 +406                   +411
Bank select to distribution         +577                   +566
Distribution to ingress strip       +669                   +671
Ingress strip to tile               +604                   +604
Broadcast to tile                   +442                   +394
Tile to reduction pair              +76                    +72
Reduction to estimator              +42                    +17
==================================  =====================  ====================

Every path that misses by more than 3 ps is a scan port path in func mode.
The scan ports take half the period outside the die, leaving 442 ps for up
to 540 um from a tile's west edge to the east edge. The worst path, from
build/tucana_mic/reports/5_place_paths_routed.txt::

   u_tile1/scan_out[3] (mic_tile)          95.6    95.6 v
   tile_pin_buffer_612471/Y (BUFx12f)      25.3   120.9 v
   place12105 .. place12102 (BUFx6f)      277.8   398.7 v
   output1789/Y (BUFx6f_ASAP7_75t_SL)     114.4   513.1 v
   scan_out[7] (out)                               513.7
   output external delay                 -470.6
   slack (VIOLATED)                                -71.1

The port buffer alone takes 114 ps, since it drives a long wire to the pin.
The estimator's product stage misses by 1 to 3 ps. Hold at placement is +19
ps worst.

3 What follows
==============

The target of -47 ps is missed by 24 ps, on scan ports alone. The next run
places the port buffers at the ports and adds a retiming flip-flop for each
tile chain beside the scan ports, which leaves the func-mode port path a few
micrometres long. Clock trees, fast-corner hold and routing were not run.
Synthesis merged the eight per-tile copies of the depth-2 reset and the three
per-column bank selects into one flip-flop each; they need to be kept apart.

4 Run P2
========

Run P2 took the top of commit cbb5444 through the same stages
(``make top-image``, 4 threads, provisional tile views). The scan stage put
a retiming flip-flop (DFFHQNx2) beside the east scan ports for each of the
32 tile chains, and synthesis kept the eight depth-2 reset copies and the
three bank selects apart (11 flip-flops in place of 2).

The table below compares the two runs at SS in func.

=====================================  ============  ============
Paths                                  P1 (ps)       P2 (ps)
=====================================  ============  ============
Worst, placement parasitics            -145.5        -68.0
Worst, after repair on global route    -71.1         -12.6
TNS, after repair on global route      -118.7        -38.2
Tile to reduction pair                 +72           +44.6
Reduction to estimator                 +17           +5.8
Hold, worst                            +19           +19.2
=====================================  ============  ============

The worst paths are now the estimator's product stage (-12.6 ps, from
``u_kalman.active_gain_value_q[6]`` to ``u_kalman.product_value_q[27]``) and
chain 32 of the top's own flops, which ends on ``u_egress.fec_data[0]`` at
the west end of the die (-4.2 ps to ``scan_out[32]``). The next commit
retimes every clk chain at the ports, the top's own included. The target
of -47 ps at placement is met, on provisional tile views.

5 Run P3
========

Run P3 took the top of commit 54fcf33 through placement against the tile's
own views of run T4 (8 threads), with every clk chain retimed at the ports
and the estimator's innovation register copied per product. Placement
reads -76.2 ps on placement parasitics and -35.3 ps (TNS -94.5 ps) after
repair on global-route parasitics, within the target of -47 ps. The worst
paths are the gain products, from ``u_kalman.active_gain_value_q[8]`` to
``u_kalman.product_value_q[27]``. Tile to reduction is +12.1 ps and
reduction to estimator +28.4 ps.

6 Clock tree of run P3
======================

The first tree, at commit a8b661a, is recorded here, since it
decides the next work. The tree balanced the tiles by the insertion that
their views give (about 195 ps inside the tile), and the top's registers
came out between 246.7 and 590.8 ps, a spread of 344 ps. Hold repair then
needed 10,106 buffers, which met hold (+2.3 ps) at 79% utilization. Setup
after the tree is -419.4 ps (TNS -3,091 ps), on the scan_in ports into
``u_tile0``: the port takes half the period, and the path then crosses the
die to the tile's west edge in the rest, with the tile's clock pin reached
about 250 ps ahead of the top's registers. The next runs retime the scan
inputs beside the ports as the outputs are, and build the top's tree as a
trunk along the band, so that the register spread comes down before hold
is repaired.

7 Routing attempt of run P3
===========================

The route stage of commit a8b661a started on the database after the tree,
whose hold buffers had raised the top from 25,077 placed cells to about
35,000 and its utilization to 79%. Its global route ran for 47 minutes
without ending, with 50 congestion iterations allowed, and was stopped. A
global route of the same database with congestion allowed and 5 iterations
a round (build only, not part of the flow) was still removing overflow
after more than 20 minutes. Placement's own global route of the same
design, before the hold buffers, had ended without overflow. The hold
buffers, which follow from the tree's 344 ps spread, are the cause, so the
tree comes before any routing work. No GDS of the top exists yet.

8 Run P4
========

Run P4 took the top of commit 004830b through placement (8 threads), with a
retiming flip-flop beside every clk chain's scan_in port as well. The scan
inputs left the list of failing paths. The worst path is again the gain
product, now at -120.2 ps on placement parasitics and -93.9 ps (TNS
-509.0 ps) after repair on global-route parasitics, from
``u_kalman.active_gain_value_q[2]`` to ``u_kalman.product_value_q[27]``.

The table below gives the same stage in the three placements of the real
design.

====  =======  ==============================  ================
Run   Commit   Worst product path (ps)         Threads
====  =======  ==============================  ================
P2    cbb5444  -12.6                           4
P3    54fcf33  -35.3                           8
P4    004830b  -93.9                           8
====  =======  ==============================  ================

The 17 x 13 signed products take about 30 cells in one cycle, and small
changes elsewhere move them by 80 ps, so the placement target of -47 ps is
not met robustly. The product needs a pipeline stage in the RTL, with the
estimator's latency and the specification's tables moved by one cycle.

9 Run P5
========

Run P5 took the top of commit a87cf42 through placement (8 threads, tile
views of run T4). That commit splits each gain product over two stages:
a partial stage multiplies the innovation by the gain's three 4-bit digits,
and the product stage adds the three partial products. The estimator takes
eight stages, E(k) is in use at cycle 28, and the delay line grows from 35 to
37 cycles (design specification, section 2).

The table below compares the placed top with run P4 at SS in func.

=====================================  ============  ============
Paths                                  P4 (ps)       P5 (ps)
=====================================  ============  ============
Worst, placement parasitics            -120.2        -24.0
Worst, after repair on global route    -93.9         -5.7
TNS, after repair on global route      -509.0        -5.7
Tile to reduction pair                 n/a           +18.6
Reduction to estimator                 n/a           +69.7
Hold, worst (ideal clocks)             n/a           +8.5
=====================================  ============  ============

The one failing path runs from ``u_kalman.innovate_value_innovation_q[0]``
to ``u_kalman.partial_value2_q[17]``, through the 5 x 17 partial product.
The placement target of -47 ps is met. The top holds 25,921 standard cells
without taps (4,024 um2), 6.4% of them SLVT.

10 Clock tree study and run P6
==============================

The clock tree builder ran on the placed top of run P4 with the tree
settings below, without timing repair, and each register's arrival was read
at SS on placement parasitics (clock wires on M5). Hold endpoints count
those under 10 ps at FF before repair.

=====================================  ==================  ===========  =============
Tree settings                          Registers, 5th to   Tile pins    Hold endpoints
                                       95th pct (ps)       (ps)         under 10 ps
=====================================  ==================  ===========  =============
Builder's own (30 within 50 um)        515 to 605          345 to 404   3,041
Clusters 12 within 20 um, tile pairs   423 to 519          260 to 280   3,235
Same, buffer spacing 60 um             448 to 553          292 to 311   3,745
Same, clusters 8 within 15 um          426 to 514          260 to 280   3,188
Clusters 12 within 20 um, over tiles   432 to 493          255 to 273   2,605
=====================================  ==================  ===========  =============

The last row is the flow's setting. The hold endpoints come mostly from the
eq_data inputs (768 endpoints, -27 to -105 ps): the minimum input delay of
0 ps counts from the mean register arrival, and the 5% derates on about
300 ps of insertion at FF take 28 ps of that on their own. Hold repair with
buffers alone needed 7,725 buffers on the database of run P5; with the HB
delay cells allowed it needs 3,211 HB4xp67 cells in run P6.

After the tree of run P5, the worst setup path ran from ``u_tile0/acc_sum[0]``
to ``u_reduce.pair0_sum_q[19]`` at -62.3 ps: flat synthesis had mapped the
21-bit pair sum as a ripple of 18 MAJx2 cells, since the tile's outputs
arrive 360 ps into the cycle and synthesis cannot see it. Commit b9a74da
writes the reduction's sums as Kogge-Stone adders with kept prefix levels
(10 cells, 498 ps from the clock against 774 ps, SS, ideal clocks).

Run P6 took commit b9a74da with the flow of commit e236264 through the clock
tree (8 threads).

=====================================  ============  ============
Figure                                 P5 (ps)       P6 (ps)
=====================================  ============  ============
Placement, after repair on global      -5.7          -1.8
route, worst setup
Tile to reduction pair, placement      +18.6         +100.8
After the tree and repair, setup       -62.3         -18.6
After the tree and repair, TNS         -789.3        -170.0
After the tree and repair, hold        +9.6          +9.1
=====================================  ============  ============

A global route of the P5 tree with 0.3 of every layer held back left
27,292 overflows after one iteration, all horizontal, over tiles T1 to T3
where M6 is the only horizontal layer; with 0.15 on M2 and M3, 0.1 on M4,
M5 and M7 and none on M6 it ended without overflow in 7 minutes.

11 Routing, GDS and the first sign-off run of run P6
====================================================

Run P6 went on from its tree through global routing with repair (no
overflow; setup +10.1 ps and hold met with 93 more hold buffers on
global-route parasitics), detailed routing, the ECO stage, fill, GDS and
views (8 threads). Detailed routing took 2 hours 32 minutes: 18,659
violations after the first pass, 2,926 after the second, 47 after the
eighth and 3 from the seventeenth on, through pass 64. The routed database
holds 34,351 routed nets and no unrouted one. The routing stage ran with
route.tcl of commit e236264, and was keyed afterwards for commit 889365b,
whose route.tcl passes the router's default of 64 passes and three antenna
rounds explicitly. An edit of route.tcl during the run broke the script's
last lines after write_db, which is why the stage was not keyed by the run.

On OpenRCX parasitics the routed top reads setup +38.9 ps and hold -9.8 ps;
the ECO stage swapped 3 cells and left both. The first whole sign-off run
(commit cbc9139, with the layout of this run) read the following.

==================  ===========================================================
Check               Result
==================  ===========================================================
slack               setup -10.7 ps at SS (2 endpoints, active gain to partial
                    product), hold -2.8 ps at FF (3 scan inputs)
electrical          2.1 ns of slew at the APB reset synchronizer, from one
                    TIEHIx1 at x = 516 um that ties 19 pins across the die;
                    144 more pins up to 0.43 ns against 0.32 ns
ir                  VDD 2.03%, VSS 6.2% at (182.8, 115.0 um) against 2%
clocks              60.7 ps of clock slew at one register at TT against 60 ps
routing             3 M4 spacing markers at the SRAM pairs
equiv, rtl          32 tile scan inputs behind the scan stage's retiming flops
gatesim             synthesized netlist, fresh-bit assertion from a random
                    start before the reset pipeline is flushed
structure           APB bits unused by the registers, listed since; passes
                    7 of 7 in a run with --only on the same layout
crossings           183 unlisted crossings, listed since; passes 8 of 8 in
                    that run
record              no row for tucana_mic; rows written since from this
                    run's figures
levels              open, since the tile's own run is open on its mutants
drc                 pass, 0 markers in the judged rules (159 of 793 windows)
lvs, grid, power,   pass
bench, coverage,
mutants, sdc,
constrained
==================  ===========================================================

Flat timing of both levels' final netlists with each SPEF at its instance
path read setup -10.7 ps (func SS, 2 endpoints), hold -16.0 ps (func FF,
287 endpoints, eq_data into the ingress registers) and passed in shift. The
project's checks read SLVT 7.9% of 30,910 cells, channels 7.45 um, and the
tile's drop fed at the top's vias 0.16%.

12 Run P7
=========

Run P7 took the top of commit 8fe74d9 with the views of the tile's run T5
(8 threads) from synthesis. It carried the fixes that run P6's sign-off
called for, which the table below lists with the check that each answers.

==============================================  ===================
Change                                          Check of run P6
==============================================  ===================
RTL register tile_scan_in_q for the tile chains equiv, rtl
Fresh-bit assertion armed after eight resets    gatesim (tile RTL)
SRAM banks 0.432 um apart                       routing
Core M5 straps 0.5 um from the tiles' edges     ir (VSS)
M8 and M9 at half the pitch                     ir (VDD)
One tie cell beside each tied pin               electrical
Repair margins 20 ps setup, 15 ps hold, slew    slack, electrical
==============================================  ===================

The new tile (47.466 x 105.840 um) gave a die of 594.000 x 118.800 um and
tile to tile channels of 7.09 um. The scan stage kept the 32 tile chain
inputs plain and moved them beside their ports, and placement made 46 tie
cells. Top synthesis mapped the estimator's digit products anew: after
repair on global-route parasitics the worst setup slack was -125.5 ps, and
after the tree and its repair -75.2 ps on 12 endpoints, every one from
u_kalman.innovate_value_innovation_q to a partial_value register through
28 cells. Hold repair at the tree added 4,343 buffers, the worst before it
-117.7 ps at tile_scan_in_q[5]. The run was stopped in global routing, and
the products were rebuilt in the RTL (run P8).

13 Run P8
=========

Run P8 took the top of commit a65b67d, run P7's inputs with the digit
products of mic_digit_multiplier, from synthesis (8 threads; ECO stage of
commit 6d6c965). The table below follows it by stage.

=====================================  ==================================
Stage                                  Figure
=====================================  ==================================
Placement, placement parasitics        setup +3.2 ps
Placement, after repair on             setup +16.1 ps, TNS 0
global-route parasitics
Clock tree and repair                  setup -3.7 ps (TNS -4.9 ps), hold
                                       +7.1 ps; 2,744 hold cells, 327 more
                                       for shift
Global route and repair                no overflow; setup +20.0 ps and
                                       hold met within the margins, with
                                       101 more hold buffers (31 minutes)
Detailed routing                       13,072 violations after the first
                                       pass (32 minutes), 2,451 after the
                                       second (35), 28 after the tenth and
                                       0 after the fourteenth (2 h 44 min)
ECO on OpenRCX, read per corner        setup -12.2 ps to -5.1 ps with two
                                       swaps, hold +1.3 ps; 8 INVx1 drivers
                                       up to 381 ps of slew against 320
=====================================  ==================================

The first ECO of this run also swapped eight HB4 delay cells on setup
paths, and the drivers of the slew misses, to SLVT, and read setup -1183.5
ps after it; delay cells and slew-miss drivers keep their flavour since
commit 6782399, with which the ECO, fill, GDS (83 MB) and views were
made again. A sign-off run of this layout without drc, bench, coverage
and mutants (build/signoff_p8, commit 6782399) is recorded below.

The partial sign-off run (commit 6782399, 14 threads, 12.5 minutes) read
the following.

==================  ===========================================================
Check               Result
==================  ===========================================================
slack               pass: setup +3.4 ps at SS, hold +1.3 ps at FF
equiv, rtl          pass; the tile scan inputs now come from tile_scan_in_q
gatesim             pass, synthesized and final netlists
routing             pass
clocks              pass
electrical          8 INVx1 outputs over 0.32 ns at SS, worst 0.381 ns
ir                  VDD pass; VSS 9.8% at wire11450 (266.3, 108.0 um), above
                    the upper SRAM of column C1
levels              the tile's run predated a65b67d, a change of a top file;
                    open on the tile's mutants after the tile's run at f347e91
lvs, grid, power,   pass (power 131.5 mW)
placement, design,
structure,
crossings, sdc,
constrained,
exceptions,
corners, macros,
parasitics, size
not run             drc, bench, coverage, mutants (bench, coverage and mutants
                    passed at a65b67d in separate runs)
==================  ===========================================================

Each failing item except levels' stale input and the two open rows was a
pending row from run P6 whose failure is gone; those rows are removed.


14 Run P9
=========

Run P9 took the top of commit e6e4f04 with the views of the tile's run T6
from synthesis, in a clean clone by ``make -j3 signoff SIGNOFF_FLAGS=--record``
(8 threads for the flow). Commits pulled into the clone during the run
changed only the bench, the documents and the pending list. It carried two fixes from run P8's sign-off. The
core's M5 straps stop 0.3 um from each SRAM column in place of 1.0 um, so
that the first VSS rail above column C1 reaches seven via stacks over the
column (pdngen on run P8's floorplan). Repair on global-route parasitics
aims 40% under the slew limit in place of 20%, since extraction read up to
1.45 times the global-route slew on long nets. The table below follows the
run by stage.

=====================================  ==================================
Stage                                  Figure
=====================================  ==================================
Placement, placement parasitics        setup +8.4 ps
Placement, after repair on             setup +5.2 ps, TNS 0
global-route parasitics
Clock tree and repair                  setup +3.4 ps, hold +7.4 ps;
                                       3,985 hold cells, 247 more for
                                       shift (382 s)
Global route and repair                no overflow; 811 buffers in 459
                                       nets for slew, setup +20.3 ps and
                                       hold met within the margins, with
                                       362 more hold buffers (38 minutes)
Detailed routing                       12,730 violations after the first
                                       pass (28 minutes), 2,540 after the
                                       second (32), 100 after the sixth
                                       and 0 after the twelfth (1 h 53
                                       min)
ECO on OpenRCX, read per corner        setup -9.8 ps to +17.9 ps with six
                                       swaps, hold +2.3 ps
=====================================  ==================================

Before the whole sign-off run, ``signoff run --only electrical,ir`` on the
routed top read the worst slew at 0.3199 ns (_20172_/Y, SS) against 0.32
ns, and a drop of 1.68% on VDD and 1.57% on VSS against 2%. The pending
rows for both were then removed.

The whole sign-off run of this layout (``make signoff`` in the clean clone
at commit c449d88, 6 threads, 46 minutes of drc among 52) ended SIGNOFF FAIL
with 27 checks passed and one failed. The table below lists its results.

==================  ===========================================================
Check               Result
==================  ===========================================================
slack               pass: setup +17.9 ps at SS, hold +2.3 ps at FF
electrical          pass: worst slew 0.3199 ns at SS (limit 0.32 ns)
ir                  pass: VDD 1.68%, VSS 1.57% (limit 2%)
power               pass: 131.9 mW
drc                 pass, 144 of 720 windows
mutants             pass (two items)
levels              pass, on the tile's run T6 (SIGNOFF PASS)
clocks              fail: port skew 60.1 ps at SS and 51.3 ps at TT against
                    47.1 ps, on 98 and 70 of 1,744 port registers; all are
                    equalizer input registers (u_ingress.word_data) at the
                    north-west end, worst word_data[4] at (15.5, 115.3) um
bench, coverage,    pass
equiv, rtl,
gatesim, routing,
lvs, grid, others
==================  ===========================================================

The late registers hang on the leaves of one branch at the west end of the
register tree, whose buffer drives 20 leaves over long wires (0.126 ns of
slew at a leaf input). Since clocks failed, ``make signoff`` stopped before
the project's own checks on this layout.

15 Run P9 with the skew ECO
===========================

Commit b76abbc gives the ECO stage a port skew step. Each port register
later than 30 ps after the reference register gets SLVT tree buffers from
its leaf up four levels, which share the layout of the LVT buffers and need
no routing. On run P9's routed top, read on OpenRCX per corner, the step
swapped 63 buffers and moved the worst port register from 66.3 ps to 40.9
ps after the reference, with hold unchanged at +2.3 ps and setup at +14.5
ps after the swap rounds. Two levels left 52.5 ps and three 46.9 ps. The
ECO, fill, GDS and views were made again from run P9's routed database in
a second clean clone at b76abbc (``make top-views-final``, 5 minutes).

The whole sign-off run of this layout (commit b76abbc, ``signoff run
signoff/tucana_mic.toml -j 10 --record``, 28 minutes) ended SIGNOFF PASS
with 28 checks passed: setup +17.9 ps at SS, hold +2.3 ps at FF, port skew
39.4 ps at SS, 38.6 ps at TT and 40.0 ps at FF, worst slew within 0.32 ns,
132.2 mW. The project's own checks then passed on it (``make -o
signoff-top -o signoff-tile -o top-views-final -o tile-views checks-top``):
scan shift through all 40 chains, SLVT 6.24% of 31,993 cells, channels
6.97 um, the tile feed 0.167%, and flat timing (func SS setup +17.9 ps,
func FF hold +2.27 ps on register paths).


16 Tree study on run P9's placement
===================================

Run P9's late port registers hang on the bottom level of the register
tree. The builder puts each branch buffer at its branch point, and where
the tiles leave a region's registers only in the strips and channels, that
point lies far from the loads. On run P9's placement after the tree, with
clock wires on M5, the registers that read more than 40 ps from the mean
hung on four such buffers. The table below lists them.

=============================  =========  ====================  ==========
Branch buffer, location (um)   Leaves     Leaves' box (um)      Registers
=============================  =========  ====================  ==========
clkbuf_5_0_0, (97, 32)         10         x 17 to 98, y 3 to 33  104
clkbuf_5_21_0, (505, 11)       11         x 506 to 591, y 4 to   88
                                          25
clkbuf_5_22_0, (442, 40)       8          x 438 to 480, y 3 to   66
                                          116
clkbuf_5_10_0, (83, 111)       20         x 18 to 94, y 108 to   12
                                          117
=============================  =========  ====================  ==========

Each variant below ran the builder and detailed placement on run P9's
placed database (5_place.odb) with the SRAM clock pins off the tree, as the
tree stage does, and read every top register's clock arrival at SS on
placement parasitics. The port registers are the 1,666 that capture an
eq_data or eq_valid input or launch a fec output. The table below gives the
worst port register against the mean of all registers.

=====================================================  ==========  =========
Variant                                                Worst (ps)  Beyond
                                                                   47.1 ps
=====================================================  ==========  =========
Run P9's settings, leaf clusters of 12                 63.5        170
Clusters of 12, buffers every 40 um                    58.3        108
Clusters of 12, buffers every 20 um (mean 110 ps       47.1        3
later)
Clusters of 6                                          60.6        52
Clusters of 8, buffers every 40 um                     57.4        29
Clusters of 12, each far group split to a copy of its  51.1        46
driver
Clusters of 8, buffers every 30 um, drivers beyond 35  46.8        0
um moved to their loads' centre
Same, drivers beyond 30 um moved                       41.5        0
Same at 35 um, SLVT drivers two levels up for port     34.1        0
registers over 30 ps
=====================================================  ==========  =========

Splitting a long branch net to copies of its driver moved the long wire up
one level without making the far group earlier. Moving the driver to its
loads' centre halves the longest leaf wire. Commit 20fbeaf takes clusters
of 8 within 20 um, buffers every 30 um, a driver reach of 30 um and SLVT
drivers two levels up from each port register later than 30 ps. The tree
stage of that commit on run P9's placement (4 threads) moved 66 drivers and
read the worst port register at 31.5 ps, and at 29.1 ps after 5 SLVT
swaps. The register tree has 705 buffers in place of 445.

17 Run P9's thin margins
========================

Run P9's sign-off read two margins under a picosecond or a few. Each is
read here at its cause.

The worst slew, 0.3199 ns at SS against 0.32 ns, is at _20172_/Y, an
INVx1 (RVT) after the scan flop u_delay.dly_data[266] that drives the
delayed bus bit dly_data[266] from (212.9, 47.7) um to tile T2's pin
dly_data[74] at (201.4, 112.3) um, 76 um away. On placement parasitics the
net has 13.2 fF of wire and 0.225 ns of slew. A global route of run P9's
tree database (3 threads, the flow's layer adjustments) gives it 11.9 fF
and 0.199 ns; once routed and extracted it has 19.6 fF and 0.320 ns, 1.61
times the global-route slew. Repair at global route aims 40% under the
limit, 0.192 ns, so a net just under that target on global route reaches
the limit once routed when its wire grows by that much; the INVx1 follows
its wire, and the detailed router took this one on lower layers. Run P6's
worst ratio had been 1.45. From commit 20fbeaf's successor, repair at
global route aims 50% under the limit, which holds a ratio of up to 2.0. A
maximum wire length of 50 um in repair after the tree was tried first on
run P9's tree database and rejected: it found 3,928 long wires and added
5,101 buffers, and setup went from -0.8 to -23.2 ps on placement
parasitics.

The worst hold, +2.3 ps at FF, is the path from the estimator's
u_kalman.est_value_q[9] to u_broadcast.relay_value_q[9]. The launching
register sits behind the estimator's clock gate, which the builder hangs
on the macro tree with the tiles, so its clock arrives at 224 ps while the
capturing register's arrives at 291 ps on the register tree. Hold repair
put an HB4 delay cell on the path with 15 ps of margin on global-route
parasitics; extraction read 12.7 ps less. It is a top path, not inside a
tile. Flat timing of the same layout, with every tile copy and its
parasitics, read +2.27 ps at FF in func on register paths, the same top
path, so the tiles' own paths inside the flat design read no less than
that. The tile alone holds +6.5 ps (run T6).

18 Run P10
==========

Run P10 is the closure run: ``make signoff`` in a clean clone of commit
0ea6f4b with an empty build folder, 8 threads for the top's flow. In that
clone ``make -j2 top-place`` had first built the tile and the top through
placement at commit ac87311 while the tree settings were studied; the
later commits changed no input of those stages, whose keys held, and
``make`` took every later stage from commit dfc1490 (no flow, constraint,
RTL, bench or sign-off file changed between dfc1490 and 0ea6f4b). The tile
is run T7, the same netlist and views as run T6 byte for byte, and the
top's placement is run P9's byte for byte. The stage times were 93 s for
synthesis, 83 s and 956 s for placement, 474 s for the tree, 3,537 s for
global route and repair, 7,618 s for detailed routing, 101 s for the ECO,
63 s for fill and 126 s for GDS and views. The table below follows the
flow stages of run P10 against run P9.

=====================================  ====================  ====================
Stage                                  Run P9                Run P10
=====================================  ====================  ====================
Tree, worst port register from the     63.5 ps (study)       31.5 ps, 29.1 ps with
mean, placement parasitics                                   5 SLVT drivers
Tree and repair, setup and hold        +3.4 ps, +7.4 ps      -7.8 ps, +14.8 ps
Hold cells after the tree              3,985 and 247 in      2,109 and none in
                                       shift                 shift
Global route, slew repair              563 misses, 811       990 misses, 1,285
                                       buffers (40%)         buffers (50%)
Global route, setup after repair       +20.3 ps              +20.1 ps
Global route, hold cells               362                   223
Global route overflow                  none                  none
Detailed routing                       0 after 12 passes,    0 after 17 passes,
                                       1 h 53 min            2 h 7 min
ECO, port register skew before, on     66.3 ps               34.6 ps
OpenRCX
ECO, SLVT tree buffers of the skew     63                    5 (reserve 30 ps)
step
ECO, setup and hold on OpenRCX         +17.9 ps, +2.3 ps     +18.7 ps, +7.5 ps
=====================================  ====================  ====================

The tree of commit 20fbeaf holds every port register within 34.6 ps of the
reference on the routed, extracted top before any ECO. The ECO's skew step
stays as the last resort; with its reserve of 30 ps it still gave 5 tree
buffers the SLVT flavour (29.7 ps after).

The whole sign-off run of run P10 (``make signoff SIGNOFF_FLAGS=--record``,
10 cores, 2,010 s of drc) ended with the lines below.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 846 s
   PASS  slack        30 of 30 items passed, 262 s
   PASS  drc          3 of 3 items passed, 2010 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tucana_mic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table below compares the signed-off figures of runs P9 (with the ECO
of b76abbc) and P10.

=====================================  ====================  ====================
Figure                                 Run P9                Run P10
=====================================  ====================  ====================
Verdict                                SIGNOFF PASS, 28      SIGNOFF PASS, 29
                                                             (goals judged)
Setup, SS                              +17.9 ps              +19.5 ps
Hold, FF                               +2.3 ps               +7.5 ps
Port register skew, SS / TT / FF       39.4 / 38.6 / 40.0    29.5 / 23.0 / 23.9
                                       ps (after 63 swaps)   ps
Clock slew, TT                         54.5 ps               34.8 ps
Worst slew, SS                         0.3199 ns             0.2453 ns
Static IR drop, VDD / VSS              1.68% / 1.57%         1.68% / 1.57%
Power, TT, workload                    132.2 mW              134.5 mW
Cells placed                           31,993                32,514
Wire length                            603,511 um            603,306 um
=====================================  ====================  ====================

The project's checks of the same run all passed: scan shift through all 40
chains (1,556 cycles), SLVT 6.28% of 32,514 cells, channels 6.966 um, the
tile feed 0.167%, flat timing with every path judged (func SS setup +19.48
ps, func FF hold +2.47 ps inside a tile copy and +7.54 ps at the top, shift
SS setup +335.6 ps, shift FF hold +2.47 ps; 53,183 and 53,000 endpoints,
none negative) and the clock arrival at every register at SS, TT and FF in
both modes (runs/release.rst).
