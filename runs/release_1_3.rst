.. ===========================================================================
.. release_1_3.rst  Record of release 1.3, the base with spare cells
.. ===========================================================================

=======================================
Tucana-MIC release 1.3 run record
=======================================

1 Scope
=======

Release 1.3 is the block's next full implementation and the base that
metal-only changes are made on. Its function is release 1.2's, with the
HOLD register in the main line; its outline, pins, clocks, modes, port
budgets and limits are those of release 1.2. It adds spare cells at both
levels, a flow that rebuilds each level byte for byte, and aims at two
reserves for metal-only changes: a port register skew of at most 42 ps at
SS and a hold slack of at least +5 ps at FF at both levels, flat timing
included. Run P16's top misses the hold aim (section 5.6).

This record holds the development runs that built those parts on release
1.2's databases, and the release build and the second build so far
(section 5). The release build ended with the tile signed off and the
top's sign-off failing on hold by 0.96 ps and one blocked spare pin
(section 5.4); the build of section 5.6 (run P16) passes sign-off at both
levels and every own check. No figure outside section 5 is a release
figure.

2 Development runs
==================

Each run below started from a database of release 1.2's release build
(tile T11, top P13), with the flow scripts of commit 4acd8a8 and the
changes that commits 3e79988 to 78d51c9 then took in, as they stood when
the run started, at the level's pinned thread count (8 at the top, 6 in
the tile, 1 for the top's global route) on three or four cores.

=====  ==========  ==============================================  =========================================
Run    Level       What ran                                        Record
=====  ==========  ==============================================  =========================================
SP1    both        Spare stage on T11's and P13's placements,      Floorplan notes, section 3
                   tree stage of both; the tile on through
                   routing, fill and GDS
RP1    both        Stages run again from the release build's own   runs/repeatability.rst, section 11
                   inputs, compared byte for byte
RS1    tucana_mic  Tree stage with the new SLVT step on P13's      Section 3
                   placement, and its global route
RS2    tucana_mic  ECO stage on P13's routed database              Section 3
RS3    mic_tile    ECO stage on T11's routed database              Section 3
RS4    both        Flat timing at FF on the sign-off netlists of   Section 3
                   P13 and T11 with RS2's and RS3's swaps
D1     both        The main line in the project's build folder     Section 3.5
                   (make): tile to GDS and views, its sign-off
                   run and own checks; top to global route
SK1    tucana_mic  Tree stage on the main line's own placement,    Section 3.4
                   with its spares, before and after the input
                   leaves' reach change
TR1    mic_tile    Trial hookups with the other wiring held, on    Section 4.3
                   D1's filled tile
GR1    tucana_mic  Global route stage on SK1's tree, both          Section 3.5
                   global_route calls without -resistance_aware
GR2    tucana_mic  Global route stage on SK1's tree as committed   Section 3.5
=====  ==========  ==============================================  =========================================

3 Reserves
==========

3.1 Causes
----------

Release 1.2 read a top hold slack of +1.62 ps at FF and a clk port register
skew of 42.6 ps at SS (run P13), against the reserves of +5 ps and 42 ps.
The runs of section 2 found these causes.

==============================================  ==================================================
Cause                                           Evidence
==============================================  ==================================================
The top's ECO stage read the SDC before the     On P13's ECO database that order reads -59.14 ps
parasitics, so its port budgets at the          of setup and -16.43 ps of hold on port paths;
clock's mean arrival took the wrong register    read after the parasitics, +18.40 and +1.62 ps, as
                                                sign-off read. On P13's routed database it showed
                                                a false -8.49 ps on eq_data[83] (+5.37 ps), on
                                                which P13's ECO spent its swaps
The ECO repaired hold only below 0 ps; its      P13's sign-off kept 11 endpoints between 0 and 5
15 ps reserve guarded setup swaps only          ps at FF
Clock arrivals move between global and          Per endpoint at FF from P13's global route to its
detailed routing by more than the 10 ps hold    routed database: median -0.6 ps, 1% of endpoints
margin of global route                          lose more than 10.9 ps, the worst 21.7 ps
                                                (u_config.snapshot[46], +11.8 to -5.1 ps before
                                                the ECO)
The tree stage's SLVT step skipped the input    P13's tree left scan_retime_in_flop_36 and 37 53.2
port registers' leaves and the scan port        ps late, and the SRAM buffers and detailed
registers, and measured before the SRAM         placement after the step moved one egress leaf
buffers and detailed placement                  from 35.9 to 41.4 ps
Flat timing loses the common path inside a      The tile's first clock buffers branch at its clk
tile                                            pin, after 60 to 70 ps of the top's wire at FF:
                                                hold inside tile 0 +12.5 ps alone and +5.67 ps
                                                flat, tile to top +8.97 and +3.68 ps
==============================================  ==================================================

3.2 Changes
-----------

The changes below are in commit 78d51c9.

==================  ==================================================================
Stage               Change
==================  ==================================================================
Top tree            SDC read after the parasitics; the SLVT step runs after the SRAM
                    buffers and detailed placement, covers the input leaves and the
                    scan port registers, measures each port register against the mean
                    at SS as sign-off does, and climbs past drivers already SLVT, in
                    TOP_PORT_CLOCK_ROUNDS rounds; input lead over the mean at most 38
                    ps (was 42)
