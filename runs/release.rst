.. ===========================================================================
.. release.rst  Release 1.0 and the run that signed it off
.. ===========================================================================

=====================
Release 1.0 run
=====================

1 Run
=====

Release 1.0 is the design of commit 0ea6f4b. It was signed off by one
``make signoff SIGNOFF_FLAGS=--record`` (``-j6``, sign-off runs at 10
cores, the project's checks on all cores) in a clean clone of that commit
with an empty build folder, which rebuilt the tile (run T7) and the top
(run P10) to GDS and views, ran the sign-off command on each level, and ran
every project check. The clone's tile and top stages through placement had
first been built there by ``make -j2 top-place`` at commit ac87311; no file
those stages read changed after it, so their content keys held and
``make`` reused them. The sign-off command's release runs then ran on the
same build, each in a run of its own since a release run compares its
figures with the record that the ``--record`` run wrote. The table below
lists the commands.

=======================================================  ==================
Command                                                  Result
=======================================================  ==================
``make signoff SIGNOFF_FLAGS=--record``                  Both levels SIGNOFF
                                                         PASS, every project
                                                         check PASS, exit 0
``signoff run signoff/mic_tile.toml --release``          SIGNOFF PASS, 28
                                                         checks passed
``signoff run signoff/tucana_mic.toml --release``        SIGNOFF PASS, 30
                                                         checks passed
=======================================================  ==================

2 Figures by level
==================

The sign-off figures of the ``--record`` run are listed below; each is
also in runs/signoff.csv.

=================================  ====================  ====================
Figure                             mic_tile (T7)         tucana_mic (P10)
=================================  ====================  ====================
Verdict                            SIGNOFF PASS, 27      SIGNOFF PASS, 29
                                   checks                checks
Setup slack, SS                    +25.4 ps              +19.5 ps
Hold slack, FF                     +6.5 ps               +7.5 ps
Outline                            47.466 x 105.840 um   594.00 x 118.80 um
Die area                           5,023.8 um2           70,567.2 um2
Cells at synthesis                 19,821                21,895
Cells placed                       21,510                32,514
Utilisation                        61.6%                 79.3% (macros
                                                         included)
Router violations                  0                     0
Wire length                        91,725 um             603,306 um
Power, TT, workload                8.50 mW               134.5 mW
Static IR drop                     0.254%                VDD 1.68%, VSS 1.57%
Clock slew, TT                     27.2 ps               34.8 ps
Port register skew, SS             10.8 ps               29.5 ps
Latency, estimate latency          48, 28 cycles         48, 28 cycles
Coverage, lines and branches       100%, 100%            100%, 100%
Mutants, all and control           93.3%, 90%            90%, 85%
=================================  ====================  ====================

The project's checks on the same run are listed below.

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Scan shift, tile                       PASS, 4 chains
Scan shift, top with eight tiles       PASS, 40 chains
Four-state reset                       PASS, 5,910 checks, 0 unknown
SLVT share                             tile 17.20%, top 6.28%, PASS
Tile slices                            496 of 496 registers, PASS
Channels                               6.966 um widest, PASS
Tile feed at the top's vias            0.167% (2.167% of 3% with the top's 2%),
                                       PASS
Flat timing, func SS setup             +19.48 ps, 53,183 endpoints, none negative
Flat timing, func FF hold              +2.47 ps inside a tile copy, +7.54 ps at
                                       the top, 53,000 endpoints
Flat timing, shift SS setup            +335.6 ps, none negative
Flat timing, shift FF hold             +2.47 ps, none negative
Clock arrival, six sessions            every register reached; port registers
                                       29.5 / 23.0 / 24.0 ps off the top's mean
                                       at SS / TT / FF
=====================================  ==========================================

3 Time by stage
===============

The stage times of the run, in seconds, are listed below (``logs/*.seconds``
of each level's build; the sign-off runs from their start to their
report). The project's checks ran beside the sign-off runs and took 10
minutes after the top's report, and the whole ``make signoff`` 56 minutes
with every stage up to date.

======================  ==========  ==========
Stage                   mic_tile    tucana_mic
======================  ==========  ==========
Synthesis               119         93
Floorplan and grid      16          77
Scan                    1           31
Global placement        73          83
Placement               42          956
Clock tree              93          474
Global route            n/a         3,537
Detailed routing        2,511       7,618
ECO                     39          101
Fill and GDS            59          85
Views                   73          104
Sign-off run            770         2,012
======================  ==========  ==========

4 Not run
=========

The tile's global route is part of its routing stage. The sign-off
command ran no fault runs (no [[fault]] is listed) and judged no antenna
rules (the kit has none); frozen and rebuilt have nothing listed. ``make
handoff`` ran after the run on the same build (runs/handoff.rst).
