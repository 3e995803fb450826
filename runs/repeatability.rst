.. ===========================================================================
.. repeatability.rst  Repeatability of the top flow between two builds
.. ===========================================================================

=====================================
Repeatability of the top flow
=====================================

1 Question
==========

Release 1.0 (commit 0ea6f4b) was signed off on a build whose top stages
through placement were made at commit ac87311 with the same inputs (run
P10). A clean rebuild of commit 2d1184a, whose flow inputs are the same,
repeated the tile's figures exactly but not the top's: setup +15.3 ps
against +19.5 ps, hold +6.5 ps against +7.5 ps, wire length 603,551 um
against 603,306 um, and 13 detailed routing passes against 17. This record
finds the first top stage whose output differs between two builds at the
same commit and thread count, and how the flow now makes it repeat.

2 Method
========

A clean clone of commit 0ea6f4b (build r10b) took the tile's build from
run P10's clone, whose tile repeats, and rebuilt the top stage by stage
with ``make top-cts`` at the pinned 8 threads on cores 7 to 14. Each stage
database was compared byte for byte (sha256) with run P10's. Where two
databases differed, the stage's logs were compared line by line, and the
stage was cut at the first differing step into scratch sessions that dump
every instance's name, cell, orientation and location before and after
that step.

3 First differing stage
=======================

The table below compares each top stage database of the rebuild with run
P10's.

==================  =====================  =====================
Stage               Rebuild                Run P10
==================  =====================  =====================
1_synth (netlist)   02b865391feeb2a2       02b865391feeb2a2
2_floorplan         6d6d9b1b0dd3714d       6d6d9b1b0dd3714d
3_pdn               4cb0995bb356cc15       4cb0995bb356cc15
4_scan              f1f42e900b8917cb       f1f42e900b8917cb
5_1_global          78d038203a98b2b8       78d038203a98b2b8
5_place             8e5a2518a4dbf55e       b103491815bbbd4a
==================  =====================  =====================

Synthesis, floorplan, power grid, scan and global placement repeat byte
for byte. Placement is the first stage that differs. Its two logs agree up
to the mirroring step that follows legalization, which mirrored 10,896
cells in run P10 and 10,895 in the rebuild (HPWL 494,857.3 against
494,857.5 um); from there on each repair step took other moves, and the
placed setup slack read +5.2 ps against +9.6 ps.

4 Cause
=======

The step was run alone in scratch sessions on the same input. The table
below gives the mirrored cell counts.

=============================================================================================================  ========  ==========================
Session                                                                                                        Sessions  Mirrored cells
=============================================================================================================  ========  ==========================
Placement script up to the mirroring, 8 threads                                                                3         10,896, 10,895, 10,895
Same, 1 thread for the mirroring only                                                                          3         10,895, 10,896, 10,895
Same, 1 thread throughout                                                                                      4         10,895 in all four
Fresh session on the database saved before the mirroring, 8 threads (4 of them without address randomization)  8         10,896 in all eight, the
                                                                                                                         same cells
=============================================================================================================  ========  ==========================

Three more whole placement stages at 8 threads, two of them without
address randomization, mirrored 10,895, 10,895 and 10,896 cells.

The placement before the mirroring was the same in every session, cell by
cell. The mirroring's choice among flips of equal wire length therefore
depends on the state that the session's earlier multi-threaded repair
leaves behind, not on its input or on its own thread count; switching off
address randomization does not remove it. In a fresh session it repeats.

5 Change
========

The top's placement stage now runs in two sessions (commit a2edd5f).
flow/tucana_mic/place.tcl repairs and legalizes and writes
5_place_legal.odb; flow/tucana_mic/place_finish.tcl opens that database,
mirrors first, and then repairs on global-route parasitics as before. Two
such second sessions on the same legalized database wrote byte-identical
placed databases (3c7367dc68fbf124) and identical logs, and two first
sessions wrote the same legalized database (710b5f93dd1bdb0b). Its placed
setup slack on global-route parasitics reads -1.3 ps (P10 +5.2 ps); the
tree stage repairs it.

