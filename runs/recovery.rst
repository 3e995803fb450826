.. ===========================================================================
.. recovery.rst  Power and area recovery after release 1.0
.. ===========================================================================

==================================================
Power and area recovery after release 1.0
==================================================

1 Scope
=======

Release 1.0 (commit 0ea6f4b, runs T7 and P10) is signed off at both
levels. This record lists the recovery steps that followed it, each made
at the cause that the breakdown of release 1.0 shows (runs/breakdown.rst),
with its figure before and after and whether it was kept. The targets
are the whole macro's power without the SRAMs, at most 96.2 mW against
101.3 mW, and at most 600 hold delay cells at the top, while every target
of the specification and every project check still holds.

2 Baseline
==========

The breakdown of release 1.0 gives the figures below, at TT on the
workload from the sign-off power check, and cell counts from the final
databases.

==========================================  =================  ===============
Figure                                      Release 1.0        Source
==========================================  =================  ===============
Top without SRAMs                           33.285 mW          P10 sign-off
Top clock tree                              10.167 mW          P10 sign-off
One tile                                    8.504 mW           T7 sign-off
Whole macro without SRAMs                   101.32 mW          33.285 + 8 x 8.504
Top hold delay cells                        4,382              breakdown 3.5
Tile hold delay cells                       1,667              breakdown 3.5
Top tree buffers                            925 BUFx16f,       breakdown 2.5
                                            6 BUFx8
==========================================  =================  ===============

The release 1.0 documents gave 2,332 hold cells at the top, the sum of
the two "Inserted N hold buffers" lines of run P10's logs. The stage
databases hold 4,382 (breakdown, section 3.6), so the hold cell target
stands against 4,382.

The breakdown also shows that the workload has a valid word in every
cycle after reset (breakdown, section 4). Gating a register by the valid
bit of its word therefore saves nothing on the figure that the target is
measured by.

3 Steps
=======

The table below lists each step, where it was judged, and its figures.
Each step's own record holds the detail.

+-----------------------------------+----------------------------+------------------------+------------------------+------------+
| Step                              | Judged on                  | Before                 | After                  | Kept       |
+===================================+============================+========================+========================+============+
| Top tree on BUFx8 branches and    | Tree stage on P10's        | 10.88 mW clock, 305.6  | 6.10 mW, 163.8 um2,    | yes        |
| BUFx4f leaves (placement record   | placement (run H1),        | um2, port registers    | port registers within  |            |
| 20)                               | OpenSTA clocks at TT       | within 29.1 ps         | 29.8 ps                |            |
+-----------------------------------+----------------------------+------------------------+------------------------+------------+
| Input port registers on early     | Tree stage (run H2)        | 3,737 delay cells,     | 3,385, eq_data 953;    | yes        |
| leaves (placement record 21)      |                            | eq_data 1,361          | setup 8 ps worse       |            |
+-----------------------------------+----------------------------+------------------------+------------------------+------------+
| Top scan chains reordered along   | Tree stage on P10's        | 3,385 delay cells      | 2,043 (run C1)         | yes        |
| the tree (floorplan notes 2.4)    | placement, with both steps | (run H2)               |                        |            |
|                                   | above                      |                        |                        |            |
+-----------------------------------+----------------------------+------------------------+------------------------+------------+
| Top hold margin 10 ps, was 15     | Same, run C2               | 2,043 delay cells,     | 1,425, setup +22.3     | yes        |
|                                   |                            | setup +8.3 ps          | ps, hold +9.0 ps       |            |
+-----------------------------------+----------------------------+------------------------+------------------------+------------+
| Top slew repair at 50% only on    | Global route (run H1)      | 1,285 repair buffers   | 1,305                  | no, saves  |
| long nets and nets over a tile    |                            |                        |                        | nothing    |
| (placement record 22)             |                            |                        |                        |            |
+-----------------------------------+----------------------------+------------------------+------------------------+------------+
| Tile port register leaves, scan   | Tile routed and signed off | 8.504 mW, 1,667 hold   | 8.036 mW, 772 hold     | yes        |
| order, BUFx6f leaves of up to 24  | (run T8, tile record 8)    | cells, setup +25.4 ps, | cells, setup +13.2 ps, |            |
|                                   |                            | hold +6.5 ps           | hold +1.8 ps           |            |
+-----------------------------------+----------------------------+------------------------+------------------------+------------+
| Tile scan input port buffers at   | Tile placement and tree    | scan_in[0] without a   | buffered               | yes        |
| global placement (tile record 8)  | stage, scratch build       | port buffer in run T8  |                        |            |
+-----------------------------------+----------------------------+------------------------+------------------------+------------+
| Clock gates on the valid bit of   | Tile routed and signed off | 8.504 mW               | 9.609 mW               | no, costs  |
| each word (runs/clock_gating.rst) | (run TG1)                  |                        |                        | 1.1 mW     |
+-----------------------------------+----------------------------+------------------------+------------------------+------------+

Runs C1 and C2 ran the top's tree stage of commit 79b78ca on run P10's
placement in scratch folders, at hold margins of 15 and 10 ps (4 threads
each, about 11 minutes); hold delay cells are counted in their databases
by name (``hold*``), as the breakdown does.

4 Estimate against the targets
==============================

The steps above were judged one level at a time, on release 1.0's
placements. Taken together they give the estimate below; the integration
run (section 5) and the release build measure it.

