.. ===========================================================================
.. verification.rst  Tucana-MIC test plan and vector formats
.. ===========================================================================

=================================
Tucana-MIC verification plan
=================================

The top-level testbench ``tb/tucana_mic_tb.sv`` replays vectors written by
the reference model and compares every output, cycle by cycle, with the
model's. The model ``model/tucana_mic.py`` is bit-exact and cycle-exact in
both clock domains. ``model/gen_cases.py`` writes the vectors into
tests/cases/. The tile is tested where it stands, inside the top, and at its
own ports by two runs that drive two tiles of the bench's own.

1 Time base
===========

The bench and the model use the same clock edges, in picoseconds, so that
every crossing resolves identically in both. The edges are listed below.

==========  ===================  ===================  =======================
Clock       Rising edge n        Falling edge         Inputs driven
==========  ===================  ===================  =======================
clk         470 + 941 n          941 (n + 1)          at 941 n, for edge n
pclk        5250 + 10000 n       250 + 10000 n        at 250 + 10000 n, for
                                                      edge n
==========  ===================  ===================  =======================

``rst_n`` changes only at the drive instant of a clk edge and ``presetn``
only at that of a pclk edge. The vectors never change a reset at the instant
of an edge of the other clock, since no rule orders the two. Where a clk and a pclk edge fall at the same
instant, a register of either domain samples the value from before the
other's edge, as nonblocking assignment gives in simulation.

2 Vector files
==============

All vector files are text, generated, and name their generator in a header
line that starts with ``#``. The files of one test sit in
tests/cases/TEST/, beside the shared stimulus.

2.1 Stimulus
------------

tests/cases/stimulus.hex holds 2048 words, one a line, each 192 hex digits of
``eq_data[767:0]``, most significant first. Clk cycle n drives word
n mod 2048. The words are PAM4 symbols at the four default levels, with an
interference beat that differs by level and drifts over about 1,000 cycles,
and with noise.

2.2 Core vectors
----------------

tests/cases/TEST/core.txt has one line for each clk edge n, from 0, with four
fields separated by spaces:

========  ===================================================================
Field     Meaning
========  ===================================================================
V         ``eq_valid`` driven for edge n (0 or 1)
R         ``rst_n`` driven at 941 n (0 or 1)
M         1 if the outputs are checked just before edge n, 0 if not
C         CRC of the outputs just before edge n, 8 hex digits
========  ===================================================================