The tile's placement runs the same mirroring after its repair. In four
sessions on run T7's input it mirrored the same 1,583 cells, and a
clean rebuild of commit 2d1184a repeated the tile's sign-off figures
exactly, so the tile flow is unchanged.

6 Later stages
==============

With placement repeated, each later stage of the rebuild was compared with
run P10's from the same input (build r10c, whose placed database equals
run P10's byte for byte). The table below gives the results.

==================  =======================================================
Stage               Result
==================  =======================================================
6_cts               Same database as run P10 (24efc88d18e24a09)
7_1_global_route    Different database (382288959c4cae4f against
                    e254705a3865bb47); same cells, places and log figures,
                    other routing guides on 919 of the nets
7_route             Not run from a common global route
==================  =======================================================

The global route stage at 8 threads therefore does not repeat. Two more
such stages were run from the tree database of build r10c at one thread
(74 minutes each, against 61 at 8 threads). Both wrote the same database
(6e28017379177e72) and logs that agree line for line but for CPU times.

7 Changes
=========

The table below lists what the flow now does to repeat, and the thread
count of detailed routing, which is pinned but not yet shown to repeat.

==================  =====================================================
Stage               Change
==================  =====================================================
5_place             Two sessions, the mirroring first in the second
                    (flow/tucana_mic/place_finish.tcl)
7_1_global_route    One thread (TOP_GLOBAL_ROUTE_THREADS = 1)
7_route             14 threads on every core (TOP_ROUTE_THREADS), since
                    the global route's extra 13 minutes and the two
                    hours of detailed routing at 8 threads come in series
==================  =====================================================

8 Detailed routing
==================

The tile's route stage (global and detailed routing) ran twice more from
run T9's tree database at 3 threads, 76 minutes each. Both wrote the same
database as run T9's own route stage at 6 threads (6aeb04f54b571cf7), with
the same router violations after each pass (4,707, 610, 293, 4, 2, 1, 1,
0). The detailed router therefore repeats on the tile.

9 Release build of release 1.2
==============================

