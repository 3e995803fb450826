.. ===========================================================================
.. eco_hold.rst  Estimate hold ECO on release 1.1's routed top
.. ===========================================================================

==========================
Estimate hold ECO runs
==========================

1 Change
========

Release 1.2 adds the HOLD register (design specification, sections 3.4 to
3.6) to release 1.1 as an engineering change. Release 1.1's RTL, scripts and
database stay as they are. ``make hold-copy`` applies the patches of
eco/estimate_hold/ to a copy under build/eco/estimate_hold/, and
``make hold-synth`` synthesizes the copy's RTL with the top's own settings
for the equivalence check. The ECO stage (eco/estimate_hold/eco.tcl) then
changes release 1.1's final top database by hand, at the points that change,
and reads release 1.1's sign-off parasitics for its start timing. Detailed
routing, fill, extraction, GDS and views follow as stages of
flow/tucana_mic_hold/rules.mk, which reuse release 1.1's own fill, GDS and
view scripts on the ECO's build folder.

Run E1 is the ECO on run P12's final database, the routed top of release
1.1 built at commit 96efd14, with P12's sign-off parasitics, made with the
files of commit 913d696. It ran in a
scratch copy of the project beside copies of P12's and T10's build folders
and sign-off folders, so that no stage of release 1.1 ran again (the stage
runner found every release 1.1 stage up to date). Run E2 is the ECO of the
release 1.2 build, on the top that the same build makes again from an empty
build folder (section 7).

2 Netlist patch
===============

The stage adds the cells listed below. Each is found or connected by query
from release 1.1's nets: the access decode, the decode with pwrite and the
synchronized APB reset from the ENABLE register's gate logic, the staging bit
0 (apb_reset_n and pwdata[0]) from the ENABLE register's D pin, the core
reset of the applied set from cfg_enable's reset gate, and each group's
clock, scan enable and scan neighbour from its enable register.

==============================  =====  ==========================================
Part                            Cells  Cells and purpose
==============================  =====  ==========================================
HOLD decode, word 13            5      NOR3 x2, INV, AND4, AND3 on the buffered
                                       paddr[2] to paddr[11]
Staging HOLD                    3      ICGx1 (u_apb.u_gate_hold.u_icg) on the
                                       pclk leaf nearest the staging gates, its
                                       enable AO21, SDFHx1
                                       (u_apb.hold_register)
pslverr and read data           4      NAND2 and AND2 that clear pslverr for
                                       0x034, NOR2 and AO31 that put HOLD on
                                       read bit 0
Repeaters to the core           6      BUFx4 beside the register, then four
                                       BUFx4 and one INVx4 every 50 um along
                                       the north strip
Next-set and applied HOLD       4      Two SDFHx1 on the next-set and applied
                                       set's gates, NOR2 synchronous reset,
                                       INV
Pending and active HOLD         4      Two SDFHx1 on the pending and active
                                       gates, INV, AND2 that takes (not empty
                                       and not held) in place of (not empty)
                                       at the two functional loads of
                                       product_empty_q
Delay cells                     3      HB4xp67, two on the pending HOLD's D pin
                                       and one on the scan input after the
                                       staging HOLD
==============================  =====  ==========================================

That is 29 cells against the configuration's ceiling of 61. Every existing
cell is locked before the new cells are placed. Each new cell takes the sites
of the fill cells nearest to its target in one row, beside the register group
that it serves, and only those fill cells are removed (49 of 64,452 in E1).
Each new flip-flop follows its group's enable register in that register's
scan chain, so the HOLD register joins chain 39 (``pclk``) and the core
copies join chains 34 and 35 (``clk``). The stage checks by query that each
new flip-flop is clocked from the gate of its register group: the staging
HOLD from u_gate_hold, whose clock traces to the port pclk, and each core
copy from the gate that clocks its group's enable register (u_gate_next,
u_gate_shadow, u_pending_gate, u_active_gate).

3 Timing of the new paths
=========================

Before routing, the stage reads the constraints again (their queries must
find the new registers) and times each new register's D pin at FF on
placement parasitics, and the scan input of each new flip-flop and of each
flip-flop after it with scan enable left free in func. A delay cell goes
ahead of each pin that misses the flow's hold margin of 10 ps. The figures
of E1 are listed below.