Top ECO             SPEF, SDC, SPEF in sign-off's order; hold repaired to
                    TOP_ECO_HOLD_TARGET (11 ps) at FF in func and shift; a launching
                    register's leaf buffer may take RVT where it drives registers alone
                    and keeps both reserves; port skew reported after the step
Tile ECO            Extraction, then SPEF, SDC, SPEF; SLVT on the leaf of a port
                    register more than 38 ps late; hold to TILE_ECO_HOLD_TARGET (13
                    ps) at FF; RVT on every output port register for tile to top hold
                    in flat timing; the swaps applied to a fresh copy of the routed
                    database, since extraction drops the router's patches
==================  ==================================================================

3.3 Figures
-----------

The tables below compare release 1.2's runs with the development runs of
section 2. Port skew is each port register's clock latency at SS against
the mean of the clock's registers.

The top's tree stage, on P13's placement with placement parasitics, read
as follows.

==========================  ===============  ===============
Figure                      P13 tree         RS1 tree
==========================  ===============  ===============
Worst port skew, SS         53.2 ps          36.7 ps
Input port registers        -37.8 to 31.4    -36.7 to 27.5
Other port registers        -28.0 to 53.2    -25.4 to 29.1
Setup, hold at stage end    +21.4, +9.5 ps   +3.5, +8.6 ps
Hold buffers                1,609            1,555
==========================  ===============  ===============

RS1's global route read a port skew of 36.7 ps (P13 51.5 ps), setup +20.24
ps (P13 +20.55 ps) and hold +6.87 ps (P13 +8.73 ps), with 550 hold buffers
(P13 425).

The ECO stages, each on its level's routed database of release 1.2 and
read in a fresh session in sign-off's order, gave the figures below.

=====================================  ===============  ===============
Figure                                 Release 1.2      After the ECO
=====================================  ===============  ===============
Top setup, SS                          +18.6 ps (P13)   +18.40 ps (RS2)
Top hold, FF, func                     +1.62 ps         +5.87 ps
Top hold, FF, shift                    +1.62 ps         +7.33 ps
Top endpoints under 5 ps of hold       11               0
Top port skew, SS                      42.6 ps          38.7 ps
Tile setup, SS                         +15.12 ps (T11)  +15.12 ps (RS3)
Tile hold, FF                          +8.04 ps         +11.15 ps
Tile port skew, SS                     42.2 ps          37.4 ps
=====================================  ===============  ===============

Flat timing at FF in func (run RS4) read the worst hold of each kind of
path below; setup at SS stayed at +10.48 ps, inside a tile.

==================  ===========  ===========
Path                Before       After
==================  ===========  ===========
Top to top          +1.62 ps     +5.87 ps
Tile to top         +3.68 ps     +13.25 ps
Inside a tile       +5.67 ps     +6.16 ps
Port to top         +8.90 ps     +7.35 ps
==================  ===========  ===========

These runs used P13's tree, not RS1's, and no run has yet routed RS1's
tree. The top's worst hold path, u_config.snapshot[46], keeps +5.87 ps,
and the ECO can give it no more: every cell on it and its launching
register are RVT already. Routing moves port registers by -14.1 to +18.0
ps (inputs) and -50.6 to +21.5 ps (others) from the tree stage on P13, so
a skew met at the tree stage is not met at sign-off by itself; the ECO's
clock swaps stay the backstop, which a metal-only change cannot use.

3.4 Tree stage on the main line
-------------------------------

On the main line's own placement, with HOLD in the netlist and the spares
in place, the tree stage of commit 78d51c9 left 16 input port registers,
u_ingress.word_data[207] to [224] on two input leaves, 42 to 46.3 ps after
the mean at SS after its SLVT step (run SK1, before). The input leaves'
search took a tree net within reach only when its driver stood within
TOP_INPUT_CLOCK_REACH (70 um); the two nets with the right lead had their
drivers 71 to 76 um from those leaves and passed within 43 to 47 um, and
the nets in reach led by -36 to -55 ps or +56 to +112 ps. The stage now
measures the reach to each net's pin nearest the leaf buffer and predicts
the lead from the arrival there. The table below compares the two runs,
both on placement parasitics.

=================================  ==================  ==================
Figure                             SK1 before          SK1 after
=================================  ==================  ==================
Input leaf leads at SS             -61.6 to 33.6 ps    -2.8 to 32.3 ps
Port skew after the tree           83.4 ps, 70 beyond  51.3 ps, 10 beyond
                                   42 ps               42 ps
Port skew after the SLVT step      46.3 ps, 16 beyond  32.9 ps, none
                                   42 ps               beyond 42 ps
Setup, hold at stage end           +10.9, +9.8 ps      +10.9, +10.0 ps
Hold buffers                       210                 208
=================================  ==================  ==================

Two sessions of the changed stage wrote the same database.

3.5 The main line's tile and top
--------------------------------