The outputs just before edge n are the values that edge n would capture. The
CRC is zlib's CRC-32 over the 113 bytes of the 904-bit word
``{7'b0, fec_valid, fec_dec, fec_data}``, byte i being bits 8i+7 to 8i,
from byte 0.

2.3 APB vectors
---------------

tests/cases/TEST/apb.txt holds one line for each transfer or presetn event,
in order of edge:

==================================================  =========================
Line                                                Meaning
==================================================  =========================
``M presetn V``                                     presetn driven to V at
                                                    250 + 10000 M
``M write ADDR DATA WAITS ERR``                     Setup phase sampled at
``M read ADDR 0 WAITS ERR RDATA``                   pclk edge M; the access
                                                    phase ends at edge
                                                    M + 1 + WAITS
``M write ADDR DATA lost 0``                        A transfer dropped by
                                                    presetn, which the bench
                                                    abandons at that event
==================================================  =========================

ADDR, DATA and RDATA are hex. The bench drives the setup phase for edge M
and the access phase from edge M + 1, checks that ``pready`` is low at
edges M + 1 to M + WAITS and high at M + 1 + WAITS, and there checks
``pslverr`` and, for a read, ``prdata``. Between transfers ``psel``,
``penable``, ``pwrite``, ``paddr`` and ``pwdata`` are 0.

3 Runs
======

The bench selects its vectors with ``+test=TEST``. Each run has a watchdog.
The runs and what each covers are listed below. The top's sign-off
configuration runs the first seven and the five estimate hold runs of section
3.3, twelve runs, the most that a bench may have. The tile's configuration
runs the first seven and the last two, which need no vector file.

=================  ==========================================================
Run                Covers
=================  ==========================================================
workload           Valid on every cycle, commit of an enabled set, steady
                   state. Prints ``FIGURE symbols_per_cycle``,
                   ``FIGURE latency_cycles`` and
                   ``FIGURE estimate_latency_cycles`` (section 3.1).
pattern            50-of-64 valid pattern, APB programming and readback of
                   every register, snapshot requests at all 16 window
                   phases, unmapped and read-only accesses, and a read and
                   a write of 0x034 (section 3.5)
commit             Commits in mid-traffic, two commits back to back, enable
                   off and on, thresholds that change the decisions, odd
                   thresholds inside the sample clusters with the canceller
                   off and then on, and the same thresholds with bits 0 to 9
                   inverted, again off and then on
levels             One level absent for many windows then full traffic,
                   full-scale samples, saturating estimates
core_reset         rst_n alone in mid-traffic at its minimum length, an
                   access and a word in the first cycle after it ends,
                   rst_n falling in each pclk cycle of a commit and of a
                   snapshot, and rst_n falling in each of the 16 window
                   phases with the canceller on, each release followed by
                   a commit at once
apb_reset          presetn alone in mid-traffic at its minimum length, an
                   access in the first cycle after it ends, and presetn
                   falling in each pclk cycle of a commit and of a snapshot
both_reset         Both resets together at their minimum lengths, from a
                   random start state, at several offsets between the clocks
tile_inputs        Two tiles of the bench's own take one port sequence of 100
                   windows with four set changes. The varied tile also takes
                   ``cfg_*`` values while ``cfg_change`` is low, ``raw_data``
                   and ``dly_data`` while their valid is low, and ``est_*``
                   values while ``est_valid`` is low. It gets the estimates
                   of a window in other orders, spread over 12 cycles, and
                   one level two cycles before ``dly_first``, the latest
                   that the design specification allows. The outputs of the
                   two tiles must match
tile_resets        The same two tiles, reset for 12 cycles and for 8 or 10
                   cycles at each of eight offsets from the last word of a
                   window. The outputs of the two tiles must match
=================  ==========================================================

In both tile runs each tile is also held to the interface specification and
to the cycle tables of the design specification. Away from a reset, its
``acc_valid`` is high exactly in the four cycles from six cycles after
``raw_last``, and its ``out_valid`` follows ``dly_valid`` by five cycles.
Its ``acc_*`` and ``out_*`` are zero while their valid is low. A run also
fails when its tiles produced fewer than 300 output words, 150 accumulator
words or 1,000 corrected lanes.

3.1 Estimate in use
-------------------

The statement of work asks that a window's estimate be in use by every tile
within 28 cycles of the window's last symbol, and the locked goal
``bench_estimate_latency_cycles`` holds the workload run's
``FIGURE estimate_latency_cycles`` to at most 28.

The figure follows the design specification's definition. Its latency table
(section 2.2) ends with "E(k) in use for the first symbol of window k" in
cycle 28, one cycle after the level 3 interpolation offsets, and section 2.3
names that cycle as the one in which the first symbol of window k reaches the
tile's delayed-sample register. In use therefore means the cycle in which the
tile forms the beat of the window's first symbol from E(k), not the cycle in
which E(k) reaches the tile. Cycle 0 is the cycle in which the window's last
symbol is at ``eq_data`` (position 15), as in the table.

The bench watches only the ports of the design. Sign-off's design check fails
a bench that names a signal inside the design (item ``bench/inside``). A bench
with one added line that read ``dut.u_tile0.est_valid`` was run once with
``signoff run signoff/tucana_mic.toml --only design`` on commit ac87311, and
the check failed with "1 places where the bench reaches inside the design".
The tiles' ``est_*`` ports are therefore not watched, and the use is seen in
the first output word that needs E(k), the corrected first symbol of the
window. That word leaves at ``fec_*`` five registers after the delayed-sample
register (interpolation, subtract, re-slice, tile output, output port,
section 2.3).

The measurement runs as follows.

- Windows are counted from the release of ``rst_n``. The word sampled at the
  sixth edge after the rise is position 0 of window 0 (design specification,
  section 4.2).
- For each window and each tile, the tile's eight lanes of the window's first
  two input words are searched for in two consecutive ``fec_data`` words,
  within 128 cycles. Each lane must lie within 255 of its input value.
- The use cycle is the cycle of the first of the two output words less five.
  The figure is the worst use cycle, less the cycle of the window's last
  symbol, over every window and every tile.
- Windows count from the first whose first word shows a correction on any
  tile, the first that needs an estimate. Windows whose first words could
  still be on their way when the run ends are left out.
- The model's CRC of the same output cycle holds the word to the value formed
  with E(k), as in every other cycle of the run.

The run fails and prints no figure in the cases below. Each error text
begins with ``estimate in use not measured``.

- A window's first two words are not found on a tile's lanes within 128
  cycles.
- A counted output word is not checked against the model.
- Fewer than 64 windows times 8 tiles are counted, or no first word shows a
  correction.
- A tile corrected the first word of no window.

The workload run of ``signoff run signoff/tucana_mic.toml --only
lock,design,bench`` at commit 1d5d718 counts windows 3 to 113, 888 window and
tile pairs, 885 of them with a corrected first word. Every pair gives 28, and
the tile's bench check (``signoff run signoff/mic_tile.toml --only
design,bench``), which runs the same bench, prints the same figure.

A port measure has one blind spot. An estimate that reaches a tile later but
still in time for the first symbol gives the same outputs, so only the table
of section 2.2 accounts for the cycle of slack between the level 3 offsets
and their use. A register added after the delayed-sample register would be
counted as a later use, and also raises ``bench_latency_cycles``.

3.2 Figure seen to fail
-----------------------

``tb/estimate_variant.sh VARIANT DIR`` copies the tracked files into DIR and
edits the copy, never the project's own files. Each copy was made and run
from the project's root at commit 1d5d718 with the commands below.

::

   tb/estimate_variant.sh VARIANT build/variant_VARIANT
   cd build/variant_VARIANT
   signoff run signoff/tucana_mic.toml --only bench,goals --out ../variant_VARIANT_run

The variants and their results are listed below. The goals check also reports
``die_area_um2`` as not measured, since these runs have no layout.

==========  ==========================================  ======  ================================
Variant     Change in the copy                          Figure  Result
==========  ==========================================  ======  ================================
delay       One more register on the delay buffer's     29      All seven bench runs pass. The
            ``dly_*`` outputs, and the same stage in            goals check fails with
            the copy's model, whose vectors are                 "bench_estimate_latency_cycles
            written again                                       29 (at most 28)"
broadcast   One more register stage in                  28      All seven bench runs pass with
            ``mic_broadcast``, vectors as committed             the committed vectors, and the
                                                                goal is met
short       Workload vectors cut to edges 0 to 899      none    The workload run ends BENCH
                                                                FAIL with "336 window and tile
                                                                pairs with the canceller on, at
                                                                least 512 needed"
