.. ===========================================================================
.. release_1_1.rst  Release 1.1 and the run that signed it off
.. ===========================================================================

=====================
Release 1.1 run
=====================

1 Run
=====

Release 1.1 is the design of commit 96efd14. It was built in a clean
clone with an empty build folder, so that no stage was reused from an
earlier build, by ``make -j6 signoff SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=10 CHECK_CPUS=0-14``, which rebuilt the tile (run T10)
and the top (run P12) from RTL to GDS and views, ran the sign-off command
on each level and ran every project check. The command was started at
commit 60f543c and built the tile and the top's stages through detailed
routing there. It was stopped at or after the top's ECO stage four times,
as its log and then sign-off showed faults of the ECO scripts, and
started again in the same clone after each fix (commits 16fd5ad,
f4bb6e9, 3735fb6 and 96efd14), each of which changed only the ECO
stage's scripts; the stage runner found every earlier stage's inputs
unchanged, so those stages ran once. The placement record, section 24,
gives each run of the ECO stage. The run of ``make signoff`` at 96efd14
is the one recorded here; it ran the tile's sign-off again on the same
tile build. Flow stages ran at their pinned thread counts: the tile at 6
threads, the top at 8 threads on cores 7 to 14, its global route at one
thread and its detailed routing at 14 threads on cores 0 to 14.

The sign-off command's release runs then ran on the same build, each in
a run of its own, since a release run compares its figures with the
record that the ``--record`` run wrote. The first release run of the top
ran beside the tile's and failed levels and record: the tile's release
run had emptied the tile's sign-off folder, so the top's run found no
tile report (levels) and summed the power without the tiles (61.33 mW
against the recorded 125.58 mW). The top's release run was then run
again alone on the same build. The table below lists the commands.

=======================================================  ==================
Command                                                  Result
=======================================================  ==================
``make signoff SIGNOFF_FLAGS=--record``                  Both levels SIGNOFF
                                                         PASS, every project
                                                         check PASS, exit 0
``signoff run signoff/mic_tile.toml --release``          SIGNOFF PASS, 28
                                                         checks passed
``signoff run signoff/tucana_mic.toml --release``        SIGNOFF PASS, 30
                                                         checks passed, run
                                                         alone
``make handoff``                                         Both levels passed
=======================================================  ==================

2 Figures by level
==================

The sign-off figures of the ``--record`` run are listed below; each is
also in runs/signoff.csv.

=================================  ====================  ====================
Figure                             mic_tile (T10)        tucana_mic (P12)
=================================  ====================  ====================
Verdict                            SIGNOFF PASS, 27      SIGNOFF PASS, 29
                                   checks                checks
Setup slack, SS                    +14.4 ps              +20.4 ps
Hold slack, FF                     +6.7 ps               +2.1 ps
Outline                            47.466 x 105.840 um   594.00 x 118.80 um
Die area                           5,023.8 um2           70,567.2 um2
Cells at synthesis                 19,821                21,895
Cells placed                       20,548                29,881
Cell area                          2,884.5 um2           4,587.3 um2
Utilisation                        59.9%                 78.7% (macros
                                                         included)
Router violations                  0                     0
Wire length                        92,365 um             606,378 um
Power, TT, workload                8.031 mW              125.58 mW (97.39 mW
                                                         macros: SRAMs and
                                                         tiles)
Clock, register, logic power       1.319, 3.676, 3.036   5.615, 9.935, 12.639
                                   mW                    mW
Static IR drop                     VDD 0.218%, VSS       VDD 1.587%, VSS
                                   0.232%                1.482%
Clock slew, TT                     34.3 ps               48.7 ps
Port register skew, SS, TT, FF     41.1, 28.6, 21.5 ps   38.5, 27.7, 21.1 ps
Worst slew, SS                     0.2591 ns             0.2453 ns
Latency, estimate latency          48, 28 cycles         48, 28 cycles
Coverage, lines and branches       100%, 100%            100%, 100%
Mutants, all and control           93.3%, 90%            90%, 85%
=================================  ====================  ====================

The whole macro without its SRAMs takes the top's own 28.190 mW and
eight tiles at 8.031 mW, 92.44 mW, against 101.31 mW in release 1.0
(runs/recovery.rst, section 6).

The project's checks on the same run are listed below.

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Scan shift, tile                       PASS, 4 chains
Scan shift, top with eight tiles       PASS, 40 chains over 1,556 cycles
Four-state reset                       PASS, 5,910 checks, 0 unknown
SLVT share                             tile 17.81%, top 6.94%, PASS
Tile slices                            496 of 496 registers, PASS
Channels                               6.966 um widest, PASS
Tile feed at the top's vias            0.188% (2.188% of 3% with the top's 2%),
                                       PASS
Flat timing, func SS setup             +20.42 ps, 53,183 endpoints, none negative
Flat timing, func FF hold              +2.07 ps at the top, +6.72 ps inside a
                                       tile copy, 53,000 endpoints, none
                                       negative
Flat timing, shift SS setup            +312.9 ps, none negative
Flat timing, shift FF hold             +2.07 ps, none negative
Clock arrival, six sessions            every register reached; port registers
                                       38.4 / 27.7 / 21.0 ps off the top's mean
                                       at SS / TT / FF
=====================================  ==========================================

Flat timing at FF in func reads the worst hold by level as follows:
inside a tile copy +6.72 ps, from the eq_data ports +3.85 ps, from a
tile to the top +5.14 ps, from the top to a tile +40.21 ps, to the
output ports +28.79 ps, and inside the top +2.07 ps, on
u_reduce.total_sum_q[20] to the scan input of
u_kalman.innovate_level_q[0], the same path and figure as sign-off's.

3 Time by stage
===============

The stage times of the run, in seconds, are listed below (``logs/*.seconds``
of each level's build; the sign-off runs from their start to their
report).

======================  ==========  ==========
Stage                   mic_tile    tucana_mic
======================  ==========  ==========
Synthesis               115         99
Floorplan and grid      19          65
Scan                    1           131
Global placement        72          211
Placement               35          897
Clock tree              87          551
Global route            n/a         3,863 (one
                                    thread)
Detailed routing        2,149       4,593 (14
                                    threads)
ECO                     43          119 (last
                                    run)
Fill and GDS            55          78
Views                   73          104
Sign-off run            620         about 1,900
======================  ==========  ==========

The tile's stages took 44 minutes and the top's 2 hours 59 minutes to
views; the top's sign-off run took about 32 minutes, most of it drc
(1,895 s), and the project's checks about 15 minutes after it.

4 Not run
=========

The tile's global route is part of its routing stage. The sign-off
command ran no fault runs (no [[fault]] is listed) and judged no antenna
rules (the kit has none); frozen and rebuilt have nothing listed. ``make
handoff`` ran after the run on the same build, from copies of its sign-off
folders (runs/handoff.rst, section 8). The top's detailed
routing was run once in this build; whether it repeats at 14 threads has
not been tested (runs/repeatability.rst).