Run D1 built the main line with make in the project's build folder: the
tile from the scan stage's database of release 1.2's build (its RTL and
earlier stages are unchanged) through the spare stage, tree, routing, ECO,
fill, GDS and views at commit 27dfd94, then its whole sign-off run
(``signoff run signoff/mic_tile.toml``, its own --out) and ``make
checks-tile``. The table below compares it with release 1.2's tile.

===================================  ===================  ===================
Figure                               T11 (release 1.2)    D1 tile
===================================  ===================  ===================
Sign-off                             SIGNOFF PASS, 27     SIGNOFF PASS, 28
Setup, func SS                       +15.1 ps             +16.6 ps
Hold, func FF                        +8.0 ps              +10.1 ps
Port register skew, SS               42.2 ps              37.9 ps
Power, TT, workload                  8.03 mW              8.02 mW
Cells placed                         20,548               20,791 (240 spares)
Cell area                            2,884.4 um2          2,912.1 um2
Wire length, vias                    92,337 um, 203,378   92,596 um, 204,161
SLVT share                                                17.60% of 20,791
Spare coverage, flops                                     2,451 of 2,451,
                                                          worst 21.22 um
Spare coverage, gated leaf nets                           80 of 80, worst
                                                          17.31 um
Spare pin access                                          690 of 690 pins
Scan shift                           4 chains             4 chains, 2,451 on
                                                          chains, 20 spares
                                                          set aside
Slice registers                      496 of 496           496 of 496
===================================  ===================  ===================

Every own check of the tile passed on D1 (scan shift, four-state reset,
SLVT share, slices, spare coverage, spare access and its test). The top of
D1 ran from synthesis through the tree stage (port skew 46.3 ps, the
"before" of run SK1) and then stopped in its global route stage. The
global route itself ended; the repair_design that follows it on
global-route parasitics stopped in its first iteration with GRT-0183, a
heap underflow during 3D maze routing in the incremental route of the net
u_delay.selected_data[255], which runs 56 um at y = 101 um from an
inverter at x = 101 um, between SRAM column C0 and tile T1, over T1 to a
delay buffer flop at x = 158 um; no spare group lies within 40 um of
either end. Release 1.2's tree database went through the same script (run
RP2).

The stage was then run on two trees at one thread. With the first
global_route called without -resistance_aware, D1's own tree went through
repair_design (1,313 buffers in 747 nets) and setup repair (+20.15 ps on
global-route parasitics) (run D1b, stopped at the session's end in hold
repair). The head's tree stage on the same placement writes SK1's tree
database byte for byte (sha256 7fa8ada4 in both), so runs GR1 and GR2
took that tree. The table below compares them.

==============================  ======================  ======================
Figure                          GR1, without            GR2, with
                                -resistance_aware       -resistance_aware
==============================  ======================  ======================
repair_design                   1,254 buffers in 709    1,158 buffers in 652
                                nets                    nets
Setup before and after repair   -123.3 to +20.87 ps     -22.2 to +20.07 ps
Hold endpoints before repair    1,222, down to -66.5    246, down to -16.0
                                ps                      ps
Hold repair, func               2 buffers, -5.3 ps      246 buffers, +10.0 ps
                                left (RSZ-0064)
Hold repair, shift              330 buffers             none needed
Stage                           stopped after hold      written, 5,119 s
                                repair                  
==============================  ======================  ======================

Without -resistance_aware the global-route parasitics put the SRAM
address paths 123 ps short and the eq_data input registers 66 ps short of
hold, which hold repair could not mend in func. With it, the head's tree
goes through repair_design, so the GRT-0183 of D1 belongs to D1's older
tree, whose long nets over tile T1 the incremental route failed on; its
cause inside the router is not known. The stage keeps -resistance_aware,
as release 1.2 did (commit 5bf7288, reverting 25f5d34).

4 Spare pin access and a trial hookup
=====================================

4.1 Access check
----------------