==========  ==========================================  ======  ================================

The broadcast variant puts level 3 of each estimate at the tiles' ports two
cycles before ``dly_first``, the latest that section 2.4 of the design
specification allows. Its offsets are ready in cycle 28, the cycle of use,
and every output matches the model, so the figure stays at 28. It is the
blind spot of section 3.1.

3.3 Estimate hold runs
----------------------

Five runs exercise the estimate hold (design specification, sections 3.4 to
3.6). Release 1.2 added them with HOLD, and release 1.3 runs them on its own
RTL. Their further plusargs set the least number of held snapshot pairs and of
disabled snapshots that each run must check (section 3.4). The runs, what each
covers and those plusargs are listed below. The four runs other than
enable_all are called the hold runs here.

=============  ========================================  ========================
Run            Covers                                    Plusargs
=============  ========================================  ========================
hold_phase     Valid on every cycle with the canceller   +held_pairs=4
               tracking. HOLD is set by a COMMIT and
               cleared by the next, 16 times, so that
               the core sees a setting commit and a
               clearing commit at each of the 16 window
               phases. The generator checks the phase
               at which the model sees every commit.
               Every fourth hold has two snapshots
hold_long      The 50-of-64 valid pattern. One long      +held_pairs=14
               hold with a snapshot request seen at
               each of the 16 window phases and new
               gains committed halfway through it. HOLD
               is then cleared, and three snapshots
               follow while the levels track again from
               the held values
hold_register  HOLD read at reset and written as         +held_pairs=1
               0xFFFFFFFF, 0xFFFFFFFE, 0x00000001,       +disabled_snapshots=2
               0x00000000 and 0x80000001, each read
               back. Accesses at 0x035 to 0x037, whose
               byte address bits are ignored. ENABLE
               written as 0xFFFFFFFF leaves HOLD at 0,
               and 0x038 stays unmapped. HOLD committed
               with the enable 0 gives zero estimates,
               which stay zero once the enable is
               committed. A write of HOLD without a
               COMMIT changes nothing
enable_all     ENABLE and COMMIT written with every bit  +disabled_snapshots=1
               set and no access of 0x034, as a release
               1.1 driver may do, then ENABLE as
               0xFFFFFFFE and again as 0xFFFFFFFF. The
               expected behaviour is release 1.1's
hold_resets    Valid on every cycle. A COMMIT follows    +held_pairs=3
               in the first pclk cycle after every       +disabled_snapshots=4
               reset of the run. The first presetn and   +verilator+rand+reset+2
               the first rst_n are each followed by      +verilator+seed+11
               one, which the core, still in reset,
               refuses with ``pslverr``. Then, while
               HOLD is applied, presetn alone twice
               (with HOLD 1 and then HOLD 0 staged,
               the second falling while a SNAPSHOT
               waits for its acknowledge), each
               followed by a COMMIT of the reset
               staging set, rst_n alone twice (with
               HOLD 0 and then HOLD 1 staged), and both
               resets together at two offsets between
               the clocks, rst_n falling about 4 ns
               before presetn and about 2 ns after it,
               with the COMMIT after the later end.
               Every reset has its minimum length.
               Reads of HOLD, ENABLE or STATUS follow
               each of these COMMITs, then snapshots
=============  ========================================  ========================

After presetn alone the applied HOLD stays in force until the COMMIT that
follows is applied, 74 cycles after presetn falls in both cases of the run.
No snapshot can be taken in that time, since the COMMIT holds the bus, but
the output words of those windows are formed with the held estimates. A
design that cleared the applied HOLD with presetn therefore fails hold_resets
on their CRCs (section 4.4).

For hold_resets, ``model/gen_cases.py`` checks that a COMMIT is set up at the
first ``pclk`` drive instant at or after the end of each reset, resets that
overlap counting as one, and stops otherwise. The COMMIT at ``pclk`` edge 1,
the first cycle after the first presetn, which overlaps the first rst_n, is
checked apart, with the refusal of both first COMMITs. The check was run once
on hold_resets as release 1.2 wrote it and failed at ``pclk`` edge 5, the end
of the first rst_n, which that run followed with staging writes. Its first
presetn alone, which ends at edge 59 and was followed by reads of HOLD and
ENABLE and a snapshot, also has no COMMIT.

3.4 Hold checks
---------------

A model and an RTL that share a mistake in HOLD agree on every CRC and APB
response, so the bench also checks the design's own snapshot readings apart
from the model's vectors. It follows the staging ENABLE and HOLD through the
writes and presetn events of the run, and takes the set of each COMMIT that
ends without ``pslverr`` as the applied set. A COMMIT transfer ends after the
acknowledge, which the core gives 48 cycles after the apply edge, and so after
the update of the first window sliced with the new set (design
specification, section 3.5). The rules are listed below.

- Two snapshots under one applied set with the enable 1 and HOLD 1 must read
  the same four estimates, also when presetn falls between them.
- A snapshot under an applied set with the enable 0 must read zero at every
  level.
- A later COMMIT of any outcome, or a core reset between the COMMIT and the
  snapshot, ends what is known of the applied set.

Since hold_resets follows every presetn with a COMMIT, no run now takes two
held snapshots with presetn between them, and the first rule's last clause is
not exercised. Section 3.3 gives the check that takes its place.

Each run prints the number of held pairs and of disabled snapshots that it
checked. ``+held_pairs=N`` and ``+disabled_snapshots=N`` set the least number
of each that the run must make, 0 by default, so that a hold run cannot pass
without exercising HOLD. A run that makes fewer fails. The model's
self-check, ``model/check_model.py``, covers the five runs as well, with the
hold rule written apart from the model's own.

