.. ===========================================================================
.. tile_route.rst  Run T4, first clock tree, route and sign-off of the tile
.. ===========================================================================

=====================================================
Run T4: clock tree, routing and sign-off of the tile
=====================================================

1 Run
=====

Run T4 took the placed tile of run T3 through the new stages of commit
d08f083 (``make tile-views``, 6 threads): clock tree, routing, the port
buffer swap, fill, GDS and the three timing views. The stage times were
107 s for the tree, 2,236 s for routing (detailed routing took 27 minutes),
35 s for the swap and 35 s for fill and extraction.

The table below gives the tile's figures by stage. Setup is at SS and hold
at FF, in func, with 5% derates, 28 ps of setup and 8 ps of hold
uncertainty.

==========================  ==============  =============  ==================
Stage                       Setup WNS (ps)  Hold WNS (ps)  Parasitics
==========================  ==============  =============  ==================
Clock tree and repair       +18.7           +10.0          placement
Routed, before the swap     +95.1           -20.7          OpenRCX
Routed, after the swap      +95.1           -18.3          OpenRCX
Sign-off, after the swap    +19.1           +2.0           sign-off's own
==========================  ==============  =============  ==================

The router left 0 violations and the antenna check 0. Cell area is
3,072 um2 (61% of the core with taps). The tree's latency spreads from
100 ps at the clock gates' fan-out to 231 ps at the accumulator bus, and
the 470 port registers lie within 12.7 ps of their mean of 194.5 ps at SS.

2 Hold at the output ports
==========================

Repair on global-route parasitics left the out_data ports with +10 ps of
hold, and extraction of the routed tile read -20.7 ps at FF::

   g_lane[6].out_sample_q[10]/QN (SDFHx1_ASAP7_75t_L)   27.1   98.8
   _20095_/Y (INVx1_ASAP7_75t_R)                         6.0  104.9
   output417/Y (BUFx4_ASAP7_75t_L)                      16.1  120.9
   output external delay                                60.0  141.6
   slack (VIOLATED)                                          -20.7

The same path reads +16.7 ps on global-route and +18.2 ps on placement
parasitics, since both estimates put about 5 fF on short nets that extract
at about 1 fF. The first whole sign-off run read the path at -0.7 ps on two
ports. An ECO with repair_timing on the routed database did not help, since
the resizer estimated the nets again and found nothing to repair, and its
incremental detailed route stopped with a segmentation fault. The ECO stage
now swaps the LVT buffers of the out_* and acc_* ports to RVT, which share
their layout and need no routing, and sign-off then passed hold.

3 Sign-off
==========

The whole sign-off run of the swapped tile passed every check but mutants.
Control-logic mutants are caught 13 of 20 against 14, because the tile is
tested where it stands in the top and nine survivors cannot reach the top's
ports (verification plan, section 4.3). Before the swap, the run also found
the scan output buffers named like array elements, whose SPEF names the
power check could not match; the final names stage renames them.

4 Sign-off runs at commits 33bfea5 and 5cb5710
==============================================

``make signoff`` from a clean checkout of commit 33bfea5 rebuilt the tile
from its RTL to GDS and its views, and its sign-off run gave run T4's
figures to the last digit (setup +19.05 ps, hold +1.99 ps, 8.58 mW, 20,776
cells at synthesis). It failed ``record`` only on the bench's latency of 48
cycles against the recorded 46, from the delay line of 37 cycles of commit
a87cf42, and ended there, before the top. With the record updated, the
sign-off run of the tile at commit 5cb5710 ended SIGNOFF OPEN: 26 checks
pass, and the control mutants, 12 of 20 against 14, stand in
signoff/pending.

5 Run T5 at commit 8b74a85
==========================

Run T5 rebuilt the tile from synthesis at commit 8b74a85, whose only RTL
change arms the fresh-bit assertion after eight reset cycles (``make
tile-views``, 6 threads, 44 minutes). The assertion feeds no logic, yet ABC
mapped the whole tile anew: 19,821 cells after synthesis against 20,776, a
core of 47.466 x 105.840 um against 47.196 x 106.380 um. The table below
compares the two runs.

==========================  =========  =========
Figure                      Run T4     Run T5
==========================  =========  =========
Clock tree, setup (ps)      +18.7      +10.3
Clock tree, hold (ps)       +10.0      +10.1
Detailed routing (min)      27         26
Router violations           0          0
Routed, hold on OpenRCX     -18.3      -21.7
Sign-off setup (ps)         +19.1      +16.8
Sign-off hold (ps)          +2.0       +4.6
Power (mW, TT)              8.58       8.49
==========================  =========  =========