scripts/spare_access.tcl judges, on a level's final, filled database,
whether every signal pin of every spare cell can be reached on M2 and M3
without moving anything. The router's own pin access was tried first and
set aside: it analyses one representative of each cell kind, so an M2
obstruction, special wire or routed wire laid over one spare's pin left
that pin's access point unchanged, and it skips pins without a net. The
check is geometric instead. For each pin it takes every crossing of an M2
track with the pin's M1 shapes, and counts a point free when the M1 to M2
via there keeps the layer's minimum spacing from every shape of another
net on M1, V1 and M2 (wires, vias, router patches, the power grid, other
cells' pins and obstructions, fill and decap included) and the free
stretch of its M2 track reaches an M3 track within 1 um whose M2 to M3 via
is free too. Each cell needs one such point on every pin at once, with
pins' pads and cuts apart. The wiring of the cell's own tie nets does not
block it, since a change that uses the cell cuts that tie and routes the
tie net again. The check fails on a blocked pin, a cell without a pattern,
a missing or unread input, an empty map and a map cell that the database
lacks.

The table below gives its figures on run SP1's filled tile. The router's
own 410 vias on the tied spare pins all fell on points that the check
counts, and all 410 were judged free.

=======================================  ==============================
Figure                                   SP1 tile
=======================================  ==============================
Pins checked                             690 of 240 cells
Pins with a free point and escape        690
Free points per pin                      least 1 (spare_00_flop_0/D),
                                         mean 8.1, most 36
Run time                                 55 to 70 s
=======================================  ==============================

Its limits are these. It checks minimum spacing only, not end-of-line or
minimum-step rules, nor the spacing between V1 and V2 cuts; it models a
router patch as a wire-wide rectangle of the layer's minimum area; and it
proves the escape up to the first M3 via, not a whole route.
tests/spare_access_test.py sees it pass on SP1's tile and fail on a routed
wire and on a special wire laid over every M2 track of one spare's pin, on
a map cell missing from the database, an unparsed map line, an empty map
and a missing database (7 of 7 cases as expected).

4.2 Trial hookup of the tile
----------------------------

flow/common/spare_trial.tcl (make tile-spare-trial) hooked up one group by
metal alone on a scratch copy of run SP1's filled tile. It took group
spare_05, whose leaf buffer it hung on the window gate's leaf net of
interpolation level 0 (8 registers), clocking the first spare flop and the
spare clock gate. The first flop's D comes from u_interpolate.g_level[0].
current_q[4], 1.57 um away, through the group's first NAND2; its QN drives
the NOR2 that enables the spare clock gate, whose output clocks the second
flop, and the second flop's D. Nine nets were touched. The table below
gives the result, timed with extracted parasitics, one corner a session,
the constraints read after the parasitics.

=====================================  ======================================
Figure                                 Trial on SP1's tile
=====================================  ======================================
Wire on the touched nets               61.22 to 72.13 um (+10.91 um)
Violations after detailed routing      0
Detailed routing                       2,392 s on 3 threads
Cells added, removed or moved          0 of 44,358, fill kept
New flop D, hold FF / setup SS         +36.7 ps / +744.6 ps
Second flop D, hold FF / setup SS      +20.6 ps / +794.7 ps
Clock gate enable, hold FF / setup SS  +49.7 ps / +727.8 ps
Leaf's other registers at FF           arrival +0.1 to +0.4 ps, hold slack
                                       -0.1 to -0.7 ps (worst +15.4 ps)
Design worst, setup SS / hold FF       +13.3 to +12.8 ps / +5.2 to +5.1 ps
=====================================  ======================================

No hold delay cell was needed: the source register's QN drives nine loads
(47.4 ps from clock to QN), which covers the later clock that the spare
leaf buffer gives the new flop (133.7 ps against 100.9 ps at the source).
The trial therefore did not measure the hold delay that a group's
HB4xp67 cells give by metal; the floorplan notes' figure (section 3.2) is
from Liberty on estimated wire. Detailed routing on the loaded database
also changed the wiring of 49 nets that the change did not touch, clock
roots among them (clknet_0_frontend_clk, clknet_0_clk_regs), over two
passes with 34 to 83 violations on the way. A metal-only change made so
would alter wiring outside itself; holding the other nets (special wiring
of the held nets, as for a metal-only ECO) was not tried.

4.3 Trial with the other wiring held
------------------------------------

The trial now holds every net that it does not touch. Before it routes,
each other routed net is made special, its shapes (the router's patches
included) copied into special wires, which the router neither routes nor
moves; its own wire and guides are set aside and put back unchanged after
the route. The flow's stored access points are deleted first, since with
the held nets special the router crashed writing its own over them
(dbITerm::setAccessPoint); trial.odb keeps 344 access points against the
start's 13,040, which are not mask data. The router applies no corner
spacing against held special wiring, so a check step runs its design
checker in a session of its own on the start and on the trial over the
touched area, and fails on a violation that the start lacks and that
names a touched net beside another net or object. While one remains, a
repair round puts a routing obstruction over it on its layer (the box
bloated by the layer's pitch and spacing), routes the touched nets that it
names again, and checks again, up to three rounds. scripts/wiring_compare.tcl
then compares every net's wiring with the start, as shapes and as the
wire's full encoding, and fails on any untouched net that differs.

Run TR1 ran ``make spare-trial-tests`` on run D1's filled tile, with the
scripts of the commit that adds this section: the trial twice, as before and with the
group's three HB4xp67 hold delay cells in the new flop's D path, then the
tests of the comparison and of the connection check. The table below
gives its figures, timed as in section 4.2.

=====================================  ===================  ===================
Figure                                 TR1, as before       TR1, three HB4xp67
=====================================  ===================  ===================
Touched nets                           9                    12
Wire on the touched nets               60.63 to 72.35 um    60.63 to 77.56 um
Nets held as special wiring            20,879               20,879
Detailed routing, 3 threads            120.3 s, then 36.4   92.7 s
                                       s in one repair
                                       round
Router violations, pins apart          0, 0                 0, 0
Check, new between a touched net and   1 (M3 corner         0
another                                spacing, 3 nm), 0
                                       after round 1
Check, new of a touched net alone      0                    8, listed
Untouched nets whose wiring differs    0 of 20,881          0 of 20,881
Cells added, removed or moved          0 of 44,372          0 of 44,372
New flop D, hold FF / setup SS         +35.8 / +746.6 ps    +162.4 / +417.9 ps
Second flop D, hold FF / setup SS      +20.7 / +794.4 ps    +20.7 / +794.6 ps
Clock gate enable, hold FF / setup SS  +49.5 / +728.9 ps    +49.7 / +728.4 ps
Leaf's other registers at FF           arrival +0.2 to      arrival +0.2 to
                                       +0.5 ps, hold -0.9   +0.6 ps, hold -0.9
                                       to +0.1 ps           to +0.3 ps
=====================================  ===================  ===================

The three HB4xp67 cells raise the new flop's hold slack at FF by 126.7 ps
and take 328.7 ps of its setup slack at SS, by metal alone, against the
floorplan notes' 110 to 135 ps from Liberty on estimated wire. The eight
violations of one touched net alone are 8 nm gaps within a net over
unbroken M3 along x = 31.932 um, a kind that the checker lists in
untouched nets of the start too; they are listed and not judged, which
is a weakness of the check. The repair's bloat of pitch and spacing is
measured on this one violation only. tests/wiring_compare_test.py (10 of
10 cases as expected: a destroyed, moved and patched wire, a supply box
removed and a net added each fail and name the net) and
tests/spare_trial_test.py (5 of 5: a destroyed and a moved touched wire
fail) ran on TR1's databases.

5 Release build
===============

The first release build ran ``make -j6 signoff SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=10 CHECK_CPUS=0-14`` in a clean clone at commit 5bf7288
with an empty build folder, from 19:45 UTC on 27 December 2026, and a
second build for the hashes ran beside it in a clean clone of its own from
20:31 UTC, through the top's global route (``make top-global-route
TOP_CPUS=0-6``). A build at 25f5d34, begun at 18:59 UTC, was stopped in
the tile's routing and removed when that commit's change to the top's
global route was reverted (section 6). The machine was replaced while the
first build's top was in detailed routing (51 violations left after its
eleventh pass at 00:20 UTC), and both build folders were lost with it.