=======================================  =========================================
Pin                                      Hold at FF, placement parasitics
=======================================  =========================================
u_apb.hold_register D                    +75.4 ps
u_config.next_hold D                     no hold check (false path from pclk to
                                         the next-set registers)
u_config.cfg_hold D                      +31.4 ps
u_kalman.pending_hold_q D                -74.1 ps, then -29.3 ps and +10.9 ps
                                         after one and two delay cells
u_kalman.active_hold_q D                 +17.0 ps
Scan inputs of the five new flip-flops   +17.2 to +49.9 ps
u_apb.threshold1[10] SI                  -14.1 ps, +33.2 ps after one delay cell;
                                         it follows the staging HOLD in its
                                         chain
=======================================  =========================================

4 Routing
=========

The wires of every net whose pins changed are removed before incremental
global routing: 32 existing nets (the ten buffered address bits, the access
decode, the decode with pwrite, the synchronized APB reset, the staging bit
0, the scan neighbours' nets, two scan enable nets, the core reset of the
applied set, the functional net of product_empty_q, the pclk leaf and the
four clk leaves that gained a sink), and the 29 new nets get their first
route.

Detailed routing starts from the routed database, so its first pass works
over the whole die. In E1 the first pass left 424 violations with the
repeaters placed on the straight line from the APB block to the next-set
registers, and 608 with the repeaters along the north strip (the version
that E1 kept); the later passes took them to 224 and 217. Of the 608, 192
are spacing violations on M1 and M2, the same count in both placements, so
they belong to the nets of the APB block and of the estimator rather than to
the staging HOLD's route; the rest lie on M5 to M7, along the route of the
staging HOLD. At 14 threads on 12 cores the first pass took 23 minutes and
the second 35.

5 Sign-off of run E1
====================

The sign-off command ran on E1 with signoff/tucana_mic_hold.toml (``signoff
run signoff/tucana_mic_hold.toml -j 12`` in the scratch copy, whose files
are those of commit 913d696). It ended SIGNOFF FAIL with 30
checks passed and record failed alone: runs/signoff.csv has no row for
tucana_mic_hold until a run with ``--record``, which belongs to the release
build (section 7). Antenna, rebuilt and faults had nothing to judge. The
figures against run P12's sign-off (release 1.1, the start of E1) are listed
below.

=================================  =====================  =====================
Figure                             P12 (release 1.1)      E1 (ECO on P12)
=================================  =====================  =====================
Setup slack, func SS               +20.42 ps              +20.51 ps
Hold slack, func FF                +2.07 ps               +2.14 ps
Setup slack, shift SS              +312.9 ps              +313.1 ps
Port register skew, clk, SS        38.5 ps                38.4 ps
Port register skew, pclk, SS       within 500 ps          63.9 ps (within 500
                                                          ps), at the new HOLD
                                                          register
Clock slew, TT                     48.7 ps                48.7 ps
Cells at synthesis                 21,895                 21,983
                                                          (resynthesized
                                                          patched RTL)
Cells placed                       29,881                 29,910
Cell area                          4,587.3 um2            4,591.8 um2
Registers                          5,613                  5,618
Wire length                        606,378 um             607,583 um
Vias                               358,661                359,554
Router violations, DRC             0, 0                   0, 0
Power, TT, workload                125.58 mW              125.58 mW
Clock power                        5.615 mW               5.616 mW
Static IR drop, VDD                1.587%                 1.587%
Mutants, all and control           90%, 85%               90%, 95%
=================================  =====================  =====================

The frozen check passed on all seven items, with its figures cells_added
29, cells_removed 0, cells_resized 0 and cells_moved 0, and nets_rerouted
207 (every net whose wires the router changed, the neighbours that it
ripped up included). Both goals of the configuration passed: cells_moved
at most 0 and cells_added at most 61. Equivalence with the resynthesized
patched RTL, the RTL check, gate simulation of all twelve runs on the ECO
netlist from four starts (24 of 24), the crossings with the staging HOLD in
the staging set's qualified crossing, slack in both modes at SS, TT and FF,
the clocks, drc and lvs passed.

6 Project checks of run E1
==========================

The project's checks ran on E1's final database and sign-off folder. They
ran as direct commands in the scratch copy, since the make targets would
have run release 1.1's top sign-off again there first. The results are
listed below.

