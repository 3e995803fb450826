.. ===========================================================================
.. clock_gating.rst  Clock gating of registers on cycles with no valid word
.. ===========================================================================

======================================================
Clock gating of registers on cycles with no valid word
======================================================

1 Scope
=======

Words are valid on 50 of every 64 cycles (design specification, section 5).
Release 1.0 clocks most pipeline registers in every cycle, valid or not.
This record lists, from the RTL, the registers of the tile and of the top's
pipeline units that are clocked on a cycle with no valid word although their
value is then never used, the gates that now clock them, and the checks and
runs of the change. The gates follow the practice of the design
specification, section 4.4: ``mic_clock_gate`` instances with the test enable
on ``scan_en``. Each gate's enable is the valid bit of the word that its
registers load, taken where the design already holds it, so no enable adds
logic beyond one OR at the top's reduction pairs and fours, which is the
same OR that feeds the valid register of that stage.

The change was a trial. It is kept on the branch trial/clock-gating of
this repository (commits 73be931 to 3b647dc, record bba409a) and is not
part of the design: on the workload of the sign-off power check it raised
the tile from 8.504 to 9.609 mW (section 8), so it was backed out
(section 9). The design's RTL stays release 1.0's.

Release 1.0 is runs T7 and P10 (commit 0ea6f4b). The figures of T7 below are
read from that run's sign-off report.

2 Tile: registers clocked on cycles with no valid word
======================================================

Each register group below is loaded in every cycle in release 1.0. The table
gives where its value is read and the valid bit under which that read takes
effect. A value loaded in a cycle with no valid word is overwritten before
any such read, so the group may hold instead. All of them are now gated.

===========================================================  ====  ===============================  ==========================
Registers                                                    Bits  Read by, and under which valid    Gate enable
===========================================================  ====  ===============================  ==========================
``raw_sample_q``, 8 lanes                                    96    Slicer and error of the window,  ``raw_valid`` port, the
                                                                   registered only as the slice     valid of the word loaded
                                                                   and error below
``dly_sample_q``, 8 lanes                                    96    Preliminary slicer and the       ``dly_valid`` port
                                                                   interpolation register, below
``est_value_q``, ``est_level_q``                             18    Pending estimate and difference  ``est_valid`` port
                                                                   of the level, under
                                                                   ``est_valid_q``
``decide_decision_q``, ``decide_error_q`` (window, 8 lanes)  120   Lane sums, only through          ``raw_valid_q``
                                                                   ``match``, which is zero
                                                                   unless ``decide_valid_q``
``interp_sample_q``, ``preliminary_q``                       112   Subtract register, loaded under  ``dly_valid_q``
                                                                   the gate below
``subtract_q``                                               96    Re-slice registers and the       ``interp_valid_q``
                                                                   final slicer, under the gate
                                                                   below
``reslice_q``, ``reslice_decision_q``                        112   Output registers, which load     ``subtract_valid_q``
                                                                   them only under
                                                                   ``reslice_valid_q`` and clear
                                                                   otherwise
===========================================================  ====  ===============================  ==========================

The groups total 650 of the tile's 2,451 registers. The following groups
are clocked on cycles with no valid word too, but their value matters in
every cycle, so they keep the free clock.

==================================================================  ====  ================================================
Registers                                                           Bits  Why the clock stays
==================================================================  ====  ================================================
``out_sample_q``, ``out_decision_q``                                112   The locked bench compares the tile's ``out_*``
                                                                          ports in every cycle: they read zero while not
                                                                          valid, and clear on the cycle after a valid word
``half_sum_q``, ``half_count_q``, ``tile_sum_q``, ``tile_count_q``  224   Loaded in every cycle with the terms of the
                                                                          cycle, which are zero for an invalid sample; the
                                                                          accumulators add them in every cycle, so a held
                                                                          value would be added twice