The release build then ran again, with the same command, on the new
machine in a clean clone at commit 3981b46 with an empty build folder,
from 06:53 UTC on 28 December 2026. No stage input changed between
5bf7288 and 3981b46 (runs/repeatability.rst, section 14).

5.1 Stages
----------

The table below gives each stage's run time in seconds in the three
builds, and the time at which its log was last written in the build on
the new machine, in UTC on 28 December 2026.

=======================  ===========  ===========  ===========  ==========
Stage                    First        Second       New          Ended
                         machine      build        machine
=======================  ===========  ===========  ===========  ==========
Tile 1_synth             132          122          85           06:54
Tile 2_floorplan         6            6            2            06:54
Tile 3_pdn               18           15           11           06:55
Tile 4_scan              1            2            1            06:55
Tile 5_1_global          100          100          49           06:55
Tile 5_place             64           40           29           06:56
Tile 5_spares            15           16           10           06:56
Tile 6_cts               108          108          59           06:57
Tile 7_route             2,203        2,427        1,334        07:19
Tile 7_eco               104          92           70           07:20
Tile 8_finish            51           35           26           07:21
Tile 9_gds               11           13           5            07:21
Tile 10_views            77           97           46           07:22
Top 1_synth              132          106          69           07:23
Top 2_floorplan          2            2            2            07:23
Top 3_pdn                78           83           45           07:24
Top 4_scan               239          36           154          07:26
Top 5_1_global           210          127          145          07:29
Top 5_place              1,100        1,075        756          07:41
Top 5_spares             43           39           27           07:42
Top 6_cts                765          629          563          07:51
Top 7_1_global_route     4,958        5,394        4,283        09:02
=======================  ===========  ===========  ===========  ==========

On the new machine the tile's sign-off run of the build ended SIGNOFF
PASS at 07:29 UTC (26 checks passed; lock, frozen, macros, antenna,
rebuilt, levels, faults and record not applicable without --release, the
lock since the clone had no lock copy beside it), and every own check of
the tile passed (slices, SLVT, spare coverage, spare access with its bad
inputs, scan shift, reset). The top's detailed routing began at 09:03 UTC.

5.2 Hashes so far
-----------------

Every stage database of the three builds in the table above, and the
tile's final database and GDS, are equal byte for byte. The table below
gives the first 16 digits of their sha256; the full list is written by
``make release-hashes`` once the release build has ended.

==============================  ==================  ==================  ==================
File                            First machine       Second build        New machine
==============================  ==================  ==================  ==================
Tile 5_spares.odb               32624032b0643436    32624032b0643436    32624032b0643436
Tile 7_route.odb                97af0d907429d89b    97af0d907429d89b    97af0d907429d89b
Tile 7_eco.odb                  8bfdebd57ae909fa    8bfdebd57ae909fa    8bfdebd57ae909fa
Tile 6_final.odb                2bc037f7cbaa9a33    2bc037f7cbaa9a33    2bc037f7cbaa9a33
Tile 6_final.gds                3c6b0d00cc90a31d    3c6b0d00cc90a31d    3c6b0d00cc90a31d
Top 5_spares.odb                7718e70ec59ecb34    7718e70ec59ecb34    7718e70ec59ecb34
Top 6_cts.odb                   7fa8ada43862c352    7fa8ada43862c352    7fa8ada43862c352
Top 7_1_global_route.odb        9e4c0f4cabd81ad3    9e4c0f4cabd81ad3    9e4c0f4cabd81ad3
==============================  ==================  ==================  ==================

