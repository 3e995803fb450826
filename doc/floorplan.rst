.. ===========================================================================
.. floorplan.rst  Tucana-MIC floorplan notes
.. ===========================================================================

==============================
Tucana-MIC floorplan notes
==============================

These notes derive the outline of each level from its synthesized cell
area, and the tile's port budgets from the top floorplan. Figures name the
run of runs/runs.rst that made them.

1 Tile
======

1.1 Outline
-----------

The floorplan stage (flow/mic_tile/floorplan.tcl) sizes the core from the
synthesized cells, the growth of every flip-flop into its scan twin, and the
taps, at 58% utilization, with the height over width of the plan's first
tile (106 by 47 um). The figures of runs T3 and T5, at ``INTERP_POINTS`` 5,
are listed below. Run T5 synthesized the RTL of commit 8b74a85, whose
assertion change made ABC map the tile anew.

==================================  =====================  =====================
Quantity                            Run T3                 Run T5
==================================  =====================  =====================
Synthesized cells                   20,776                 19,821
Cell area after synthesis           2,703 um2              2,607 um2
Core                                47.196 x 106.380 um    46.386 x 104.760 um
Utilization at the floorplan        57.96%                 57.91%
Die, with 0.54 um margins           48.276 x 107.460 um    47.466 x 105.840 um
Utilization after placement         58%                    58%
==================================  =====================  =====================

The tile thus keeps the plan's 47 by 106 um. At ``INTERP_POINTS`` 8 the same
derivation gave a core of 51.732 x 116.640 um (run T1), which would have
grown the band and the outline.

1.2 Pins and slices
-------------------

Raw and delayed samples enter on the north edge and corrected samples leave
on the south edge, on M5, each lane in its eighth of the width with its bits
in order from west to east and clear of the M5 supply straps. Clock, reset
and the word flags take the free tracks nearest the centre of the north
edge once the lanes' pins are placed; placed first, as up to run T5, they
pushed lane 3's last delayed-sample pin 0.56 um into lane 4. Configuration,
accumulator, estimate, position and scan ports are on the west edge, on M4.
The slice script (flow/mic_tile/mic_tile_slices.tcl) places and fixes the
input, interpolation, subtract and re-slice registers of each lane in the
lane's column, in pin bit order, from the committed slice map
(flow/mic_tile/slice_map.tsv), before the rest is placed.

1.3 Port budgets
----------------

Every tile port is registered at the tile edge, and the register at the
other end belongs to the top. The budgets, counted from the mean clock
arrival, are derived in flow/mic_tile/ports.tcl from the slow-corner
Liberty and the distances of the top floorplan, and are listed below.

===============================  =========  =========  ===============================
Ports                            Max (ps)   Min (ps)   Source at the top
===============================  =========  =========  ===============================
raw_*, dly_*                     150        0          Ingress strip, about 10 um away
cfg_*, est_*, rst_n, tile_index  300        0          Centre column, up to 300 um
acc_* (output)                   120        -60        Reduction registers beside the
                                                       tile pair
out_* (output)                   100        -60        Egress strip, about 10 um away
scan_*                           half the   0          Scan ports of the top
                                 period
===============================  =========  =========  ===============================

1.4 Clock tree
--------------

The tree stage (flow/mic_tile/cts.tcl) builds the register tree and the
clock gates' trees, then gives the port registers leaves of their own,
reorders the scan chains along the tree (section 1.5), and only then
repairs timing. The settings below differ from the builder's defaults or
are added after it. Each is there for the reason given.