The whole sign-off run of run T5's tile (commit 8b74a85, with --record)
ended SIGNOFF OPEN with 25 checks passed; only the control mutants are
open, 12 of 20 caught against 14.

6 Run T6 at commit 8d8e908
==========================

Run T6 rebuilt the tile from a clean checkout with the lane pins placed
before the centre pins (commit a669ebe), so that no pin of a lane falls
into the next lane (``make signoff`` in a fresh clone, 6 threads). The RTL
is that of run T5, and synthesis gave the same 19,821 cells. The stage
times were 134 s for synthesis, 84 s and 49 s for placement, 97 s for the
tree, 2,094 s for routing, 35 s for the swap, 42 s for fill and extraction
and 74 s for the views. The table below compares runs T5 and T6.

==========================  =========  =========
Figure                      Run T5     Run T6
==========================  =========  =========
Placement, setup (ps)       n/a        +23.4
Clock tree, setup (ps)      +10.3      +11.4
Clock tree, hold (ps)       +10.1      +9.9
Detailed routing (min)      26         35
Router violations           0          0
Sign-off setup (ps)         +16.8      +25.4
Sign-off hold (ps)          +4.6       +6.5
Power (mW, TT)              8.49       8.50
==========================  =========  =========

The whole sign-off run of run T6's tile at commit e6e4f04 ended SIGNOFF
OPEN on the control mutants alone (12 of 20). With the bench's two tile
port runs of commit 8d8e908 the whole run ended SIGNOFF PASS with 25
checks passed (``signoff run signoff/mic_tile.toml -j 6 --record`` in the
clean clone, where lock does not apply since the clone has no locked
files beside it; lock passes on its own in the project).


7 Run T7
========

Run T7 is the tile of the closure run P10 (runs/top_place.rst, section 18):
``make signoff`` in a clean clone of commit 0ea6f4b with an empty build
folder. Its inputs are those of run T6, and it gave the same netlist, GDS
and views byte for byte. The stage times were 119 s for synthesis, 73 s
and 42 s for placement, 93 s for the tree, 2,511 s for routing, 39 s for
the swap, 59 s for fill and GDS and 73 s for the views.

Its whole sign-off run (``make signoff SIGNOFF_FLAGS=--record``, 10 cores)
ended ``SIGNOFF PASS mic_tile: 27 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, faults, record``, with the figures of run T6:
setup +25.4 ps, hold +6.5 ps, 8.50 mW, SLVT 17.20%, 496 of 496 slice
registers, and the goal die_area_um2 met at 5,023.8 um2. Its release run
(``signoff run signoff/mic_tile.toml --release``) ended SIGNOFF PASS with
28 checks passed, the record included. Read flat with the top of run P10,
the tile copies' worst hold is +2.47 ps at FF, 4 ps under the tile's own.


8 Run T8: port register leaves, scan chain order and clock leaves
==================================================================

8.1 Run
-------

Run T8 takes run T7's placed tile (its build folder copied, stages through
placement reused by the stage runner) through the tree stage of commit
7b7b522 and on to routing, the port buffer swap, fill, GDS and the views
(``taskset -c 4-6 make tile-views TILE_THREADS=3`` in a scratch build
folder). The files of commit 7b7b522 are the ones that ran; the comment-only commit after it changes the tree stage's key, so
a later make runs the tree stage again. The stage times were 142 s
for the tree, 4,347 s for routing (detailed routing 58.5 minutes on 3
threads, against 6 threads in run T7), 42 s for the swap, 43 s for finish,
8 s for the GDS and 61 s for the views. The router left 0 violations and
the antenna check 0.

The tree stage makes three changes, each described in the floorplan notes,
sections 1.4 and 1.5:

- the port registers get leaves of their own: the raw and dly sample
  registers and the estimate registers earlier than the mean, the output
  registers of out_* and acc_* later, all inside the port register window;
- the scan chains are reordered along the built tree ahead of hold repair;
- the tree's leaves are BUFx6f with clusters of up to 24 registers within
  40 um.

No constraint changed. The minimum input delay stays 0 ps and the minimum
output delay -60 ps against the mean, and the flow's margins stay 10 ps.

8.2 Judging at the tree stage
-----------------------------