5.3 Tile release steps
----------------------

The tile's steps that need no top ran on the new machine's build beside
the top's stages. The table below lists them.

========================================================  =========================================
Command                                                   Result
========================================================  =========================================
``signoff run signoff/mic_tile.toml --release -j 4``      SIGNOFF PASS, 28 checks (lock included;
``--out build/signoff_release/mic_tile``                  frozen, macros, antenna, rebuilt, levels
                                                          and faults not applicable), 07:51 to
                                                          08:08 UTC
``make handoff-tile``                                     Tile views and SDC written, exit 0
``make spare-trial-tests``                                Trial hookups as run TR1, to the tenth
                                                          of a picosecond; 0 of 20,881 untouched
                                                          nets changed; tests 10 of 10 and 5 of 5
========================================================  =========================================

A first tile release run, made in the clone before a lock copy stood
beside it, passed 27 checks with lock not applicable; it is not counted.
The tile's sign-off figures equal those of run D1's tile in section 3.5,
in every digit given there, since its stage databases through 7_eco are
D1's.

5.4 Top result (run P14)
------------------------

The build's tile is run T12 and its top run P14. The top's detailed
routing took 4,812 s and ended with 0 violations at 10:23 UTC; the ECO
stage took 131 s, fill 39 s, GDS 10 s and views 52 s. The top's sign-off
run with --record ended SIGNOFF FAIL, so make signoff exited 2; the tile
passed. The table below gives P14's figures and what failed.

====================================  ==========================================
Figure                                P14
====================================  ==========================================
Sign-off checks failed                slack (40 of 42 items): hold at FF in func
                                      and shift -0.96 ps, 2 of 15,199 endpoints
Worst hold paths at FF                u_kalman.innovate_predict_q[10] to
                                      partial_predict_q[10]/D, -0.96 ps;
                                      u_kalman.prep_remainder_q[6] to
                                      active_gain_value_q[10]/SI, -0.82 ps
Setup, func SS                        +2.3 ps
Port register skew, clk, SS           37.8 ps
Cells placed, cell area               30,834, 4,669.9 um2
Wire length, vias                     592,788 um, 360,977
Power, TT, workload                   125.35 mW (leakage 0.83 mW)
Static IR drop, VDD                   1.585%
Own checks failed                     flat timing at FF (the same two
                                      endpoints, -0.96 ps), spare access
                                      (spare_12_or2_0/Y blocked by M2 of
                                      u_delay.u_bank0_col1.write_data wires;
                                      2,207 of 2,208 pins free)
Own checks passed                     channels, SLVT, spare coverage, tile
                                      feed, clock arrival, scan shift
====================================  ==========================================

The ECO stage read the same -1.0 ps and could not lift it. On the first
path the launching register and the inverter between the two registers are
RVT already, and the capturing register's leaf runs 43 ps after the
launching one. The launching leaf (clkbuf_2_0__f_u_kalman.innovate_clk)
was left LVT because one of its registers keeps only 12.1 ps of hold at
its scan input, under the stage's 15 ps reserve; the capturing leaf
(clkbuf_4_4__f_u_kalman.partial_clk) has a register with 13.4 ps at its
output. On the second path the launching leaf is RVT already. The top's
--release run and make handoff of this build did not end, and the second
build, the hashes and the top's trial did not run. Run P15 (section 5.5)
replaces P14.

5.5 Top with tried leaf swaps (run P15)
---------------------------------------

The ECO stage of commit bbf9ba9 tries the RVT flavour of a launching leaf
and the SLVT flavour of a capturing leaf for each path left under its
hold target, and keeps a swap only under the conditions that
flow/tucana_mic/eco.tcl states (TOP_ECO_LEAF_HOLD_FLOOR of 5 ps). The
build ran at bbf9ba9 from an empty build folder on a third machine, from
21:21 UTC on 28 December 2026: ``make -j6 -k top-route
signoff-tile-status checks-tile SIGNOFF_THREADS=6``, then ``make -j6
signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10 CHECK_CPUS=0-14``. The
tile's final database and the top's 5_spares, 6_cts and
7_1_global_route databases equal those of section 5.2; the top's detailed
routing took 3,347 s and ended with 0 violations (7_route.odb
0ca035182b70e53e). The tile is therefore run T12 again, with the same
figures. The ECO stage kept 9 of the leaf swaps it tried; the table below
gives those on the two paths that P14 missed.