3.5 Released vectors
--------------------

Release 1.3 keeps the vectors of the seven released runs, apart from two
fields. ``model/gen_cases.py`` writes the vectors of all twelve runs. Its 15
files of the seven released runs and the stimulus were compared byte by byte
with those of release 1.2's commit 5c4a93a, which kept release 1.1's vectors.
All are identical but the pattern run's ``apb.txt``, in which two responses
differ, as listed below.

====================  ==============  ==================  =================
pattern, APB line     Access          Release 1.1         Release 1.3
====================  ==============  ==================  =================
87 read 034           Read of 0x034   ``pslverr`` 1       ``pslverr`` 0,
                                                          HOLD reads 0
97 write 034          Write of 1      ``pslverr`` 1       ``pslverr`` 0
====================  ==============  ==================  =================

Release 1.1 leaves offset 0x034 unmapped, and release 1.3 maps it to HOLD
(interface specification, section 4). The write stages HOLD 1, but the run
commits no set after it and does not read 0x034 again, so every other line
and the core vectors of the run are unchanged, and the applied HOLD is never
set in a released run. The pattern run with these vectors fails on release
1.1's RTL with two APB errors at 0x034 (section 6.3).

4 Coverage and mutants
======================

4.1 Code coverage
-----------------

The sign-off coverage check builds the bench with line coverage and runs
every run of the level. It counts the lines of the RTL and both arms of
every branch, with the instances of a module counted once, and asks for 90%
of each. No exclusion is used. The figures below are those of ``signoff run
signoff/tucana_mic.toml --only lock,design,bench,coverage`` and of the same
run of signoff/mic_tile.toml, on release 1.3's RTL with HOLD and the runs of
section 3, at commit 728e12b. Every bench run of both levels passed in
the same runs (16 of 16 bench items at the top, 12 of 12 at the tile).

=========  ================  ==================
Level      Lines             Branches
=========  ================  ==================
top        646 of 646, 100%  205 of 205, 100%
tile       187 of 187, 100%  59 of 59, 100%
=========  ================  ==================

Release 1.1's RTL gave 635 lines and 202 branches at the top, all covered,
so HOLD adds eleven lines and three branches, and the runs reach each.

4.2 Mutants of the top
----------------------

The mutants check of the top (``signoff run signoff/tucana_mic.toml --only
mutants``, the draw that CI makes), on release 1.3's RTL with the twelve runs
of section 3 at commit 728e12b, catches 27 of the 30 mutants of its draw
over all modules and 19 of the 20 in control logic. One further mutant of
each draw is proved equivalent and is not counted, a term of the prefix
adder's carry tree and the condition that ends a handshake's wait in
``pslverr``'s logic. Four drawn mutants fall in the HOLD logic, and all four
are caught (section 4.4). The four survivors are the first, third, fourth and
fifth rows below. Release 1.1's draw, before HOLD, caught 27 of 30 and 17 of
20, and also left the other two rows. The six change no port in any input
sequence that the specification allows, so no bench run can catch them. Each
was also run against the whole bench, including the core resets in every
window phase of the core_reset run, and survived.

========================================================================  =========================================
Mutant                                                                    Why no port shows it
========================================================================  =========================================
``mic_kalman``, division stage 1 clock gate enabled in every cycle        The stage loads every cycle instead of
                                                                          one cycle after each valid level. Its
                                                                          extra loads copy the same stage 0
                                                                          registers again, and stage 2 loads it
                                                                          only in the cycle after a valid load.
``mic_kalman``, innovation stage clock gate enabled in every cycle        The stage loads every cycle instead of
                                                                          one cycle after each valid division
                                                                          result. The partial-product stage loads
                                                                          only in the cycle after a valid load,
                                                                          when the innovation holds the same value
                                                                          as in the design.
``mic_broadcast``, ``out_valid`` set at reset                             A tile reloads the level that the
                                                                          broadcast holds with the value it holds.
                                                                          Every swap at a window start follows a
                                                                          full burst of four levels, which sets the
                                                                          same pending values, differences and
                                                                          offsets.
``mic_tile_window`` of tile 3, ``bus_count`` of 4 in reset                The count of 4 reaches the estimator only
                                                                          while its own reset loads every stage,
                                                                          and each valid bit is then low. The
                                                                          tile's ``acc_count`` shows it, and no
                                                                          port of the top does.
``mic_tile_interpolate`` of tile 3, level 0 offsets not cleared by reset  The offsets of level 0 keep their value
                                                                          through a reset. The estimate of the
                                                                          first window after the reset reloads them
                                                                          before the first swap, which the fresh-
                                                                          bit assertion requires.
``mic_tile_interpolate`` of tile 6, level 2 offset load in every cycle    The offsets of level 2 load in every
                                                                          cycle. They are formed from the held
                                                                          difference and the tied tile index, so
                                                                          each extra load gives the same value.
========================================================================  =========================================

4.3 Mutants of the tile
-----------------------

The tile is tested where it stands in the top's bench and at its own ports
by the runs tile_inputs and tile_resets, with the mutant in every copy. Its
mutants check catches 28 of the 30 mutants of its draw over all modules and
18 of the 20 in control logic, against the bar of 14. The inverted
thresholds of the commit run catch the mutant at bit 7 of threshold t0.