The release build of release 1.2 (clone r14, commits 052c0fa to 5c4a93a,
whose top flow inputs equal release 1.1's) rebuilt the top from the same
synthesized netlist as run P12. The table below compares its stage
databases with run P12's (sha256, first 16 digits).

==================  =====================  =====================
Stage               Release build          Run P12
==================  =====================  =====================
4_scan              f1f42e900b8917cb       f1f42e900b8917cb
5_1_global          9e20ccfa92de604b       917cc63d62203d7d
5_place             c4d1d404af4ea725       ecf72d44c18d3822
6_cts               df5028a741c4998b       315b53254bc6b477
7_1_global_route    d51636fe97f2c081       9dca518d05535861
==================  =====================  =====================

Synthesis, floorplan, power grid and scan repeat byte for byte, as in
section 3. Global placement at 8 threads does not repeat here: its two
logs agree through the 131 Nesterov iterations before the first
timing-driven step, whose repair inserted 3,393 buffers against 3,395 in
run P12 (delta area 215.249 against 215.657 um2), and differ from there
on. The timing-driven repair inside global placement therefore depends on
the session in the way the mirroring did (section 4); section 3's rebuild
happened to repeat it.

Detailed routing started three times from this build's global route
database at 14 threads. The first start was stopped in its first pass and
the second was killed when memory ran out; the third ended with the
working session after its sixth pass. The third and fourth gave the same
violations after each of those six passes (13,166, 2,449,
2,307, 772, 572, 412), where run P12's own routing gave 12,707, 2,499,
2,229, 416, 211 and 131. The fourth went on to 351, 312, 259, 200, 136,
82, 9, 9 and 0 (15 passes, 7,940 s for the stage, against 10 passes and
4,593 s in run P12) and wrote 601,283 um of wire and 362,419 vias
(P12 606,378 um and 358,661). Detailed routing of the top therefore
repeats from one global route at a fixed thread count, as far as six
common passes show.

10 Open
=======

Global placement of the top is not shown to repeat, and its first
difference lies in a step that the flow cannot split into a session of
its own without changing the placer's timing-driven mode. Detailed
routing of the top repeats from one global route through six passes; no
two whole runs from one global route have been compared. Sections 11 and
12 follow this up for release 1.3.

11 Stage repeats for release 1.3
================================

Each stage was run again (run RP1) from the release 1.2 build's own input
database with the flow scripts of commit 9b2657a, at the level's pinned
thread count (8 at the top, 6 in the tile, 1 for the top's global route)
on four cores, and its output compared byte for byte with the release
build's own output of that stage, or with a second session. The table
below gives the results (SHA-256, first 16 digits). "Changed" marks the
stage with the change of section 12.

==================  ==========  ======================================  ===========================
Stage               Level       Sessions                                Result
==================  ==========  ======================================  ===========================
5_1_global          top         3 here and the release build            9e20ccfa92de604b in all
5_place             top         1 here and the release build            0e5b6323cd282b31 (legal),
                                                                        c4d1d404af4ea725
6_cts               top         1 here and the release build            df5028a741c4998b
6_cts               tile        2 here and the release build            672c57b7240c4970,
                                                                        dea643559ef2b026,
                                                                        1689ea4e9912e2e1
6_cts, changed      tile        4 here                                  43072773c77d4a67 in all
7_1_global_route    top         1 here and the release build            differ in the stored pin
                                                                        access pattern index of two
                                                                        repair buffers only
7_route             tile        1 here and the release build            a2a6c66d, the same
                                                                        violations in every pass
7_eco               both        1 here and the release build            the same databases
8_finish            both        1 here and the release build            the same database, DEF and
                                                                        netlist; parasitics differ
                                                                        in their date line only
9_gds               both        release build and the stock step here   differ in the dates only
9_gds, changed      both        2 here                                  9804d764832124f9 (tile),
                                                                        3a1561530e698c1e (top)
10_views            tile        1 here and the release build            the same four files
10_views            top         1 here and the release build            same abstract and fast
                                                                        view; slow and typical
                                                                        views differ in order
==================  ==========  ======================================  ===========================

12 Causes and changes for release 1.3
=====================================

The causes that run RP1 found, and the change made at each, are listed
below.

==================  ===================================================  =====================================
Place               Cause                                                Change
==================  ===================================================  =====================================
Tile tree stage     flow/mic_tile/port_leaves.tcl sorted instances and   A sort by object name; four sessions
                    nets with lsort -unique on their handles, whose      then wrote one database (43072773),
                    text is a memory address that changes from one       at no cost in time and with the same
                    session to the next, so port registers came in       slack and area
                    another order, and 16 late port leaf buffers took
                    other places and members
Top global          None in the stage: four sessions from the release    None
placement           build's scan database and tile views wrote the
                    release build's database. P12 and P13 read the
                    views of tiles T10 and T11, which differed by the
                    tile's tree stage; a tile view with every arc 1 ps
                    later changed the placement from its first
                    timing-driven step on
GDS                 The platform's merge writes the time of writing      flow/common/gds_merge.py runs the
                    into the library and every cell header               platform's merge with KLayout's time
                                                                         stamps off; two runs of each level
                                                                         wrote one file, equal to the stock
                                                                         step's with its dates zeroed
Top views           write_timing_model lists scan_en's timing groups     flow/common/liberty_order.py orders
                    for clk and pclk in an order of its session          each pin's groups by related pin
Top global route    The incremental route's own pin access numbers the   The stage clears the stored
                    access patterns of two repair buffers in another     patterns and computes them afresh
                    order                                                before it writes its database; two
                                                                         sessions then wrote one database
                                                                         (run RP2, c13fa5b4e35506be), at
                                                                         about 20 minutes more
Parasitics          The extractor writes its date into the header        Not listed in the release record;
                                                                         written again wherever needed
==================  ===================================================  =====================================

Run RP2 ran the top's global route stage with that change twice, side by
side, one thread each, from the release 1.2 build's tree database: both
wrote the database c13fa5b4e35506be, in 5,364 and 5,419 s (4,355 to 4,696
s before the change). The top's detailed routing was not run twice in RP1;
section 9 records six equal passes of two starts from one global route.

13 Builds at release 1.3
========================

Three builds of the main line wrote their stage databases from committed
files at the levels' pinned thread counts: run D1 in the project's build
folder (tile at commit 27dfd94, top through its spare stage at 27dfd94 and
its tree stage at d2e3534), the release build in a clean clone at 5bf7288,
and the harness of runs GR1 and GR2, which ran the top's global route stage
outside make with the same scripts. No stage input of the tile, nor of the
top through its global route, changed between those commits. The table
below compares the databases by sha256, first 16 digits.

======================  ==================  ==================  ====================
Stage                   Release build       D1 or GR2           Equal
======================  ==================  ==================  ====================
Tile 1_synth            4264a5cd33c392a0    4264a5cd33c392a0    yes
Tile 4_scan             23d81ccf28c51a77    23d81ccf28c51a77    yes
Tile 5_spares           32624032b0643436    32624032b0643436    yes
Tile 6_cts              42bec36614ac2202    42bec36614ac2202    yes
Tile 7_route            97af0d907429d89b    97af0d907429d89b    yes
Tile 7_eco              8bfdebd57ae909fa    8bfdebd57ae909fa    yes
Top 1_synth             1ef0c891b06fe575    1ef0c891b06fe575    yes
Top 5_1_global          2f949b662087618c    2f949b662087618c    yes
Top 5_place             34039fd02d76e7ed    34039fd02d76e7ed    yes
Top 5_spares            7718e70ec59ecb34    7718e70ec59ecb34    yes
Top 6_cts               7fa8ada43862c352    7fa8ada43862c352    yes (D1 rerun)
Top 7_1_global_route    9e4c0f4cabd81ad3    9e4c0f4cabd81ad3    yes (GR2)
======================  ==================  ==================  ====================

Every other stage database of the tile through 7_eco, and of the top
through 5_spares, was equal too. The builds ran in folders of different
paths and in different sessions, so neither enters a database. The second build for the release
record runs from empty in a clean clone of its own; its comparison belongs
to the release record.

14 A build on another machine
=============================

The machine that held the builds of section 13 was replaced before the
release build ended, and every build folder was lost with it. The release
build was then run again on the new machine, of the same kind (15 cores,
48 GiB; OpenROAD 26Q2, Yosys 0.69, KLayout 0.30.8), in a clean clone at
commit 3981b46 with an empty build folder (runs/release_1_3.rst, section
5). No stage input changed between 5bf7288 and 3981b46. The table below
compares its databases with those of section 13 by sha256, first 16
digits.

======================  ==================  ==================  =========
Stage                   This machine        Section 13          Equal
======================  ==================  ==================  =========
Tile 1_synth            4264a5cd33c392a0    4264a5cd33c392a0    yes
Tile 4_scan             23d81ccf28c51a77    23d81ccf28c51a77    yes
Tile 5_spares           32624032b0643436    32624032b0643436    yes
Tile 6_cts              42bec36614ac2202    42bec36614ac2202    yes
Tile 7_route            97af0d907429d89b    97af0d907429d89b    yes
Tile 7_eco              8bfdebd57ae909fa    8bfdebd57ae909fa    yes
Tile 6_final.odb        2bc037f7cbaa9a33    2bc037f7cbaa9a33    yes
Tile 6_final.gds        3c6b0d00cc90a31d    3c6b0d00cc90a31d    yes
Top 1_synth             1ef0c891b06fe575    1ef0c891b06fe575    yes
Top 5_1_global          2f949b662087618c    2f949b662087618c    yes
Top 5_place             34039fd02d76e7ed    34039fd02d76e7ed    yes
Top 5_spares            7718e70ec59ecb34    7718e70ec59ecb34    yes
Top 6_cts               7fa8ada43862c352    7fa8ada43862c352    yes
Top 7_1_global_route    9e4c0f4cabd81ad3    9e4c0f4cabd81ad3    yes
======================  ==================  ==================  =========

The stages ran 1.3 to 1.7 times faster than on the first machine (tile
routing 1,334 s against 2,203 s, the top's global route 4,283 s against
4,958 s), and wrote the same databases, so neither the machine nor its
speed enters a database at the pinned thread counts. The tile's trial
hookups on this build (make spare-trial-tests) gave run TR1's figures to
the tenth of a picosecond and passed their tests (10 of 10 and 5 of 5).