Each change was judged on run T7's placement at the tree stage, before
routing, with placement parasitics. Power is OpenSTA's report_power at TT
(the kit's TT Liberty of the three flavours), with the workload activity of
run T7's sign-off run on the input ports and the timer's own propagation
inside; its clock group counts the tree's cells and the nets they drive.
On run T7's tree it reads 8.579 mW against the sign-off check's 8.504 mW.
Port register arrivals are the mean of early and late at each corner,
against the mean of all registers, as the SDC's port budgets count them.
The next table gives the three steps.

======================================  =========  ========  ========
Figure                                  Run T7     Leaves,   Run T8,
                                        tree       reorder   BUFx6f
======================================  =========  ========  ========
Hold cells added at the tree stage      1,617      370       599
Power, TT (mW)                          8.579      8.457     8.174
Clock group (mW)                        1.622      1.704     1.344
Logic group (mW)                        3.300      3.077     3.148
Sample registers at SS (ps)             -1 to +4   -41 to    -42 to
                                                   -39       -40
Output registers at SS (ps)             -6 to +7   +22 to    +17 to
                                                   +38       +41
Other registers at SS (ps)              -11 to +9  -16 to    -25 to
                                                   +15       +15
Setup after repair (ps)                 +11.4      +10.6     +12.2
======================================  =========  ========  ========

The column "Leaves, reorder" is the port register leaves and the scan
reorder on the builder's own leaves (BUFx12f, clusters of 20 within 50 um);
its sample branch was a BUFx4f. Run T8 moves the sample branch to a BUFx8,
which puts the samples back at -40 ps under the slower BUFx6f leaves. Its
column was read on a study run of the same files on one thread; the tree
stage of run T8 itself (3 threads) gave the same 599 hold cells and the
same arrivals, and its power was not read again.

Other settings were read on the way, on the same placement with the port
leaves and the reorder, and with a coarser power measure (a fixed global
activity of 0.1 in place of the workload's), on which the builder's own
leaves read a clock group of 2.652 mW. Leaves on BUFx8 at the builder's
clustering made 201 buffers on the register tree, 567 hold cells and
2.902 mW. BUFx6f leaves at the
builder's clustering gave 727 hold cells and 2.614 mW; BUFx12f leaves in
clusters of 24 within 40 um, 557 and 2.548 mW; BUFx6f leaves in clusters
of 24, run T8's, 599 and 2.292 mW. BUFx6f leaves in clusters of 30 gave
2.243 mW but put output registers 55.7 ps after the mean at SS, outside
the window. The sample branch taken three buffers up from a BUFx12f put
the samples 52 to 55 ps early; taken two buffers up on one branch with the
estimates, only 3 to 24 ps early, since that branch sat between the north
and west edges.

The scan reorder, read with the first version of the port leaves on both
sides, took the scan inputs that missed the 10 ps hold margin from 390 to
20, and the hold cells on scan paths from 413 to 22 to 30. On the same
leaf the shift path kept at least 15 ps in every case read.

8.3 Hold cells by source
------------------------

The next table counts hold cells as the breakdown of release 1.0 does
(source back through buffers, scan path when every end is a scan input or
a scan output), on the final netlists of runs T7 and T8. Register outputs
include the paths from the output registers through their inverter to the
out_* and acc_* ports.

==================================  ========  =========  ========  =========
Source                              T7 tree   T7 route   T8 tree   T8 route
==================================  ========  =========  ========  =========
raw_data inputs                     288       0          107       0
dly_data inputs                     288       0          106       0
cfg_threshold and cfg_level inputs  185       0          197       0
est_value inputs                    36        0          32        0
Other inputs                        25        0          28        0
Register outputs                    382       13         96        169
Scan paths                          413       37         33        4
All                                 1,617     50         599       173
==================================  ========  =========  ========  =========

Run T8 has 772 hold cells against 1,667. At global route, repair found
140 end points short of the 10 ps margin (worst -4.6 ps, at out_data[13])
and added 173 cells, 169 of them on the output ports, where run T7's tree
stage had left two or three a bit and run T8's one or none.

8.4 Sign-off
------------

The whole sign-off run of run T8 as routed (``taskset -c 4-6 signoff run
signoff/mic_tile.toml -j 3 --out build/signoff_tile``, 31 minutes) ended
SIGNOFF FAIL on two checks, with 25 passed:

- electrical, port_buffers: scan_in[0] meets the scan input of its first
  flop with no buffer between. Global placement buffers the ports before
  the chains are stitched, so no scan input has a port buffer of its own;
  in run T7 each had a hold delay cell in its place. The first flop of
  chain 0, g_lane[0].raw_sample_q[0], is now clocked early and needs no
  delay cell. The same path is the worst hold path of the run, +1.8 ps at
  FF; the next is +8.0 ps.
- record: power and cell area moved by more than the check allows against
  release 1.0's recorded figures, as intended (8.036 against 8.504 mW,
  2,890 against 2,964 um2).

lock was not applicable, since the run was made in a worktree with no lock
beside it. The next table compares the sign-off figures of runs T7 and T8.

================================  ============  ============
Figure                            Run T7        Run T8
================================  ============  ============
Power, TT, workload (mW)          8.504         8.036
Clock group (mW)                  1.579         1.303
Register group (mW)               3.649         3.674
Logic group (mW)                  3.275         3.059
Leakage (mW)                      0.053         0.052
Setup slack, func SS (ps)         +25.4         +13.2
Hold slack, FF (ps)               +6.5          +1.8
Hold slack, TT and SS (ps)        +11.6, +14.3  +4.8, +4.3
Clock latency, SS (ps)            179.1         193.4
Clock skew figure (ps)            21.8          76.2
Port skew, SS, TT, FF (ps)        10.8, 8.3,    38.2, 27.7,
                                  7.0           22.0
Clock pin slew, TT (ps)           27.2          35.3
Placed cells                      21,510        20,630
Cell area (um2)                   2,963.7       2,890.0
Wire length (um)                  91,725        92,431
IR drop (%)                       0.254         0.249
================================  ============  ============

The port skew limit is 47.1 ps (5% of the period); the registers furthest
from the mean are the dly and raw sample registers, as planned. The clock
skew figure grows with the port registers' spread, which is the point of
the change. Setup is still set by frontend_threshold_q to
u_window.g_lane[7].decide_error_q[11] (+13.2 ps against +25.4 in run T7
on the same pair's neighbour). The worst hold path inside the tile other
than the scan input is g_lane[1].dly_sample_q[9] to
g_lane[1].interp_sample_q[9] at +8.0 ps, a sample register now clocked
early launching into its neighbour, against +6.5 ps in run T7.

8.5 Port buffer on the scan inputs
----------------------------------

The cause of the electrical miss lies in the flow, not in the tree: the
scan inputs never had a port buffer, and run T7 passed on hold delay cells
that stood in for one. An ECO stage that gave every input port meeting a
cell other than a buffer a BUFx4 beside its pin, placed with every other
cell held, and routed the two nets again (incremental global route, then
detailed route) was tried on run T8's routed tile (commit a7e2bfc). It
buffered scan_in[0] alone, but its detailed route rerouted the whole tile
and left 83 violations after the first pass and 68 at 90% of the second,
30 minutes in; it was stopped there and backed out. The fix at the cause
buffers the scan inputs in global placement, once the chains are stitched
(commit a71dcf3). It was run through placement and the tree stage in a scratch
build at 3 threads (tree stage setup +13.8 ps, hold +10.0 ps after repair,
599 hold cells inserted) and is routed first by the release 1.1 build. Run T8's tile does not
pass sign-off, and its hold slack of +1.8 ps at FF is that path's.

8.6 Open items and weaknesses
-----------------------------

- Run T8 is not signed off: electrical fails on scan_in[0] (section 8.5).
  The build folder's tree and ECO stage keys were removed by two make runs
  stopped part way, so the next make there runs the tree stage again;
  run T8's databases and sign-off folder (build/signoff_tile) are intact.
- The sample registers sit 38.2 ps before the mean at SS in sign-off, 8.9 ps
  inside the 47.1 ps window. A later change to the tree must keep that;
  the sign-off clocks check holds it.
- Setup slack fell from +25.4 to +13.2 ps on the same path family
  (frontend_threshold_q to decide_error_q). The tree stage read +12.2 ps
  against run T7's +11.4 ps, so the loss shows after the tree; its cause
  was not read.
- The tile's clock latency at SS grew from 179.1 to 193.4 ps, and its
  port registers moved. The top's tree balances against the tile's timing
  views, so the top must be built again with run T8's views; flat timing
  of the top with this tile was not run.
- The 197 hold cells on cfg_threshold and cfg_level stay: their registers
  sit behind the front-end clock gate (section 1.4 of the floorplan notes).
  Global-route repair added 169 cells on the output ports.
- The reordered chains are longer: 5,614 um from flop to flop against
  3,715 um. The chain wires load the flops' functional outputs, and their
  cost is inside the sign-off power above.
- The power figures at the tree stage (section 8.2) come from the timer
  with placement parasitics and the workload's port activity only; they
  read run T7's tree 0.9% above its sign-off figure. Only the sign-off
  figures of section 8.4 are measured the sign-off way.
- reorder_scan_chains ran on the tile only. At the top it meets macros,
  retiming flops and a second clock (pclk), which it treats as chain ends
  and run boundaries by rule; it has not run there.