The tile runs catch six control mutants that no port of the top shows. The
run tile_inputs catches the front-end set loaded in every cycle, the level 3
pending estimate loaded by the estimate of every level, and the offset loads
of levels 1, 2 and 3 inverted. An inverted offset load forms the offsets one
cycle late, which is too late for an estimate that arrives two cycles before
``dly_first``. The run tile_resets catches ``bus_hold_valid_q`` reset to
``3'b100``, whose single ``acc_valid`` cycle moves with the end of the reset.

Each of the four survivors below was run against the whole bench, both tile
runs included, and survived. Each needs a tile input sequence that the top
never drives and that the specifications exclude or leave open. The
survivors and their reasons are listed below.

==========================================================================  =========================================
Mutant                                                                      Why no run shows it
==========================================================================  =========================================
``mic_tile_interpolate``, level 3 pending estimate reset to 1               The pending value reaches the current
                                                                            estimate only at a window start. The
                                                                            design specification requires the
                                                                            estimates of all four levels before every
                                                                            window start, and the fresh-bit assertion
                                                                            checks it, so an estimate of level 3
                                                                            always replaces the reset value first.
``mic_tile_interpolate``, level 3 difference reset to 4096                  The reset also loads this value into the
                                                                            slope, which steps the beat until the
                                                                            first window start, and that start
                                                                            reloads the beat and the slope. A reset
                                                                            leaves the back end disabled, and only
                                                                            ``dly_change``, which comes with the
                                                                            first word of a window, enables it, so no
                                                                            output uses the wrong beat.
``mic_tile_window``, ``half_last_q`` not reset                              The register copies ``decide_last_q``,
                                                                            which the reset clears, so any tile reset
                                                                            of two cycles or more clears it. The
                                                                            top's ``rst_n`` lasts at least 43 cycles
                                                                            (design specification, section 4.3), and
                                                                            the tile's ``rst_n`` follows it through
                                                                            registers. A tile reset of one or two
                                                                            cycles in the cycle of ``raw_last`` or
                                                                            just after it also leaves part of the cut
                                                                            window in the next window's sums of the
                                                                            design, so tile_resets uses resets of 8
                                                                            to 12 cycles.
``mic_tile_interpolate``, level 0 offset clock gate enabled in every cycle  The extra loads take the held difference
                                                                            and the registered tile index and give
                                                                            the same value. The load after a new
                                                                            difference falls on the same edge as in
                                                                            the design. Only a change of
                                                                            ``tile_index``, which the top ties, would
                                                                            show it.
==========================================================================  =========================================

4.4 Mutants of the HOLD logic
-----------------------------

The draw of section 4.2 holds four mutants of the HOLD logic, the same four
that the same draw held on release 1.2's patched RTL, and all four are
caught: ``cfg_hold`` inverted, ``hold_hit`` inverted, the term of
``access_error`` that decodes the mapped offsets stuck at 0, and the reset
term of the enable of ``u_gate_hold`` stuck active.

A second draw, for review only, used ``--seed 1`` under a scratch
configuration outside the project, which adds a ``[[mutants.keep]]`` entry
for every module but ``mic_apb``, ``mic_config`` and ``mic_kalman``, so that
all of its mutants fall in the three modules that hold HOLD copies and in
the top. Five of its entries name modules that the check's view of the top
does not hold, and the check failed on those entries, which leaves the draw
itself as made. The draw caught 27 of its 30 mutants over all modules and
18 of its 20 in control logic, and no mutant was proved equivalent. Its HOLD
mutants were all caught: ``active_hold_q`` inverted, ``pending_hold_q``
inverted, ``next_hold`` stuck at 0, one bit of the constant in ``hold_hit``'s
compare inverted, and the term ``decode & pwrite`` of ``hold_write`` stuck at
0. Its five survivors are mutants of release 1.1's logic, listed below with
the reasons why no port shows them.

=========================================================  =================================================
Survivor of the review draw                                Why no port shows it
=========================================================  =================================================
``mic_config``, ``cfg_gain_rate`` not reset by rst_n       The enable returns to 0 in the same reset, and
                                                           with the enable 0 every update writes zero
                                                           whatever the gains. A commit replaces the whole
                                                           applied set, the rate gain included, so the
                                                           gain never reaches an update with the enable 1.
                                                           This is the class of the applied HOLD not reset
                                                           by rst_n below.
``mic_kalman``, level 2 rate reset to 32 and level 3       The reset also returns the enable to 0, so the
value reset to 128                                         first update of each level after the reset
                                                           writes zero. A snapshot is taken only after a
                                                           level 3 update and an estimate reaches a tile
                                                           only through an update, so neither reset value
                                                           is ever seen.
``mic_kalman``, preparation stage clock gate enabled in    The stage loads in every cycle instead of only
every cycle and not in reset                               with a valid level. The first division stage
                                                           loads only in the cycle after a valid load, when
                                                           the stage holds the value that the design gives.
                                                           Its registers carry data alone, which reaches
                                                           later stages only beside a valid bit that the
                                                           reset clears, so the missing reset load adds
                                                           nothing.
``mic_apb``, presetn's own term lost from                  presetn clears the request toggle at its first
``snapshot_wait``'s logic                                  edge, and the core, seeing the APB reset, clears
                                                           its acknowledge, which reaches the APB block's
                                                           synchronizer two ``pclk`` edges later. The
                                                           completion term then clears ``snapshot_wait``
                                                           by the third edge of the reset, within the
                                                           minimum length of presetn.
=========================================================  =================================================