=======================================  =========================================
Check                                    Result
=======================================  =========================================
Scan shift, 40 chains, ECO netlist       PASS; chain 34 771, chain 35 773, chain
                                         39 202 flip-flops, every other chain as
                                         in P12, each added flip-flop in exactly
                                         one chain
Four-state reset, patched RTL            PASS
SLVT share                               6.95% of 29,910 cells, PASS
Channels                                 6.966 um widest, PASS
Tile feed at the top's vias              0.176%, 2.188% of 3% with the top's
                                         2%, PASS
Hold at the changed clock leaves         PASS, worst +10.9 ps over 81
                                         registers of 6 leaves at FF (75 of
                                         them on 5 leaves before the ECO, worst
                                         +12.6 ps)
Flat timing, func SS setup               PASS, +20.51 ps inside the top, +10.04
                                         ps inside a tile copy (as in P12),
                                         53,194 endpoints, none negative
Flat timing, func FF hold                PASS, +2.14 ps inside the top, +6.72
                                         ps inside a tile copy, 53,010
                                         endpoints, none negative; pclk
                                         +10.94 ps from the HOLD register to
                                         prdata[0]
Flat timing, shift SS and FF             PASS, none negative
Clock arrival, six sessions              PASS, every register reached; pclk
                                         port registers 129.6 to 199.3 ps at
                                         SS, the earliest the HOLD register
=======================================  =========================================

The hold check of the changed leaves (eco/estimate_hold/leaf_hold.tcl) was
seen to fail on a start table that lists a register missing from the
database.

7 Release build of release 1.2
==============================

7.1 Commits and stages
----------------------

The release build ran in a clean clone with an empty build folder (clone
r14), ``make -j6 signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6
CHECK_CPUS=0-14``. It was started at one commit and restarted twice at later
ones, each time keeping the stages whose inputs had not changed. No later
commit changed an input of the tile's or of release 1.1's top stages, so
each stage below ran once, at the commit that the table gives.

=======================================================  =========  ====================
Stages and runs                                          Commit     Ended
=======================================================  =========  ====================
Tile, synthesis to views                                 8d858a3    00:18
Top, synthesis to global placement                       8d858a3    00:23
Top, placement, tree and global route                    052c0fa    02:10
Tile sign-off with --record (run T11)                    052c0fa    03:05
Tile sign-off with --record again, same figures          5c4a93a    07:10
Top, detailed routing (fourth start), fill, GDS, views   5c4a93a    09:10
Top sign-off with --record (run P13)                     5c4a93a    09:56
ECO stage to views, sign-off and checks (run E2)         5c4a93a    11:55
Release runs and ``make handoff``                        5c4a93a    12:23
=======================================================  =========  ====================

Times are UTC on 2026-12-27. The top's detailed routing was started four
times from the same global route database: the first was stopped 50
minutes in by a command meant for the scratch copy of run E1, which matched
the release build's routing process by its script name; the second was
killed by the kernel (exit 137) when the machine's 47 GB ran out beside
E1's flat timing and hand-off; the third ran alone and ended with the
working session after its sixth pass; the fourth ran to its end (runs/
repeatability.rst, section 9). Commit 5c4a93a took the pending row of the
ECO's record out before the ECO's sign-off, since that run writes the row.

7.2 Release 1.1's top rebuilt
-----------------------------

The rebuilt top (run P13) does not repeat run P12 byte for byte: synthesis,
floorplan, grid and scan equal P12's, and global placement differs from its
first timing-driven repair on (runs/repeatability.rst, section 9). Its
detailed routing took 15 passes and 7,940 s, against 10 passes and 4,593 s
in P12. The sign-off figures of the two runs are listed below.

=================================  =====================  =====================
Figure                             P12 (release 1.1)      P13 (release build)
=================================  =====================  =====================
Sign-off                           SIGNOFF PASS, 29       SIGNOFF PASS, 29
Setup slack, func SS               +20.42 ps              +18.61 ps
Hold slack, func FF                +2.07 ps               +1.62 ps
Setup slack, shift SS              +312.9 ps              +360.1 ps
Port register skew, SS             38.5 ps                42.6 ps
Clock slew, TT                     48.7 ps                44.1 ps
Cells placed                       29,881                 30,135
Cell area                          4,587.3 um2            4,601.3 um2
Wire length                        606,378 um             601,283 um
Vias                               358,661                362,419
Router violations, DRC             0, 0                   0, 0
Power, TT, workload                125.58 mW              125.58 mW
Clock power                        5.615 mW               5.645 mW
Static IR drop, VDD                1.587%                 1.587%
Mutants, all and control           90%, 85%               90%, 85%
=================================  =====================  =====================