+--------------------------------+------------------------------------------------+
| Setting                        | Reason                                         |
+================================+================================================+
| Leaves on BUFx6f, clusters of  | The builder's own choice, BUFx12f leaves of 20 |
| up to 24 registers within      | registers within 50 um, drew more clock power  |
| 40 um                          | for the same registers: 1.704 against 1.344 mW |
|                                | at the tree stage (section 1.6)                |
+--------------------------------+------------------------------------------------+
| Sample input registers on a    | The minimum input delay is 0 ps against the    |
| branch of their own, from the  | mean clock arrival, so a register clocked at   |
| net three buffers above their  | the mean needs its data held past its own hold |
| leaves, with BUFx8 leaves of   | time and the uncertainty. Run T7 put three     |
| up to 16 registers             | delay cells on every raw_data and dly_data     |
|                                | bit. The branch clocks the 192 sample          |
|                                | registers about 40 ps ahead of the mean at SS  |
+--------------------------------+------------------------------------------------+
| Estimate input registers on a  | The same for est_value and est_level, two      |
| branch from two buffers above  | buffers up, since their branch is lighter and  |
| their leaves                   | three buffers up put them 54 to 63 ps early    |
+--------------------------------+------------------------------------------------+
| Output registers of out_* and  | The minimum output delay of -60 ps asks the    |
| acc_* one BUFx3 below their    | data to stay 60 ps past the mean; run T7 put   |
| leaf, up to 14 a buffer        | two or three delay cells on most outputs       |
+--------------------------------+------------------------------------------------+
| Configuration inputs stay on   | Their registers sit behind the front-end       |
| the gated tree                 | clock gate. Moving that gate up the tree       |
|                                | takes time from its enable and scan enable     |
|                                | paths, the tile's worst setup before repair,   |
|                                | and the 197 delay cells of run T8 on these     |
|                                | static inputs draw no power                    |
+--------------------------------+------------------------------------------------+

Every register that drives or takes a port stays within the port register
window of 5% of the period (47.1 ps) of the mean at each corner; in run
T8's sign-off the furthest, a sample register, lies 38.2 ps from the mean at
SS, 27.7 at TT and 22.0 at FF. The next table gives the spread of each group
on run T8's tree stage (placement parasitics) against the mean of all
registers.

=============================  =========  ================  ================
Registers                      Count      SS (ps)           FF (ps)
=============================  =========  ================  ================
raw and dly samples            192        -41.8 to -39.9    -22.6 to -20.6
est_value, est_level           18         -28.8 to -25.8    -14.4 to -12.3
Configuration (gated)          85         -17.7 to -11.5    -12.0 to -6.6
Outputs (out_*, acc_*)         142        +16.7 to +41.4    +11.1 to +23.3
Other registers                2,010      -24.7 to +14.7    -16.0 to +9.6
=============================  =========  ================  ================

1.5 Scan chain order
--------------------

Global placement stitches the four chains by location in bands
(flow/common/scan_stitch.tcl). Once the tree is built, flow/common/scan_reorder.tcl
reorders each chain ahead of hold repair, so that neighbours share a leaf:
on one leaf the common clock path reaches the last buffer, and the shift
path from one flop to the next met the hold margin with 15 ps to spare in
every case read, while 386 of the 1,111 pairs on different leaves missed
it (1,336 pairs on one leaf, read on a tree built with run T7's settings on
its placement, before repair). The procedure keeps each chain's flops,
length, first and last flop and scan ports, cuts a chain into runs at every
change of clock source, and orders each run depth first over the tree:
later branches first, the leaves under one buffer nearest first, the flops
of a leaf nearest neighbour first. The top calls the same procedure after
its tree, with the timer loaded and clocks propagated::

   source flow/common/scan_reorder.tcl
   reorder_scan_chains

2 Top
=====

2.1 Outline
-----------

The outline follows the tiles, since the top's own cells need far less room
than the band between the strips. Its derivation in run P8, with the tile
of run T5, is listed below; run P1 had derived 595.35 x 119.07 um from the
provisional tile abstract.