A stronger form of the last survivor, a hand copy in which presetn leaves
``snapshot_wait`` as it was and also keeps the completion term from acting
during the reset, is visible at the ports. The APB block then leaves presetn
still waiting, and the next transfer completes without being decoded, in as
many cycles as a read. The released apb_reset run follows each presetn with
a read of ENABLE, whose reset value is also what the undecoded read returns,
and passes on that copy. hold_resets therefore lets its second presetn alone
fall while a SNAPSHOT waits, and the COMMIT in the first cycle after the
reset then ends without its wait states. The copy fails hold_resets and
passes every other run. The same change to ``commit_wait`` fails both_reset.

Neither draw reaches every HOLD term, so variants of the RTL were written by
hand in scratch copies, each built with Verilator and run through the twelve
runs with the project's bench and vectors. They repeat the thirteen variants
of release 1.2 (section 6.5) on release 1.3's RTL and add four, among them
the active HOLD on a level's gate that finding H1 names. The variants and
the runs that failed on each are listed below.

=============================================  ==============================
Change in the RTL                              Runs that failed
=============================================  ==============================
State write ignores HOLD                       The four hold runs
HOLD overrides the enable 0                    hold_register
Active HOLD on the estimate register's gate    The four hold runs
Active HOLD on level 0's gate                  The four hold runs
Next-set HOLD on the applied set's gate        The four hold runs
Applied HOLD loaded at the commit edge         The four hold runs
Applied HOLD cleared by presetn                hold_resets
Bit 1 of ENABLE sets HOLD                      pattern, hold_register and
                                               enable_all
Staging HOLD not reset by presetn              hold_resets
HOLD reads 0                                   hold_register
0x034 answers with ``pslverr``                 pattern and the four hold runs
Staging HOLD clock gate enabled every cycle    Every run but pattern
A write of any staging register writes HOLD    Eight runs, hold_resets among
                                               them
Next-set HOLD takes the staging enable         Every run
Pending HOLD on the active gate                None
Applied HOLD not reset by rst_n                None
HOLD loaded whenever a write of it is on the   None
bus, not only at its decode
=============================================  ==============================

The applied HOLD loaded at the commit edge takes the new HOLD before the
window boundary at which the rest of the set is applied. The applied HOLD
cleared by presetn is caught in the windows between the presetn and the
apply of the COMMIT that follows it (section 3.3). The three survivors
change no port under any input sequence that the specifications allow, for
the reasons below, and stay listed as survivors. The sign-off checks equiv
and rtl hold the final netlist to the synthesized netlist, register by
register with each clock and reset, and to the RTL, and so hold each HOLD
copy to its gate and reset. They run in ``make signoff``, not in CI, and have
not yet run on a netlist of release 1.3.

==================================  =========================================
Variant                             Why no port shows it
==================================  =========================================
Pending HOLD on the active gate     The active gate loads once a window, as
                                    that window's level 0 enters the
                                    estimator, after the boundary that ends
                                    it and before the next. The applied set
                                    changes only at a boundary, so the value
                                    loaded one window earlier is the HOLD of
                                    the set that sliced the window.
Applied HOLD not reset by rst_n     After rst_n the applied enable is 0, and
                                    HOLD does nothing until a commit replaces
                                    the applied set, HOLD included. The rule
                                    that a core reset returns the applied
                                    HOLD to 0 cannot be seen at the ports.
HOLD loaded whenever a write of it  The staging HOLD also loads in the access
is on the bus                       phase, from the same ``pwdata``, which
                                    APB holds stable through the transfer.
                                    While presetn holds the APB block in
                                    reset, the reset load wins.
==================================  =========================================

5 Scan shift and reset simulations
==================================

Two simulations of the project's own complete the bench. Both use Icarus
Verilog, which keeps unknown and floating values, so that such a value is seen
and fails.

5.1 Scan shift
--------------

``scripts/scan_shift.py`` reads a netlist with stitched chains and traces
every chain from its ``scan_in`` port through the SI pins of its flip-flops
to its ``scan_out`` port. Buffers and inverters on the way are followed. A
flip-flop's QN output inverts the chain. The trace gives the length, the
polarity and the clock of each chain. A chain fails when it breaks, branches,
loops, ends at another port, holds no flip-flop, mixes clocks, passes a net
with more than one driver, or ends on the first stage of a synchronizer.

All chains are then shifted together in one simulation with the ASAP7 cell
models of the platform. ``scan_en`` and the resets are held high and every
other input is held low. ``clk`` and ``pclk`` run in phase at 10 ns. Each
chain receives 2L + 16 random bits, where L is the longest chain. Every bit
that leaves a full chain is compared with the bit driven L_k cycles before it,
L_k being that chain's traced length, with the traced polarity. A wrong,
unknown or floating bit fails the chain.

At the top, the tile's netlist is linked into every tile copy, so that chains
0 to 31 are simulated through the tiles. Chain k must enter ``u_tileT`` at
``scan_in[c]`` and leave it at ``scan_out[c]``, with T = k / 4 and c = k mod 4.
Chains 32 to 39 must not enter a tile.

Every scan flip-flop of every netlist read, in every copy of every module,
must lie on a traced chain. The only exceptions are the cells of a level's
spare map (``--spare-map``, the tile's map given as ``mic_tile=FILE`` and
applied in every tile copy), matched by name and master and counted in the
output. A spare on a chain, a map cell missing from the netlist, a cell
named as a spare in a module without a map, and a map that does not read
each fail the run. tests/hold_checks_test.py holds the check to 18 written
cases, and tests/spare_checks_own_test.py sees it fail on a tile netlist
whose map lacks one spare flip-flop.