``window_sum_q``, ``window_count_q``                                112   Accumulate in every cycle of the window
Accumulator bus and its hold registers                              116   The bench compares ``acc_*`` in every cycle
                                                                          (zero while not valid); the hold registers shift
                                                                          zeros in
``interp_beat_q``                                                   420   Steps by the slope in every cycle, since window
                                                                          positions count cycles, valid or not (design
                                                                          specification, sections 1.1 and 1.6)
==================================================================  ====  ================================================

The other free-clock registers are valid bits, flags, reset and position
registers of the control path, and the constant tile index copies.
Counted on the synthesized netlist of this change (each flip-flop's clock
net traced to its gate), 1,412 of the 2,451 registers are behind a gate,
against 762 in release 1.0 (the configuration sets and the interpolation's
pending, window and offset registers), that is 57.6% against 31.1%.

3 Tile: gate groups
===================

One gate serves one lane of one stage, and one serves the estimate
register: 49 gates, added to the 15 of release 1.0. The table lists them.

=========================  =====  ===========  ==============================
Stage                      Gates  Registers a  Where the registers sit
                                  gate
=========================  =====  ===========  ==============================
Raw samples                8      12           Slice map, lane column, rows 0
                                               to 11
Delayed samples            8      12           Slice map, lane column, rows 0
                                               to 11
Estimate                   1      18           Free, placed by the tool
Slice and error            8      15           Free, placed by the tool
Interpolation              8      14           Slice map, rows 96 to 107, and
                                               the free preliminary decision
Subtract                   8      12           Slice map, rows 144 to 155
Re-slice                   8      14           Slice map, rows 192 to 205
=========================  =====  ===========  ==============================

The slice map fixes each sliced stage of a lane within a column of one
eighth of the core width (5.8 um) and 12 to 14 rows (3.2 to 3.8 um), so a
gate a lane and stage drives a cluster that lies within a few micrometres,
of the size of the tree's own leaf clusters in run T7 (8 to 28 registers, 17
on average, 99 leaf buffers for 1,689 registers). A gate for a whole stage
would drive 96 to 120 registers across the full width of the tile, and the
tree would need a subtree behind it. The register names are unchanged, so the
slice map and its check apply as before.

4 Tile: synthesis and the outline
=================================

The tile's floorplan stage sizes the core from the synthesized cell area,
the scan growth of every flip-flop and the taps, at 58% utilization
(floorplan notes, section 1.1). Run T7's synthesis gave 2,606.9 um2, which
with 178.7 um2 of scan growth and 28.3 um2 of taps comes to 2,813.9 um2,
within 0.6 um2 of what the release 1.0 core of 46.386 x 104.760 um holds at
58%. The 49 gates alone add 12.9 um2, so any gate grows the derived outline.
The speed script of ABC also maps the unchanged logic anew whenever its
input netlist changes, as it did for run T5 (floorplan notes, section 1.1).
The variants below were synthesized by ``make tile-synth`` (one thread, in
scratch copies of the tree) to tell the gates'
share from the mapping's.

=======================================================  =====  ==========  ===========
Tile RTL                                                 Gates  Cells       Cell area
                                                                            (um2)
=======================================================  =====  ==========  ===========
Release 1.0 (repeats run T7)                             15     19,821      2,606.9
Register-fed gates only, no gate on a port's valid       39     20,569      2,700.1
This change, each gate beside its registers (committed)  64     20,855      2,721.1
The same gates, instantiated at the end of each module   64     20,608      2,702.9
One gate a stage, at the end of each module              22     20,921      2,727.6
=======================================================  =====  ==========  ===========

Every gated variant synthesizes 93 to 121 um2 above run T7, of which the
gates are 1.8 to 12.9 um2, and the spread among them does not follow the
number of gates. With 2,721.1 um2 the floorplan stage derives a core of
47.358 x 106.920 um and a die of 48.438 x 108.000 um (5,231 um2), against
the locked outline of 47.466 x 105.840 um and the die area goal of
5,030 um2. The first tile flow of this change (build folder
a scratch build folder) was stopped in routing for that reason.