========================================  ======  ==========================================
Leaf                                      To      Hold at FF on the path (ps)
========================================  ======  ==========================================
clkbuf_2_0__f_u_kalman.innovate_clk       RVT     partial_predict_q[10]/D -0.96 to +1.21
clkbuf_4_4__f_u_kalman.partial_clk        SLVT    partial_predict_q[10]/D +1.21 to +3.28
clkbuf_1_0__f_u_kalman.active_clk         SLVT    active_gain_value_q[10]/SI -0.82 to +0.27
========================================  ======  ==========================================

The other six went to paths between +3.5 and +11.0 ps. Both levels'
sign-off runs, with --record, ended SIGNOFF PASS, the tile with 28 checks
and the top with 29 (frozen, antenna, rebuilt, faults and record not
applicable); runs/signoff.csv holds their figures. make signoff exited 2
on two of the project's own checks. The table below gives P15's figures.

====================================  ==========================================
Figure                                P15
====================================  ==========================================
Setup, func SS                        +2.28 ps
Hold, func and shift FF               +0.27 ps, at u_kalman.prep_remainder_q[6]
                                      to active_gain_value_q[10]/SI
Port register skew, clk, SS           37.8 ps
Cells placed, cell area               30,834, 4,669.9 um2
Wire length, vias                     592,788 um, 360,977
Power, TT, workload                   125.35 mW (leakage 0.83 mW)
Static IR drop, VDD                   1.585%
Excepted endpoints                    736
Own checks failed                     flat timing in func at SS, setup -27.32
                                      ps on 1 of 53,194 endpoints
                                      (tile_scan_in_q[2] to
                                      u_tile0/u_window.bus_count[1]/SI);
                                      spare access (spare_12_or2_0/Y blocked
                                      by M2 of u_delay.u_bank0_col1.write_data
                                      wires; 2,207 of 2,208 pins free)
Own checks passed                     flat timing in func at FF and in shift
                                      at SS and FF (hold +0.27 ps inside the
                                      top, +4.90 ps tile to top), channels,
                                      SLVT, spare coverage, tile feed, clock
                                      arrival, scan shift
====================================  ==========================================

The flat setup miss does not come from the leaf swaps: with the nine
swapped leaves set back to their masters in a copy of the sign-off
netlist, flat timing in func at SS read the same -27.32 ps on the same
path, so P14's database has it too. The top's own sign-off, which reads
the tile through its timing view, passes that path. Neither own check
was changed; both stay failing and listed in section 7. The --release
runs, make handoff, the hashes, the second build and the top's trial did
not run on this build.

5.6 Tile views and spare access mended, run P16
-----------------------------------------------

Two of the project's own checks failed on P14 and P15. The table below
gives the cause of each, as found on P15's databases.