The runs are made as follows.

=====  ==========================================================================
Level  Command
=====  ==========================================================================
Tile   ``scan_shift.py --top mic_tile --netlist TILE.v --clock clk
       --reset-low rst_n --spare-map TILE_MAP --out DIR``
Top    ``scan_shift.py --top tucana_mic --netlist TOP.v --netlist TILE.v
       --model tb/fakeram7_64x256.v --clock clk --clock pclk --reset-low rst_n
       --reset-low presetn --block mic_tile --spare-map TOP_MAP
       --spare-map mic_tile=TILE_MAP --out DIR``
=====  ==========================================================================

The chain lengths and run times on the final netlists of runs T7 and P10
(``make signoff`` of release 1.0) are listed below. The top's chains 0 to
31 run through the tile copies and the retiming flip-flops beside the scan
ports.

=====  ======  ===================================  ============  ==========
Level  Chains  Flip-flops per chain                 Shift cycles  Simulation
=====  ======  ===================================  ============  ==========
Tile   4       612, 613, 613, 613                   1,242         91 s
Top    40      614 to 615 (0 to 31), 770 (32 to     1,556         1,777 s
               38), 201 (39, ``pclk``)
=====  ======  ===================================  ============  ==========

5.2 Four-state reset simulation
-------------------------------

``scripts/reset_xcheck.py`` runs ``tb/reset_xcheck_tb.v`` on the RTL files
of design.json with the SRAM model ``tb/fakeram7_64x256.v`` and the clock gate
model ``tb/ICGx1_ASAP7_75t_R.v``. Every register starts unknown. The clocks
follow the time base of section 1. Both resets are asserted together at their
minimum lengths of the design specification, section 4.3 (``rst_n`` for 43
``clk`` cycles, ``presetn`` for 3 ``pclk`` periods). Then ``rst_n`` alone and
``presetn`` alone are asserted the same way. All other inputs are low.

For 300 ``clk`` cycles after each release, the bench checks before every edge
of either clock that the outputs below are neither unknown nor floating.

=================================  ==========================================
Output                             Why it is known at idle
=================================  ==========================================
``fec_valid``                      Every valid bit is cleared by ``rst_n``
``pready``, ``pslverr``            Cleared by ``presetn``
``prdata``                         Zero outside an access
``u_tileN.out_valid``              Cleared by the tile's ``rst_n``
``u_tileN.acc_valid``              Cleared by the tile's ``rst_n``
=================================  ==========================================

The clock gate model passes no edge while its latched enable is unknown, and
prints each such edge. An unknown pulse would be taken as a rising edge by the
registers behind the gate, so a group whose enable misses the reset would look
reset. Any unknown enable after the first release fails the run. Note that an
``if`` on an unknown condition takes its ``else`` branch in RTL simulation, so
an unknown value that reaches only such conditions is not seen here.

``scripts/reset_xcheck.py --out DIR`` passed on release 1.3's RTL, whose
files in design.json include HOLD's registers, at commit 728e12b.

6 Release 1.2
=============

Release 1.2 added the HOLD register at offset 0x034 as an engineering change
on release 1.1, whose RTL, model, bench and vectors stayed as released. The
changes to the RTL, the model and the bench were patches in
eco/estimate_hold/, which make applied to a copy under build/, and the
sign-off configuration tucana_mic_hold ran the bench on that copy. Release
1.3 carries the three patches in rtl/, model/ and tb/ and the vectors that
the patched model writes in tests/cases/, so HOLD is verified by the runs of
sections 3 and 4 on the project's own files. The copy, its configuration and
its make targets are gone from the project. Release 1.2 builds from commit
5c4a93a. This section records how release 1.2 was verified.

6.1 Patched copy
----------------

``make hold-copy`` ran ``eco/estimate_hold/apply.sh`` with the copy
build/eco/estimate_hold as its argument. The script copied rtl/, model/, tb/
and tests/ from the project into the copy and applied rtl.patch, model.patch
and tb.patch there with no fuzz. The patched model then wrote the vectors of
all twelve runs into the copy's tests/cases/, while the project's own files
stayed as released, so that make still rebuilt release 1.1 from them.

The script then compared each of the 15 released vector files with the file
that the patched model wrote in its place. Each had to be byte-identical,
apart from the two responses at 0x034 of the pattern run (section 3.5). A
missing or differing file made the script exit 1, and so did a patch that
left a reject. Both cases were run once and the script exited 1, on a copy in
which a hunk of model.patch no longer applied and on a copy whose model wrote
different levels vectors.

6.2 Runs
--------

The sign-off configuration tucana_mic_hold named the copy's RTL, bench and
vectors. It had twelve runs, the seven released runs of the top and the five
runs of section 3.3, each with ``+cases=build/eco/estimate_hold/tests/cases``.
Its bench check ran them on the patched RTL, and its gatesim check on the
netlist of the resynthesized patched RTL and on the ECO netlist. The tile runs
tile_inputs and tile_resets belonged to the tile's own sign-off, since release
1.2 kept release 1.1's tile.

Release 1.2's hold_resets differed from release 1.3's in its resets'
follow-up. Its first presetn alone was followed by reads of HOLD and ENABLE
and a snapshot rather than a COMMIT, so that two held snapshots had presetn
between them, and its first resets by staging writes. Every other reset was
followed by a COMMIT in the first cycle after it, and the run asked for
``+disabled_snapshots=3``.

6.3 Results on the patched RTL
------------------------------

