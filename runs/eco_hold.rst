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

The release build runs in a clean clone with an empty build folder. Its
stages of the tile and of the top through global placement ran at commit
8d858a3 (release 1.1's scripts, which commit 052c0fa leaves unchanged); the
build was then restarted at 052c0fa as ``make -j6 signoff
SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6 CHECK_CPUS=0-14``, which kept those
stages and ran the top's placement, tree and global route (run P13) and the
tile's sign-off (run T11: SIGNOFF PASS, 27 checks, setup +15.1 ps, hold +8.0
ps, recorded). The top's detailed routing was stopped 50 minutes in, in its
second pass, by a command meant for the scratch copy of run E1 that matched
the release build's routing process by its script name; the build stopped
with it. The top's stages were restarted (``make top-views-final hold-copy
hold-synth``). That second detailed routing, on 3 to 8 cores beside run E1,
ended after 6,819 s with exit 137, killed when the machine's 47 GB ran out
while E1's flat timing and hand-off ran beside it; its first pass had again
left 13,166 violations. A third start, alone on the machine from 05:22,
left 13,166, 2,449, 2,307, 772, 572 and 412 violations after its first six
passes (P12: 12,707, 2,499, 2,229, 416, 211 and 131, then 0 after its tenth),
and was still routing when this record was last written. The top's sign-off, the ECO stage, the ECO's sign-off, the
project checks and the release runs have not run in this build.

The rebuilt top does not repeat run P12 byte for byte from global placement
on: the databases of synthesis, floorplan, grid and scan equal P12's, and
5_1_global.odb, 5_place.odb, 6_cts.odb and 7_1_global_route.odb differ. The
first pass of its detailed routing left 13,166 violations, against 12,707
in P12, and the same 13,166 in the second start from the same input, at
the same 14 threads on fewer cores. Whether the whole detailed routing
repeats from the same input is not yet known. The tile repeats through placement and differs
from its tree on (run T11 against T10: setup +15.1 against +14.4 ps, hold
+8.0 against +6.7 ps).

8 Not run
=========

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