=====================================  ==================================================
Miss on P15                            Cause
=====================================  ==================================================
Flat timing in func at SS, setup       The tile's timing view disagreed with the tile at
-27.32 ps on tile_scan_in_q[2] to      its pins. write_timing_model leaves out the
u_tile0/u_window.bus_count[1]/SI,      derates (a view written with the top's 0.95 and
which the top's sign-off read at       1.05 equals one without, byte for byte), and a
+2.27 ps on the tile's view            derate at the top scales delay arcs only, so each
                                       setup and hold value missed 5% of the tile's own
                                       clock and data paths (21 ps on this pin). It
                                       times each value and each clock to output arc at
                                       zero transition, while the top drives the tiles'
                                       clock pins at 50 to 168 ps and their inputs at up
                                       to 560 ps (8 ps more on this pin). Its clock to
                                       output arcs are the late arrivals, which the top
                                       also reads for hold (9 ps early on
                                       u_tile6/out_data[82] at FF)
Spare access, spare_12_or2_0/Y         The router protects no pin without a net; the M2
without a free access point            of u_delay.u_bank0_col1.write_data[104] covered
                                       all 26 of the pin's points
=====================================  ==================================================

The tile's views stage now writes tables over each pin's transitions,
with derated setup and hold values and, in the typical and fast views,
early clock to output arcs (commit 6a27038; integration notes, section
9). Timed without derates at the grid's first point, every setup and hold
value equals the tool's within 0.01 ps at all three corners. The table
below compares the views on P15's top, each level's worst path, with flat
timing of the same database.

=======================  ==========  ==========  ==========
P15, worst path          Old view    New view    Flat
=======================  ==========  ==========  ==========
SS setup, top to tile    +2.27 ps    -24.99 ps   -27.32 ps
SS setup, tile to top    +129.41 ps  +108.77 ps  +92.05 ps
FF hold, top to tile     +47.00 ps   +40.62 ps   +41.43 ps
FF hold, tile to top     +10.20 ps   +7.91 ps    +4.90 ps
=======================  ==========  ==========  ==========

The tile to top paths still read better on the view than flat. On the SS
path the view's arc to the tile pin is 11 ps later than flat timing's,
but the top's wire from the pin to its first gate, 24 fF driven by the
tile's BUFx4 output buffer, reads 24 ps shorter from the view's table
drive than from the buffer itself. The tile's views are inputs of every
top stage from synthesis on, so the top was built again from synthesis.

The spare access stage (commit 2167e74; floorplan notes, section 3.6)
reserves one access point on every open spare output between detailed
routing and the ECO stage. On P15's ECO database in a scratch folder it
cleared spare_12_or2_0/Y by routing six nets again (0 violations, 41 min
44 s), after which the access check passed on 2,208 of 2,208 pins; the
tile had nothing covered and kept its database.

Run P16 built the head from the tile's views on: ``make top-route`` at
6a27038 from 03:47 UTC on 29 December 2026, on the tile databases of
section 5.5 (the tile's 7_access, 7_eco, 8_finish and GDS equal T12's
byte for byte, and its views were written twice with one result), then
``make -j6 -k signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10
CHECK_CPUS=0-14`` at the head. The top's tree stage read -31.1 ps of setup
on placement parasitics (P15 +10.9 ps), on tile_scan_in_q[6] and
u_kalman.partial_value1_q; its global route stage repaired setup to
+20.3 ps and inserted 224 hold buffers (3,063 s). Detailed routing took
5,008 s, 48 violations stood over four passes of about 8 minutes each on
one thread, and it ended with 0. The access stage found no reserved shape
covered on the routed top (704 open outputs) and kept its database. The
ECO stage kept 136 swaps, six of them leaf swaps on trial, and read setup
+16.32 ps and hold +3.77 ps. Both sign-off runs, with --record, ended
SIGNOFF PASS, the tile with 27 checks and the top with 29, and every own
check of make signoff passed. The table below gives P16's figures beside
P15's.

====================================  =====================  =====================
Figure                                P15                    P16
====================================  =====================  =====================
Setup, func SS                        +2.28 ps               +16.32 ps
Hold, func and shift FF               +0.27 ps               +3.77 ps
Port register skew, clk, SS           37.8 ps                29.4 ps
Cells placed, cell area               30,834, 4,669.9 um2    30,444, 4,598.9 um2
Wire length, vias                     592,788 um, 360,977    592,339 um, 360,487
Power, TT, workload                   125.35 mW              125.37 mW
Static IR drop, VDD                   1.585%                 1.585%
Excepted endpoints                    736                    736
Flat timing, func SS setup            -27.32 ps, 1 negative  +12.30 ps (top to
                                                             tile +122.76 ps)
Flat timing, func FF hold             +0.27 ps               +0.96 ps, tile to top
                                                             (u_tile6 to
                                                             u_egress.fec_data[587])
Spare access, top                     2,207 of 2,208 pins    2,208 of 2,208 pins
====================================  =====================  =====================

6 What failed on the way
========================

The table below lists what failed during the development runs, with what
was done about it.

==============================================  ==================================================
Failure                                         Outcome
==============================================  ==================================================
The spare map named each tie net as its tie     The tie nets are spare_NN_logic_high and
cell (spare_NN_tie_low); the netlist that       spare_NN_logic_low; SP1's databases keep the old
OpenROAD writes then declares one name twice,   names
which Icarus rejects, so scan shift and gate
simulation would fail on it
The tile's ECO stage failed in SP1's working    SP1 ran its tile from the ECO stage on with the
tree, since the changed eco.tcl needs           scripts of the head; the settings are committed
TILE_PORT_SKEW_LIMIT, not yet in settings.mk    with the stage
A tree stage of RS1's series broke at its       Later runs used copied scripts; RS1 is the run
repair step, its script edited during the run   that completed
The tile ECO session reported -847.8 ps of      The stage reads the parasitics again before its
setup after its swaps, with stale parasitics;   final report
a fresh read of the same database gave +15.1
ps
D1's top stopped in its global route stage      The head's tree goes through the stage with the
with GRT-0183                                   option (GR2); runs D1b and GR1 tried it without
                                                (section 3.5)
Commit 25f5d34 dropped -resistance_aware from   Reverted by 5bf7288 once GR1 showed the hold cost;
the top's global route, and a first release     the release build started again from an empty
build began from it at 18:59 UTC                build folder at 5bf7288 at 19:45 UTC; the first
                                                had reached the tile's routing
==============================================  ==================================================

7 Open
======

- The top's hold at FF is +3.77 ps on P16 (flat timing +0.96 ps, tile to
  top), short of the +5 ps aimed at as the base's reserve for metal-only
  changes.
- Paths from a tile output read better on the tile's views than flat
  (section 5.6): the top's wire from a tile pin, driven by the view's
  table, reads shorter than from the tile's output buffer.
- The top's own views for chip integration are still the tool's, with
  the three shortcomings of section 5.6.
- The access stage's reroute, when it has one, also changes the wiring of
  nets it was not given (226 on the scratch run on P15), and its
  repeatability has not been tested on a reroute.

- GRT-0183 on D1's older tree (section 3.5): the head's tree goes through
  the stage, but the cause inside the router is not known, so another
  tree may meet it again.
- The release build, the --release runs, make handoff with the drop-in
  check against release 1.2's abstract, and the second build for the
  hashes.
- The spare pin access check on the top's final database and both levels'
  trial hookups on the release build; the top's trial has not run.
- The top's detailed routing has not been run twice in full from one
  global route (runs/repeatability.rst, section 12).
- The ECO's own parasitics leave four tile nets unannotated
  (scan_output_buffer_scan_out[N], STA-1650).