The results below were measured on the patched RTL before the ECO netlist
existed. The sign-off command's bench, coverage and mutants checks ran in a
scratch folder (``signoff run`` with ``--only bench`` and then with ``--only
coverage,mutants``), under a configuration with the twelve runs and plusargs
of tucana_mic_hold. The bench check passed 16 of 16 items in 41 s. The same
patched bench and vectors were also built with Verilator on release 1.1's
RTL. The wall time of each run on the patched RTL and the result on both
are listed below.

=============  =========  ===========  ======================================
Run            Wall time  Patched RTL  Release 1.1 RTL
=============  =========  ===========  ======================================
workload       0.17 s     Pass         Pass
pattern        0.28 s     Pass         Fail, two APB errors at 0x034
commit         0.36 s     Pass         Pass
levels         0.22 s     Pass         Pass
core_reset     0.64 s     Pass         Pass
apb_reset      0.32 s     Pass         Pass
both_reset     0.38 s     Pass         Pass
hold_phase     0.72 s     Pass         Fail
hold_long      0.28 s     Pass         Fail
hold_register  0.24 s     Pass         Fail
enable_all     0.17 s     Pass         Pass
hold_resets    0.33 s     Pass         Fail
=============  =========  ===========  ======================================

enable_all passed on release 1.1's RTL, which is what the run asks, since
it expects release 1.1's behaviour. The coverage check of the patched design
covered 646 of 646 lines and 205 of 205 branches, 100% of each, with no
exclusion. ``model/check_model.py`` passed on all twelve runs.

The project's own checks of release 1.2 were each seen to fail on a bad
input. The inputs and results are listed below.

================================  ===========================================
Bad input                         Result
================================  ===========================================
Model ignoring HOLD, patched RTL  The four hold runs fail, since their output
                                  CRCs differ from the model's
Same model, RTL ignoring HOLD     No CRC or APB error. The snapshot check
                                  fails the four hold runs
Same model, model self-check      ``model/check_model.py`` fails on the four
                                  hold runs and on one arithmetic case
Patch that leaves a reject        apply.sh exits 1
Released vector file changed      apply.sh exits 1
================================  ===========================================

6.4 Findings covered
--------------------

The findings of release 1.2 (design review, section 4) and the runs and
checks that covered each in release 1.2 are listed below. In release 1.3 the
bench runs named here run on the project's own RTL (section 3.3), and the
hand-made variants of section 4.4 include the gate mistakes of H1. H2 and H5
concern the ECO on release 1.1's routed top, which release 1.3 does not make.

=====  ===================================  =================================
Id     Bench runs                           Other checks
=====  ===================================  =================================
H1     hold_phase and hold_long. Two gate   Sign-off equivalence of the ECO
       mistakes named in the finding, on    netlist against the resynthesized
       the estimate register's gate and on  patched RTL, passed on runs E1
       the applied set's gate, were caught  and E2
       (section 6.5). The pending HOLD on
       the active gate survived. An active
       HOLD on a level's gate, also named,
       was not tried in release 1.2
H2     None                                 Frozen check and cells_moved goal
                                            of tucana_mic_hold, passed on E1
                                            and E2
H3     enable_all, hold_register and        None
       pattern
H4     hold_resets                          None
H5     None                                 Timing of the ECO sign-off, passed
                                            on E1 and E2, and the hold check of
                                            the changed clock leaves, passed on
                                            E1 and E2
=====  ===================================  =================================

6.5 Mutants of the patched design
---------------------------------

The mutants check in the same scratch folder caught 27 of the 30 mutants of
its draw over all modules and 19 of the 20 in control logic. One further
mutant of each draw was proved equivalent and is not counted. Four drawn
mutants fell in the new logic, and all four were caught: ``cfg_hold``
inverted, ``hold_hit`` inverted, the term of ``access_error`` that decodes
the mapped offsets stuck at 0, and the reset term of the enable of
``u_gate_hold`` stuck active. The four survivors were mutants of release
1.1's logic listed in section 4.2.

The draw held no mutant of the state write term, so thirteen variants of the
patched RTL were written by hand, each built with Verilator and run through
the twelve runs. Eleven were caught, and the pending HOLD on the active gate
and the applied HOLD not reset by rst_n survived. Section 4.4 repeats these
variants and four more on release 1.3's RTL, with the reasons for the
survivors.

6.6 Runs on the ECO netlist
---------------------------

Run E1, the ECO on release 1.1's routed top P12 (run record
runs/eco_hold.rst), gave the ECO netlist its first sign-off run under
configuration tucana_mic_hold. The bench passed 16 of 16 items on the
patched RTL, and gatesim passed 24 of 24 items, the twelve runs on the
netlist of the resynthesized patched RTL and on the ECO netlist from four
starts. Equivalence of the ECO netlist with the resynthesized patched RTL
and the RTL check passed, so each HOLD copy sat on the clock gate of its
register group, with its reset, as the RTL has it. This also covered the two
surviving variants of section 6.5. Coverage stayed at 100% of lines and
branches, and the mutants check caught 90% of all mutants and 95% of those
in control logic. The four-state reset simulation of section 5.2 passed on
the patched RTL with the copy's bench (``make checks-hold-reset``).

Run E2, the ECO of the release build of release 1.2 on the rebuilt top
P13, ran the same sign-off run with ``--record`` at commit 5c4a93a and
passed the same items: bench 16 of 16, gatesim 24 of 24, equivalence, RTL,
coverage at 100% of lines and branches, and mutants at 90% of all and 95%
of those in control logic. The four-state reset simulation of the patched
RTL passed in the same build.