=================================  ==================  ==================
Figure                             Release 1.0         Estimate
=================================  ==================  ==================
Top clock tree                     10.17 mW            about 5.7 mW (same
                                                       cut as on OpenSTA)
One tile                           8.504 mW            8.036 mW (run T8)
Whole macro without SRAMs          101.3 mW            about 93 mW
Top hold delay cells               4,382               1,425 at the tree
                                                       stage (run C2), plus
                                                       those of global route
=================================  ==================  ==================

The hold cell target of 600 is not in reach by these steps. The eq_data
inputs have 0 ps of minimum input delay against the mean register
arrival, and an input register at the mean misses hold at FF by about
35 ps (placement record 21). The port register window (47.1 ps at SS)
allows about 30 ps at FF, so early leaves halve each input's added delay
but do not remove it, and hold repair gives each of the 768 inputs a delay
cell of its own unless the window or the input delay changes, and neither
may. The best figure is the integration run's (section 5).

5 Integration run
=================

Run T9 (tile) and run P11 (top) are a clean clone of commit d6c4c49 built
with ``make top-global-route`` (tile at 6 threads, top at 8 threads on
cores 7 to 12), to judge the steps together before the release build.

The tile of run T9 is the flow of run T8 (commit 7b7b522's tile files)
at 6 threads. Its synthesized netlist and placed database equal those of
run T7, which run T8 reused, byte for byte; its tree stage differs from
run T8's, which ran at 3 threads. It lacks the scan
input port buffers of commit a71dcf3, which the release build adds. The
top's stages measured so far are listed below against run P10. Clock
power is OpenSTA's clock group at TT with placement parasitics and only
the clocks' own activity, read the same way on both databases; delay
cells are counted by name in the databases.

=====================================  ====================  ====================
Figure, tree stage                     Run P10               Run P11
=====================================  ====================  ====================
Clock power, TT                        10.88 mW              6.24 mW
Clock cells, area                      961, 305.6 um2        969, 167.4 um2
Hold delay cells                       4,132                 1,592
Setup after repair, SS                 -7.8 ps               +20.3 ps
Hold after repair, FF                  +14.8 ps              +8.6 ps
=====================================  ====================  ====================

Run P11's global route (61 minutes at 8 threads, before the change to one
thread) gives the figures below against run P10's, from the stage logs and
the databases.

=====================================  ====================  ====================
Figure, global route stage             Run P10               Run P11
=====================================  ====================  ====================
Overflow                               none                  none
Slew and capacitance repair buffers    1,285 in 721 nets     1,417 in 797 nets
Setup after repair, SS                 +20.1 ps              +20.5 ps
Hold delay cells in the database       4,382                 1,839
=====================================  ====================  ====================

The hold cell target of 600 is missed by all three attempts (early input
leaves, scan chain order, a 10 ps margin), with 1,839 at global route the
best figure so far; section 4 gives the limit. The release build measures
the final count, and the target then stands in signoff/pending with it.

The project's scan shift simulation (scripts/scan_shift.py) ran on run
P11's tree-stage netlist with run T9's tile netlist in every copy. The
top's own chains 32 to 39, which the reorder changed, shift every bit
through (770 cycles for chains 32 to 38, 201 for chain 39, lengths as in
run P10). Chains 0 to 31, through the tiles, were not traced on this
netlist: the script found two drivers on each chain's output net, which
the final netlists of run P10 do not have, so the check stands until the
release build's final netlists.

6 Release build
===============

The release 1.1 build (runs T10 and P12, runs/release_1_1.rst) measures
every step together, routed and signed off. Power is the sign-off power
check's at TT on the workload (release 1.0 runs T7 and P10, release 1.1
runs T10 and P12); cells and hold delay cells come from
``make breakdown`` on the build (scripts/cell_kinds.py on the stage and
final databases). The table below sets it against release 1.0.

=======================================  ====================  ====================
Figure                                   Release 1.0           Release 1.1
=======================================  ====================  ====================
One tile                                 8.504 mW              8.031 mW
Tile clock, register, logic              1.579, 3.646,         1.319, 3.676,
                                         3.279 mW              3.036 mW
Top without SRAMs and tiles              33.285 mW             28.190 mW
Top clock, register, logic               10.167, 9.951,        5.615, 9.935,
                                         13.167 mW             12.639 mW
Whole macro without SRAMs                101.31 mW             92.44 mW (-8.8%)
Top hold delay cells                     4,382                 1,690 (1,425 tree,
                                                               265 global route)
Tile hold delay cells                    1,667                 683
Top slew repair buffers at global route  1,285                 1,348
Top tree buffers                         931                   940 (BUFx8 and
                                                               BUFx4f)
Top cells placed, cell area              32,514, 4,980.6 um2   29,881, 4,587.3 um2
Tile cells placed, cell area             21,510, 2,963.7 um2   20,548, 2,884.5 um2
=======================================  ====================  ====================

The power target (at most 96.2 mW) is met with 92.44 mW. The top's own
power fell by 5.10 mW, 4.55 mW of it in the clock groups, and each tile's
by 0.47 mW, 0.26 mW of it in the clock group.

The hold cell target (at most 600) is missed: 1,690 at the top, of them
882 on the eq_data inputs and 1 on eq_valid at the tree stage, 686 on
the top's register outputs and the tiles' outputs, and 121 on scan paths. Section 4 gives the limit. The
target stands in signoff/pending with this figure.