5 Top: registers clocked on cycles with no valid word
=====================================================

The top's pipeline units were read the same way. The table below lists the
groups that load in every cycle although their value is then never used,
and the valid bit that qualifies each read. All of them are now gated, in
the groups of the design specification, section 4.4.

============================================  =====  ==============================  =======================
Registers                                     Bits   Read by, and under which valid  Gate enable
============================================  =====  ==============================  =======================
Input port registers ``word_data`` (ingress)  768    SRAM write data, written only   ``eq_valid`` port, one
                                                     while ``word_valid``; the       gate a lane
                                                     tiles' ``raw_data``, loaded
                                                     only under ``raw_valid``
Bank select register ``selected_data``        768    Distribution register, gated    ``valid_line[38]``,
                                                     below                           which the bank select
                                                                                     valid loads
Distribution register ``distributed_data``    768    Ingress-strip register, gated   ``selected_valid``
                                                     below
Ingress-strip register ``dly_data``           768    The tiles' ``dly_data``,        ``distributed_valid``
                                                     loaded only under
                                                     ``dly_valid``
Reduction pairs                               120    Reduction fours, gated below    Either tile's
                                                                                     ``acc_valid``
Reduction fours                               64     Reduction total, gated below    Either pair's valid
Reduction total                               34     Estimator set-up stage, whose   Either four's valid
                                                     gate opens only under
                                                     ``in_valid``
Broadcast registers 1, 2                      36     Tiles' estimate registers,      Estimate valid, then
                                                     under ``est_valid``             broadcast register 1's
============================================  =====  ==============================  =======================

These are 3,326 registers under 145 new gates. The output port registers of
the egress (896 bits) keep the free clock, since the bench requires
``fec_data`` and ``fec_dec`` to read zero while ``fec_valid`` is low and
they clear in the cycle after a valid word. The estimator's stages were
already gated in release 1.0. The delay buffer's flag line, the window
position and the configuration, APB and handshake registers are control
state, and the tile scan-input registers carry the scan chains.

The delay-buffer registers are placed around the SRAM columns they come
from (run P10 spread the 256 bank select registers of each column over 76
to 173 um of the die's width), so a gate serves 32 bits that never straddle
a column. The input port registers sit in the ingress strip by lane, as the
output port registers do, so a gate serves one lane of 12 registers, about
the size of the top tree's leaf clusters of 8.

Counted on the top's synthesized netlist in the same way, 4,468 of the top's
5,613 registers are behind a gate, against 1,142 in run P10 (APB,
configuration and estimator), that is 79.6% against 20.3%. The top's
synthesis (``make top-orfs-synth`` with run T7's tile views, one thread,
a scratch build folder) gave the counts below,
against the synthesis report of the release build of runs T7 and P10.

=====================================  ===========  ===========
Figure                                 Release 1.0  This change
=====================================  ===========  ===========
Cells, tiles and SRAMs included        21,909       22,372
Clock gates                            30           175
Flip-flops                             5,613        5,613
Area with tiles and SRAMs (um2)        35,832.1     35,906.9
=====================================  ===========  ===========

The top's flow was not run here.

6 Function checks
=================

The checks below ran on this change, each in its own output folder under
the build folder. The tile's runs are at commit 73be931 (tile only), the
top's on the whole change (commits 73be931 to 3b647dc).

Each sign-off run below is ``signoff run CONFIG --only
lock,design,bench,coverage,mutants -j 1``.

=======================================================  ==========================================
Run                                                      Result
=======================================================  ==========================================
Sign-off, signoff/mic_tile.toml                          design, bench (12 runs), coverage (100%
                                                         lines and branches), mutants PASS; lock
                                                         N/A (no lock beside the work tree)
Sign-off, signoff/tucana_mic.toml                        design, bench (11 runs), coverage (100%,
                                                         100%), mutants PASS; lock N/A
Four-state reset (scripts/reset_xcheck.py), tile change  RESET XCHECK PASS, 5,910 checks, 0
                                                         unknown
Four-state reset, whole change                           RESET XCHECK PASS, 5,910 checks, 0
                                                         unknown
=======================================================  ==========================================

The four-state check reports the gates that saw an unknown enable before
the first release of reset: 150 on release 1.0 (commit 2d1184a, run the
same way), 542 with the tile's gates (150 and 49 in each of eight tiles)
and 623 with the top's (the 64 input port gates take ``eq_valid``, which
the bench holds low and known from the start). None saw one after it.