==================================  ===========================================
Quantity                            Value
==================================  ===========================================
Tile                                47.466 x 105.840 um (run T5)
Core margin, strip height           1.08 um, 5.40 um, north and south
Height                              105.84 + 2 x (1.08 + 5.40) = 118.80 um
Width, 5:1                          594.00 um
Tile to tile channel                7.09 um (limit 12 um)
Top cell area after synthesis       3,015 um2, 18.8% of the rows
Macros                              49,527 um2
==================================  ===========================================

The band runs, west to east: APB 12 um, T0, C0 with its 12 um pin channel,
T1, T2, T3, C1 with the estimator channel of 36 um, T4, T5, T6, C2 with its
12 um pin channel, T7, and 5.5 um for the scan ports. Each SRAM column stacks
bank 0 under bank 1, 0.432 um (nine M4 tracks) apart, and turns its pins
east. Abutted, as up to run P6, the upper SRAM's first read-data wire broke
M4 spacing to the lower SRAM's obstruction. The gap lies within both SRAMs'
1 um halos, so no rail or strap piece falls into it. The band starts on a
2.16 um grid, where rows and M4 tracks coincide, so that the SRAM pins sit
on tracks.

2.2 Power grid
--------------

The top grid has M1 and M2 rails, M5 straps every 5.4 um, and M6, M7, M8 and
M9 straps, with supply pins on M9. Each SRAM column gets six M5 straps with
M4 to M5 and M5 to M6 connections, 3 um clear of both side edges. The core's M5 straps
stop 0.3 um above and below each SRAM column, since at 1.0 um the first VSS
rail above column C1 reached a strap only in the channel (VSS drop 9.8% in
run P8). The tiles'
M5 supply pins join the M6 straps. Cut pitches are 0.078 um between M6, M7
and M8, and 0.114 um between M8 and M9. The straps and the changes after
the first sign-off run (run P6) are listed below.

=====  ========  =========  ===========================================
Layer  Width     Pitch      Change after run P6
=====  ========  =========  ===========================================
M5     0.120 um  5.40 um    Ends 0.5 um from the tiles' north and south
                            edges, in place of 1.0 um, which left the
                            strips' first VSS rail 16 nm short of every
                            strap over a tile (VSS drop 6.2%)
M6     0.288 um  5.40 um    None
M7     0.544 um  10.80 um   None
M8     1.600 um  13.50 um   Pitch halved from 27.0 um
M9     1.600 um  21.60 um   Pitch halved from 43.2 um; run P6's tiles
                            dropped 2.03% of VDD between its straps
=====  ========  =========  ===========================================

Synthesis gives each constant one tie cell for the whole die. Placement
gives every tied pin a tie cell of its own, 0.5 um away: in run P6 one
TIEHI cell drove 19 pins, the reset synchronizers' among them, at 2.1 ns of
slew.

2.3 Clock tree
--------------

The clock enters at the centre of the north edge, beside rst_n and
eq_valid. The tree builder puts the tiles and the clock gates on one macro
tree and the registers on a register tree, and delays the register tree's
root by the tiles' own insertion (141 to 176 ps at SS, 88 to 111 ps at FF,
from the tile's Liberty). The settings below differ from the builder's
defaults. Each is there for the reason given.

=============================================================================================  ==============================================
Setting                                                                                        Reason
=============================================================================================  ==============================================
Leaf clusters of at most 8 registers within 20 um, buffers every 30 um along the tree's wires  The default clusters (30 within 50 um) gave
                                                                                               leaf nets of up to 120 ps, and registers from
                                                                                               515 to 605 ps (5th to 95th percentile).
                                                                                               Clusters of 12 without the buffer distance
                                                                                               left branch regions of 80 um at the die's
                                                                                               corners, whose port registers read up to 63.5
                                                                                               ps after the mean on run P9's placement
Tree drivers beyond 30 um of their farthest load move to the centre of their loads             The builder puts each branch buffer at its
                                                                                               branch point, which can lie at one end of a
                                                                                               strip of leaves; run P9 had one buffer
                                                                                               driving 20 leaves from 66 um away