The project's checks passed on P13 in this build: scan shift of every
chain, flat timing in func and shift at SS and FF (func SS +30.10 ps inside
the top and +37.76 ps from the top into a tile, func FF +1.62 ps, 53,183
and 53,000 endpoints, none negative), clock arrival in six sessions, the
tile's feed at the top's vias, SLVT share and channels.

The tile's sign-off in this build (run T11) read setup +15.1 ps and hold
+8.0 ps, against +14.4 and +6.7 ps in T10; the tile repeats through
placement and differs from its tree on.

7.3 The ECO on the rebuilt top (run E2)
---------------------------------------

Run E2 is the ECO stage of the release build on P13's final database and
sign-off parasitics. It added the same 29 cells as E1 (the same parts,
repeaters, and three delay cells, two on pending_hold_q and one on a scan input), took out 53 fill cells
(E1 49), changed 62 nets (E1 61) and removed the wires of 33 existing nets
(E1 32). The scan neighbours that it found differ from E1's, since P13's
chains were stitched on other placements: the HOLD register went between
the ENABLE register and u_apb.prdata[7] in chain 39, which needed one
delay cell on that flop's scan input (-18.5 ps, then +26.7 ps), as
threshold1[10] did in E1. Hold at each new flop after the stage read +75.0
ps (staging HOLD), +21.2 ps (applied HOLD), +11.5 ps (pending HOLD after
its two delay cells) and +17.0 ps (active HOLD) at FF on the start
parasitics.

The stage's start report read -59.1 ps of setup and -16.4 ps of hold,
against +18.61 and +1.62 ps in P13's sign-off. Both paths are port paths:
the SDC places its port budgets at the clock's mean arrival, and the stage
reads the SDC before the parasitics, so that mean is taken without wire
delays. Read again after the parasitics, the same database gave +18.4 and
+1.6 ps (scratch session on P13). The stage reads the SDC again before its
hold repair, so its repair used the second figures; in E1 the two
readings happened to agree.

Detailed routing left 597, 238, 228 and 0 violations after its four passes
(E1 608, 224, 217, 1, 1, 0) and took 3,008 s at 14 threads. The final
database has 602,481 um of wire and 363,332 vias (P13 601,283 um and
362,419). The hold check of the changed clock leaves passed at FF over 76
registers of 6 leaves (70 on 5 leaves before the ECO). Its worst is +6.5
ps into u_config.cfg_gain_rate[7], +8.5 ps before the ECO. That register is
one of the applied set's, whose gate also clocks the new applied HOLD; a
later capture clock from the added load would explain the 2 ps, but the
clock arrivals at that register before and after were not compared.

7.4 Sign-off and checks of run E2
---------------------------------

The sign-off command's run with ``--record`` on E2 ended SIGNOFF PASS with
30 checks, frozen, goals and record among them (antenna, rebuilt and faults
had nothing to judge), and wrote tucana_mic_hold's row in runs/signoff.csv.
Its figures against P13, the database that E2 starts from, and against E1
are listed below.

=================================  ===============  ===============  ===============
Figure                             P13              E2               E1
=================================  ===============  ===============  ===============
Setup slack, func SS               +18.61 ps        +19.26 ps        +20.51 ps
Hold slack, func FF                +1.62 ps         +1.62 ps         +2.14 ps
Setup slack, shift SS              +360.1 ps        +348.3 ps        +313.1 ps
Port register skew, clk, SS        42.6 ps          42.7 ps          38.4 ps
Port register skew, pclk, SS       within 500 ps    66.1 ps, at the  63.9 ps, at the
                                                    HOLD register    HOLD register
Clock slew, TT                     44.1 ps          44.1 ps          48.7 ps
Cells at synthesis                 21,895           21,983           21,983
Cells placed                       30,135           30,164           29,910
Cell area                          4,601.3 um2      4,605.7 um2      4,591.8 um2
Registers                          5,613            5,618            5,618
Wire length                        601,283 um       602,482 um       607,583 um
Vias                               362,419          363,332          359,554
Router violations, DRC             0, 0             0, 0             0, 0
Power, TT, workload                125.58 mW        125.59 mW        125.58 mW
Clock power                        5.645 mW         5.646 mW         5.616 mW
Static IR drop, VDD                1.587%           1.587%           1.587%
Mutants, all and control           90%, 85%         90%, 95%         90%, 95%
=================================  ===============  ===============  ===============