The mutant figures are listed below against runs T7 and P10.

=================  ===================  ===================
Figure             mic_tile             tucana_mic
=================  ===================  ===================
All, release 1.0   28 of 30, 93.3%      27 of 30, 90%
All, this change   28 of 30, 93.3%      28 of 30, 93.3%
Control, 1.0       18 of 20, 90%        17 of 20, 85%
Control, change    18 of 20, 90%        18 of 20, 90%
=================  ===================  ===================

The tile's four survivors are the four of run T7, on the same expressions.
Of the mutants drawn on the new gates, the tile's (``interp_valid_q`` stuck
at 1 at the enable of the lane 0 subtract gate) was proved to change no
output, as was the top's ``scan_en`` inverted at the test enable of a
distribution gate. One top survivor is on a new gate: the clock inverted
at the CLK pin of the input port gate of lane 41. The registers of that
lane then load on the falling edge of ``clk``. The bench changes
``eq_data`` and ``eq_valid`` at the instant of that falling edge, and in the
zero-delay simulation the registers take the value from before the change,
which is the word that the design's registers took at the rising edge
before. Every rising edge that reads them therefore reads the same word;
only timing would show the fault. The other top survivors are those of run P10 on the
estimator's and interpolation's gate enables (numbers 4, 108 and 110 of the
draw), and run P10's survivors 14, 24 and 98 were not drawn or were proved
equivalent this time.

7 Tile flow at the release 1.0 outline
======================================

Since the derived outline grows (section 4), the tile flow was run to its
views in a separate copy of commit 4bde84f whose floorplan stage takes the
release 1.0 core of 46.386 x 104.760 um in place of the derived one and
reports, in place of stopping, a utilization above 58%. No file of the
branch carries that edit. Run TG1 is that run: ``make tile-views
TILE_THREADS=3`` pinned to three CPUs, build folder
a scratch build folder. Its utilization at the floorplan
is 60.26%, and the floorplan check (``scripts/check_floorplan.tcl`` on the
placed tile) fails that one item, 60.26% against 57.00 to 58.05%, and passes
the rest: 458 pins on their sides, 2,451 scan flops all on the four chains,
496 lane registers fixed in their slices.

The stage figures of run TG1 against run T7 are listed below.

=================================================  ================  ================
Figure                                             T7                TG1
=================================================  ================  ================
Cell area at synthesis (um2)                       2,606.9           2,721.1
Placed area (um2), utilization                     2,817, 58%        2,919, 60%
Setup slack after placement (ps)                   +23.4             +63.3
Clock buffers made by the tree stage               201               331
Register latency at the tree stage (ps)            98.5 to 225.1     97.6 to 251.5
Setup, hold after the tree stage (ps)              +11.4, +9.9       +18.0, +9.6
Detailed routing, violations after the first pass  4,586             5,360
=================================================  ================  ================

The tree builder gives every gated net a tree of its own, and for a net of
12 to 18 registers it places a root and two leaf buffers, so the 49 gates
brought 147 buffers, which switch only while their gate is open, and the
free register tree fell from 99 to 70 buffers.

The whole sign-off run of run TG1 (next section) read the timing and
clock figures below, against run T7's sign-off report.

