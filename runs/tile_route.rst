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