The frozen check passed on all seven items with cells_added 29,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 201 (E1
207). Both of the configuration's own goals passed, as did equivalence with
the resynthesized patched RTL, gate simulation of the twelve runs from four
starts (24 of 24), crossings, slack in both modes at SS, TT and FF, clocks,
drc, lvs and levels.

The project's checks ran on E2's final database and sign-off folder in the
same ``make signoff``. Their results are listed below.

=======================================  =========================================
Check                                    Result
=======================================  =========================================
Scan shift, 40 chains, ECO netlist       PASS; chain 34 771, chain 35 773, chain
                                         39 202 flip-flops, as in E1
Four-state reset, patched RTL            PASS
SLVT share                               6.55% of 30,164 cells, PASS
Channels                                 6.966 um widest, PASS
Tile feed at the top's vias              0.188% (VDD), 2.188% of 3% with the
                                         top's 2%, PASS
Hold at the changed clock leaves         PASS, worst +6.5 ps over 76 registers
                                         of 6 leaves at FF
Flat timing, func SS setup               PASS, +19.26 ps from scan_in[30] into
                                         the top, +29.43 ps inside the top,
                                         +10.48 ps inside a tile copy, 53,194
                                         endpoints, none negative
Flat timing, func FF hold                PASS, +1.62 ps inside the top, +5.67
                                         ps inside a tile copy, 53,010
                                         endpoints, none negative; pclk
                                         +10.11 ps from the HOLD register to
                                         prdata[0]
Flat timing, shift SS and FF             PASS, none negative
Clock arrival, six sessions              PASS, every register reached; clk at
                                         25,074 registers 404.9 to 597.0 ps,
                                         pclk port registers 122.9 to 199.0 ps
                                         at SS, the earliest the HOLD register
=======================================  =========================================


7.5 Release runs and hand-off
-----------------------------

The sign-off command's release runs ran on the same build, each with a
folder of its own (``--out build/signoff_release/NAME``), so that the
``--record`` run's folders, which the other configurations and ``make
handoff`` read, stayed as they were. The tile's release run ran beside
the top's detailed routing, the top's beside the ECO stage, and the ECO's
beside ``make handoff``. The table below lists them. ``make handoff``
wrote and read back the views of the tile, of release 1.1's top and of
release 1.2 (files, Liberty, views and the timing of each SDC in func and
shift at three corners); release 1.2's LEF passed the drop-in check
against release 1.1's on all 8 items, and the check failed on its bad
input, release 1.1's LEF with clk moved 72 nm, as it must.

=================================================================  ==================================
Command                                                            Result
=================================================================  ==================================
``make -j6 signoff SIGNOFF_FLAGS=--record``                        Three SIGNOFF PASS, every project
                                                                   check PASS, exit 0
``signoff run signoff/mic_tile.toml --release``                    SIGNOFF PASS, 28 checks
``signoff run signoff/tucana_mic.toml --release``                  SIGNOFF PASS, 30 checks
``signoff run signoff/tucana_mic_hold.toml --release``             SIGNOFF PASS, 31 checks, frozen,
                                                                   goals and record included
``make handoff``                                                   All three levels passed, drop-in
                                                                   8 of 8; exit 0
=================================================================  ==================================

8 Run E1's hand-off
===================

Run E1 ran no ``--record`` and no ``--release`` sign-off; its sign-off and
checks ran in a scratch copy whose build folder holds copies of P12's and
T10's. ``make handoff`` ran on E1's scratch copy: the tile's and release
1.1's top's views passed every check, and of release 1.2's views the
drop-in check (scripts/lef_dropin.py, 8 items: outline, class, origin,
symmetry, every pin's name, direction, use and shapes, and the
obstructions equal release 1.1's), the Liberty, the views read back and
the timing of each SDC passed. Its files check failed on E1's sign-off
verdict (SIGNOFF FAIL on record alone), since a hand-off needs a passed
sign-off run, so ``make handoff`` ended with exit 2. The drop-in check
failed on its bad input, a copy of release 1.1's LEF with clk moved 72 nm,
as it must.