=======================================  ================  ================
Figure                                   T7                TG1
=======================================  ================  ================
Setup slack, func SS                     +25.4 ps          +18.5 ps
Hold slack, func FF                      +6.5 ps           +7.2 ps
Hold slack, func TT                      +11.6 ps          +11.0 ps
Mean register clock arrival, SS, TT, FF  179.1, 132.6,     196.1, 144.9,
                                         106.6 ps          116.2 ps
Port register skew, SS                   10.8 ps           25.7 ps
Register clock skew                      21.8 ps           45.2 ps
Clock slew, TT                           27.2 ps           23.0 ps
Cells placed                             21,510            22,411
Cell area, utilization                   2,963.7 um2,      3,093.6 um2,
                                         61.6%             64.2%
Wire length                              91,725 um         96,706 um
Router and DRC violations                0, 0              0, 0
Static IR drop                           0.254%            0.282%
=======================================  ================  ================

8 Tile power on the workload
============================

The whole run ended SIGNOFF FAIL on one check, record, whose items compare
the figures with those recorded for release 1.0 and failed on cell area,
power, synthesized cells and wire length; the 26 other checks passed,
mutants at 93.3% and 90% as in run T7, gatesim, equiv, slack, clocks and
power among them.

The whole sign-off run of run TG1 (``signoff run signoff/mic_tile.toml -j 4
--out build/signoff_tile`` in the copy, pinned to four CPUs) read the power
below at TT on the workload. The groups are those of the sign-off power
check; the rows inside them were summed from its instance table
(power/instances.tsv), with the clock group split into buffers and gates and
the register group into the 650 registers now gated and the rest.

=====================================  ==========  ==========  ==========
Group                                  T7 (mW)     TG1 (mW)    Change
=====================================  ==========  ==========  ==========
Clock tree, buffers                    1.570       2.557       +0.987
Clock tree, gates                      0.009       0.124       +0.115
Registers, the 650 now gated           1.676       1.671       -0.005
Registers, the other 1,801             1.973       1.988       +0.015
Combinational                          3.275       3.269       -0.006
Whole tile                             8.504       9.609       +1.105
=====================================  ==========  ==========  ==========

The change saves nothing on the workload and costs 1.1 mW a tile. The
workload run of the locked bench holds ``eq_valid`` high in every cycle
after reset (``run_workload`` of model/gen_cases.py gives every edge a valid
word; the 50-of-64 pattern is the pattern run's). The sign-off activity of
run TG1 has ``raw_valid`` high for 97.2% and ``dly_valid`` for 95.2% of the
power window, and the gated clock nets of the lanes toggle at 95 to 97% of
the free clock's rate. Only the estimate gate, open in 24% of the window,
closes often. Meanwhile the tree builder gave every new gate a root and two
leaf buffers (147 buffers), all switching with the clock, so the tree grew
from 206 to 348 buffers and its power by 0.99 mW.

9 Conclusion and open items
===========================

A recovery step that saves nothing is backed out and listed with its
figure. On the workload that the power target is measured on, gating
registers by the valid bit of their word cannot save power, since every
word of that run is valid, and the tile change measured +1.105 mW (8.504 to
9.609 mW, run TG1 against run T7), about +8.8 mW over eight tiles. The top's
input port and delay-buffer gates (commits 3b647dc and 27bafd5, 136 gates
on 3,072 registers) load on the same valid bits and would add gates and tree
buffers in the same way. The reduction and broadcast gates (commit e78de00)
open in four of every sixteen cycles whatever the valid pattern and are the
only ones that can save on the workload; their saving was not measured, since
the top's flow was not run here.

The open items of this record are listed below.

- The tile's derived outline grows with any added cell (section 4). Run TG1
  held the release 1.0 outline only by an edit outside the branch, at
  60.26% utilization, which the floorplan check fails.
- The tree builder places three buffers under a gate of 12 to 18 registers.
  A gate that drove its cluster directly would cost about the gates' own
  0.124 mW instead; that needs a tree setting and was not tried.
- The top's flow, clock arrival and port skew with its new gates were not
  run.