SLVT drivers, two levels up, for port registers over 30 ps after the mean                      The specification holds port registers within
                                                                                               5% of the period of the mean; the SLVT twin
                                                                                               shares the buffer's layout
Tiles clustered in pairs within 60 um                                                          Groups of four over 215 um left the tile pins
                                                                                               100 ps apart
Buffers may sit over a tile                                                                    The tiles and SRAMs leave only the channels
                                                                                               and strips free; avoiding them left the west
                                                                                               end 80 ps late. Detailed placement then moves
                                                                                               each buffer into the nearest row.
SRAM clock 80 ps ahead of its nearest register leaf                                            The SRAM needs 50 ps of hold on its write
                                                                                               inputs. Each SRAM has a buffer of its own
                                                                                               beside its pin, fed from the first tree net
                                                                                               upstream that gives the lead.
Delay cells for hold                                                                           HB4xp67 gives three times a small buffer's
                                                                                               delay for 1.4 times its area
BUFx8 branches, BUFx4f leaves                                                                  The builder's own choice, the root buffer
                                                                                               BUFx16f throughout, spent 10.88 mW of clock
                                                                                               power at TT on run P10's tree; these read
                                                                                               6.10 mW, with the port registers still
                                                                                               within 29.8 ps of the reference
Input registers on leaves of their own, up to 42 ps ahead of the reference at SS               The eq_data inputs' 0 ps of minimum input
                                                                                               delay counts from the mean; each leaf takes
                                                                                               the tree net tried that leads most within
                                                                                               42 ps (section 2.4)
=============================================================================================  ==============================================

The first study, which chose the clusters, the tile pairs and the SRAM
lead, ran the builder on the placed top of run P4 without repair and read
each register's arrival at SS; its figures are in runs/top_place.rst,
section 10. The second, which chose the cluster size, buffer distance,
driver reach and SLVT drivers, ran on run P9's placement and is in section
16 of the same record. The third, which chose the branch and leaf buffers
and kept the clusters of 8, ran on run P10's placement and is in section
20; larger clusters cost less but put the output registers later, up to
51.7 ps after the reference before the SLVT step.

2.4 Hold cells
--------------

Run P10's netlist holds 4,379 HB delay cells and 3 hold buffers (its
stages' logs counted 2,332). The table below lists them by source and by
the stage that added them, with the tree stage of run H1 (commit 3fe07d6,
on run P10's placement) beside them. Each cell's chain is followed back to its
first driver that is not a delay cell, through the eq_data port buffers,
and forward to its loads; stages are told apart by instance name (top
placement record, sections 19 and 20).

=============================================  ==========  ============  ==========
Source                                         P10, tree   P10, global   H1, tree
                                               stage       route         stage
=============================================  ==========  ============  ==========
eq_data and eq_valid inputs                    1,554       0             1,361
Top register to a scan input (SI)              2,019       66            1,867
Top register to a data input or logic          265         69            338
Tile output                                    156         125           40
scan_in ports                                  85          0             91
Other (logic to a register)                    42          1             40
All                                            4,121       261           3,737
=============================================  ==========  ============  ==========

The P10 tree stage column counts its cells still present after global
route, which removed 11.

Run P9 placed 31,993 cells against 21,895 at synthesis, and 4,589 of them
are HB delay cells added by hold repair (P9's final netlist, read by
following each delay cell's chain to its source and its load). The table
below lists where they sit in run P9.

===========================================  ========  ====================
Chain                                        Cells     Load
===========================================  ========  ====================
From the eq_data and eq_valid inputs          1,591     input registers' D
From a top register's output                  2,622     1,817 on scan inputs
                                                        (SI), the rest on D
                                                        pins and gate inputs
From a tile's output                          282       top registers
From the scan inputs                          88        retiming registers
Other                                         6
===========================================  ========  ====================

The eq_data inputs have 0 ps of minimum input delay against the mean
register arrival (constraints/tucana_mic_func.sdc), so the data
reaches each input register as soon as the clock's mean edge, and every
input register later than the mean needs its own delay. The 768 inputs
took two delay cells each on average. The scan inputs behind a register
hold in shift mode, where QN drives the next register's SI directly and
the two registers may hang on leaves some tens of picoseconds apart.

The reference register's early arrival and an input register's late one
carry the 5% derates on the whole insertion with no common path credit,
so an input register at the mean misses hold at FF by about 35 ps. The
port skew limit binds at SS, where 47.1 ps is about 30 ps at FF, so
clocking the input registers early (the tree's own input leaves) halves
their delay but cannot remove it under the repair's 15 ps hold margin.
In run H2's tree stage (commit dd83a42), with the input registers 17.9
ps ahead of the mean at SS on average, the inputs took 953 delay cells in
place of run H1's 1,361, and the top 3,385 in place of 3,737 (top
placement record, sections 21 and 23). The margin
sets most of the rest: before repair on run H1's tree, 1,872 scan input
endpoints were under 15 ps at FF but only 948 under 12 ps and 715 under
10 ps; on run P10's tree the 11 scan inputs whose registers share a leaf
read 14.1 to 14.7 ps.

3 Spare cells
=============

Both levels carry groups of spare cells for the metal-only changes that
follow release 1.3. The spare stage (flow/common/spares.tcl, with
flow/mic_tile/spares.tcl and flow/tucana_mic/spares.tcl for each level's
places) runs between placement and the tree stage, once the scan chains are
stitched, and writes the level's spare map beside its database
(5_spares_map.tsv). The figures of this section come from development run
SP1, which ran the stage on release 1.2's placed databases (run T11's tile
and run P13's top), then each level's tree stage, and the tile on through
routing, fill and GDS.

3.1 Group mix
-------------

A group serves one change of up to two flops, one clock gate and about
twelve gates in one unit, with the hold delay and repeaters that it needs.
The estimate hold change of release 1.2 sets that size. It needed five
flops in three units (one in the APB block, two in the configuration and
two in the estimator), a clock gate, about fifteen gates, seven repeaters
and three hold delay cells. Two of those sat on a new flop's D pin, which
read -74 ps at FF before them, and one on the scan input after a new flop
in its chain. The next table lists a group's 24 cells, all RVT, and the
need that each answers.

=================  =======  ====================  ==================================================
Role               Cells    Master                Need
=================  =======  ====================  ==================================================
flop               2        SDFHx1_ASAP7_75t_R    Two new flops in one unit; a scan flop joins a
                                                  chain by metal
clock_gate         1        ICGx1_ASAP7_75t_R     HOLD's staging register took a gate of its own
leaf_buffer        1        BUFx4f_ASAP7_75t_R    Hangs a used spare flop on its register group's
                                                  gate branch, clear of the leaf net's own load
nand2, nor2        2 each   NAND2xp5, NOR2x1      The state write and the register decode, about
                                                  twelve gates in one unit with the rows below
and2, or2          2 each   AND2x2, OR2x2         The same; the kit has no AND2 or OR2 below x2
inverter           2        INVx1_ASAP7_75t_R     The same
aoi22, oai22       1 each   AOI22xp5, OAI22xp5    A two-way select in one cell
xor2               1        XOR2xp5_ASAP7_75t_R   A compare or parity bit
repeater           2        BUFx4_ASAP7_75t_R     HOLD's staging path ran about 280 um from the
                                                  APB block to column C1 on seven repeaters; 15
                                                  groups lie between them in run SP1
hold_delay         3        HB4xp67_ASAP7_75t_R   Two on a D pin at -74 ps and one on a scan input
                                                  (section 3.2)
tie_high, tie_low  1 each   TIEHIx1, TIELOx1      The group's own ties
=================  =======  ====================  ==================================================

Every input of a group is tied to the group's own TIEHI (NAND2, AND2 and
AOI22 inputs) or TIELO (every other input), on the nets
spare_NN_logic_high and spare_NN_logic_low, and every output is left open. The logic cells, the
ties and the tie nets are dont_touch, so repair_tie_fanout and timing
repair leave them. The flops, the clock gate and the leaf buffer are not,
since the tree builder stops on a dont_touch register. Their clock pins,
and the flops' D, SI and SE, are tied low, so they load no tree and lie on
no scan chain.

3.2 Hold delay of a group
-------------------------

The three HB4xp67 of a group were measured in series with OpenSTA on the
kit's RVT Liberty at FF, driven by a BUFx4 from a 20 ps edge, with 0.5 fF
of wire on each net between the group's cells and 3 fF, about 25 um of
wire, on the last net into an SDFHx1's D pin. The table below gives the
delay from the first cell's input, rising and falling, as min delays of
the hold check (development run SP1).

=====================================  ==========  ==========
Delay cells in series                  Rise (ps)   Fall (ps)
=====================================  ==========  ==========
One                                    38.8        46.2
Two                                    80.9        95.2
Three, into the D pin                  135.3       156.5
Three, pin loads only                  110.1       132.3
=====================================  ==========  ==========

One group thus supplies 135 ps of hold delay at FF on its faster edge, 128
ps after the 5% early derate, and two of its cells cover the 74 ps that
HOLD's D pin lacked. These are Liberty figures on estimated wire, not
extracted.

3.3 Count and places
--------------------

Each level's stage places a fixed number of groups over the level's
flops, the edge-triggered registers of the Liberty. Candidate places are
points on the rows, every fourth row and every um in the tile, every
eighth row and every um at the top, that lie in the level's regions. The
first place is the candidate nearest the Manhattan centre of the flops, and each
further one the candidate nearest the flop farthest from every place so
far. Forty rounds then move each place to the candidate nearest the
Manhattan centre of the flops nearest it, and the round with the smallest
largest distance is kept. The places are ordered west to east, which
numbers the groups. Every step is ordered, and two runs of the stage on
the same placement wrote the same database, byte for byte, at both levels.

Each group's cells start in rows of up to 3.6 um around their place. With
every other cell fixed for the while, detailed placement legalizes them,
every other cell then takes back its own status, and the script fails if
any of them moved, turned or changed status. The spares are then fixed.
In run SP1 no spare cell moved more than 2.9 um in the tile and 2.7 um at
the top from its first place.

The tile takes ten groups (TILE_SPARE_GROUPS). Its region is the core less
its 40 slice columns, each a run of consecutive rows of one lane and column
of the slice map over its registers' outlines, kept 2 um clear at the sides
and two rows above and below. The stage fails if a spare cell overlaps a
slice column, and the slice check passed on run SP1's tree stage and filled
tile. The top takes 32 groups (TOP_SPARE_GROUPS) in the regions of the next
table, which the stage finds from the tile and SRAM outlines as placed,
with their groups in run SP1.

===============================================  ======  ===========================================
Region                                           Groups  Places
===============================================  ======  ===========================================
North port strip                                 10      x 27 to 578 um
South port strip                                 9       x 37 to 583 um
APB block, west of T0                            1       x 10 um
Scan ports, east of T7                           1       x 591 um
Column C0 with its pin channel                   2       x 103 and 105 um
Column C1 with the configuration and estimator   4       x 290 to 317 um
Column C2 with its pin channel                   2       x 532 um
T1 to T2 channel, mid-height                     1       y 76.8 um
T2 to T3 channel, mid-height                     1       y 57.4 um
T4 to T5 channel, mid-height                     1       y 59.5 um
T5 to T6 channel, mid-height                     0       Its ten flops lie at its north end, within
                                                         reach of the north strip's group at x 442 um
===============================================  ======  ===========================================

Over and under the SRAM columns, where the strips hold fewer port
registers, the strip groups lie up to 140 um apart, and the flops there
are covered by the columns' own groups and the strip groups on either
side.

3.4 Coverage
------------

scripts/spare_coverage.tcl measures, from cell centres in Manhattan
distance, each flop's distance to the nearest spare flop and each gated
leaf net's distance to the nearest spare leaf buffer. A gated leaf net
drives a register's clock pin and reaches a clock gate's output up through
buffers and inverters; it counts the distance of the nearest cell on it,
driver or load. The reach is 40 um at the top and 25 um in the tile, and
the script fails on any item beyond it and on any input it cannot read
(tests/spare_checks_test.py sees it fail on eight bad inputs). The next
table gives run SP1's figures.

=================  =====  ======  =============  ============  ===================  ===============
Database           Reach  Flops   Worst flop     Gated leaf    Worst leaf net (um)  Clock gates
                   (um)           (um)           nets
=================  =====  ======  =============  ============  ===================  ===============
Tile, spare stage  25     2,451   21.22          15            10.56                15
Tile, tree stage   25     2,451   21.22          80            17.31                15
Tile, filled       25     2,451   21.22          80            17.31                15
Top, spare stage   40     5,659   35.72          30            15.69                30
Top, tree stage    40     5,659   35.72          119           22.27                30
=================  =====  ======  =============  ============  ===================  ===============

The worst flops are an interpolation register of the tile and the scan
input retiming register of chain 32 at the top, which keep 3.8 and 4.3 um
of the reach for the moves of later stages.

3.5 Area and leakage
--------------------

The spares add the cells, area and leakage of the next table. Leakage is
OpenSTA's report_power over the spare cells alone, with each corner's
Liberty of every flavour and the inputs tied (development run SP1).

=====  ======  =====  ==========  ================  ================
Level  Groups  Cells  Area (um2)  Leakage TT (nW)   Leakage SS (nW)
=====  ======  =====  ==========  ================  ================
Tile   10      240    27.41       30.4              431.4
Top    32      768    87.71       97.3              1,380.4
Group  1       24     2.74        3.04              43.1
=====  ======  =====  ==========  ================  ================

The tile's outline stays at 47.466 x 105.840 um (5,024 um2). Its tree
stage read 2,934 um2 of cells in run SP1 against 2,906 um2 in run T11, and
the same worst setup and hold slack (+13.8 and +10.0 ps on placement
parasitics). Routed and filled, it kept 0 routing and antenna violations
and 20,789 cells without fill and taps, against 20,548 in run T11. The
top's tree stage read +21.4 ps of setup and +9.0 ps of hold in run SP1,
against +21.4 and +9.5 ps in run P13.

3.6 Pin access
--------------

A metal-only change reaches a spare pin from M2. The detailed router
protects no pin without a net, so signal wiring may cover every access
point of an open spare output: on runs P14 and P15 the M2 of
u_delay.u_bank0_col1.write_data[104] covered all 26 points of
spare_12_or2_0/Y. The access stage (flow/common/spare_access.tcl, stage
7_access at both levels, between detailed routing and the ECO stage)
therefore reserves one access point on every open spare output, as the
access check counts them, with its via to M2, the M2 run to an M3 track
and the via up to M3, a free point where one exists. The nets whose
wiring comes within spacing of a reserved shape are routed again with
every reserved shape held as an obstruction, and the obstructions are
removed before the ECO stage. The table below gives the stage on run
P15's ECO database, a scratch run ahead of its place in the flow.

=====  ============  =======  ============  ====================
Level  Open outputs  Covered  Nets routed   Access check after
=====  ============  =======  ============  ====================
Tile   220           0        none          database unchanged
Top    704           1        6             2,208 of 2,208 pins
=====  ============  =======  ============  ====================
