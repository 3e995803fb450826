.. ===========================================================================
.. handoff.rst  Hand-off views of top run P9 and tile run T6, and their check
.. ===========================================================================

===================================================
Hand-off views of run P9 and tile run T6
===================================================

1 Run
=====

``make -j2 handoff TOP_CPUS=0-6`` ran at commit e15eaff on copies of the
release build of top run P9 with the ECO of b76abbc and of tile run T6
(8d8e908), with their sign-off runs' layout, parasitics and report, all
placed under build/ of the work tree. The stage runner found every flow
stage of both levels up to date, so only the hand-off ran, in 6 min 47 s
with two sessions of two threads at a time on CPUs 0 to 6. The copies sit
at the default paths because the top's stage keys hash the tile views' path
names, and a TILE_BUILD elsewhere would make the top's synthesis and every
later stage run again. TOP_CPUS=0-6 keeps the stage runner's key checks off the
CPUs of the layout run.

``make -j2 -o tile-views -o top-views-final handoff TOP_CPUS=0-6`` ran again
at commit 64c76bf, with the generated Liberty and slice placement copies, on
a second copy of the same build. flow/tucana_mic/cts.tcl, an input of the
top's clock tree stage, changed after e15eaff, so the stage runner would
run the top's stages again from the clock tree on; ``-o`` keeps make from
running the views stages and so every stage before them. A first run of
the same command wrote the twelve SDC files in 8 min 1 s. The run recorded
in section 3, after changes to the scripts' messages only, found them up
to date and took 3 min 8 s.

2 Views
=======

Each level's folder under build/handoff/ holds the files below.

==============================  =============================================
File                            Source
==============================  =============================================
NAME.gds                        the flow's merged GDS (6_final.gds)
NAME.lef                        the views stage, written with the slow corner
NAME_slow/typical/fast.lib      scripts/handoff_liberty.py from the views
                                stage's Liberty, one corner a session
NAME.v                          the sign-off run's layout/final.v, the
                                netlist that it timed
NAME_slow/typical/fast.spef     the sign-off run's parasitics/SS, TT and
                                FF.spef, copied, not extracted again
NAME_func/shift_CORNER.sdc      scripts/handoff_sdc.tcl, six for each level
mic_tile_slices.tcl             scripts/handoff_slices.py from
                                flow/mic_tile, the tile only
slice_map.tsv                   flow/mic_tile, the tile only; the top has no
                                slice placement
==============================  =============================================

The views stage writes VDD and VSS as input pins of zero capacitance
without timing. The hand-off Liberty gives them as ``pg_pin`` groups of
``pg_type`` primary_power and primary_ground, a ``voltage_map`` of the
library's nominal voltage and 0 in the header, and every signal pin
``related_power_pin`` VDD and ``related_ground_pin`` VSS, as the kit's cell
Liberty does. A header comment names the generator, the source and its
SHA-256; every other line is the source's. The generator stops with an
error on any other form of source. The hand-off slice placement script
differs from the flow's in one line, which opens slice_map.tsv beside
itself through ``[info script]``, in the map's name in its comments, and in
its generated-by line.

ASAP7 has one extraction rule set, so the three SPEF files of each sign-off
run are byte for byte alike (MD5 9981953... for the tile, 9e33c37... for
the top). Each SDC is flat: no variable, loop, sourced file or procedure of
the sign-off helper. A port delay against the helper's reference register
is written as a number against the clock source, the budget plus (inputs)
or less (outputs) that register's clock arrival at the SDC's corner, late
for -max and early for -min, as OpenSTA times a reference pin. The header
of each SDC names the register and both arrivals, and a comment above each
delay gives its budget. The tile's raw and delayed samples at slow in func,
for instance, have a budget of 150 ps after u_window.bus_hold_sum_q[42]
reached at 164.518 ps early and 193.626 ps late, written as -max 343.626.

3 Check
=======

scripts/handoff_files.py read each GDS with KLayout and matched it, and
the tile's abstract and Liberty, with the SHA-256 that the sign-off
reports list. scripts/handoff_check.tcl read each abstract in OpenROAD with
the kit's technology LEF and each Liberty, then, in one OpenSTA session for
each mode and corner, linked the netlist against the kit's Liberty of the
three flavours (the top also against the tile's Liberty of that corner and
the SRAM's), read the SPEF and the SDC, and compared write_sdc of the
result and every port's setup and hold slack with what the project SDC gave
in the SDC session. The log's summary lines, in the order the two levels
ran side by side::

  Hand-off check mic_tile files: 5 passed, 0 failed
  FAIL supplies_slow: VDD, VSS are supply pins in the abstract and signal pins in the slow Liberty
  FAIL supplies_typical: VDD, VSS are supply pins in the abstract and signal pins in the typical Liberty
  FAIL supplies_fast: VDD, VSS are supply pins in the abstract and signal pins in the fast Liberty
  Hand-off check mic_tile views: 4 passed, 3 failed
  Hand-off check tucana_mic files: 10 passed, 0 failed
  (the same three supplies lines for tucana_mic)
  Hand-off check tucana_mic views: 4 passed, 3 failed
  Hand-off check mic_tile timing func slow: 8 passed, 0 failed
  Hand-off check tucana_mic timing func slow: 7 passed, 0 failed
  (mic_tile and tucana_mic, func and shift at every corner: 7 passed, 0 failed)
  Hand-off check of mic_tile FAILED: mic_tile_views
  Hand-off check of tucana_mic FAILED: tucana_mic_views

Everything loaded without a warning. The abstracts read as BLOCK macros of
47.466 x 105.84 um with 458 signal pins and 594 x 118.8 um with 1,832, and
each GDS has that extent and one top cell; the top's SRAM cell is empty, as
the kit has no SRAM layout. The netlists linked (21,510 and 32,007
instances) with the abstract's pins as ports, and the tile's slice map
named 496 registers, each one instance. Every loaded driver of each SPEF
is annotated; the top has 201 drivers without a load and so without
parasitics (pwdata[31:12], paddr[1:0], out_valid of tiles 1 to 7, 172
inner nets). Each SDC read with every object found, gave the same
constraints as the project SDC (1,380 lines for the tile, 5,512 for the top)
and the same slack at every port to within 0.0024 ps.

The one failure was that the views stage's Liberty gives VDD and VSS as
plain input pins, while the abstract has them as supply pins and the
netlists have no such ports.

The run at 64c76bf passed. The check now also proves each hand-off Liberty
(the top's, and the tile's against the files the top's sign-off read) and
the slice placement script from their sources, and requires each supply
pin of the abstract to be a supply pin of the same kind in each Liberty.
Its summary lines::

  Hand-off check mic_tile files: 5 passed, 0 failed
  Hand-off check mic_tile liberty: 6 passed, 0 failed
  Hand-off check mic_tile_slices.tcl: 1 passed, 0 failed
  Hand-off check mic_tile views: 7 passed, 0 failed
  Hand-off check tucana_mic files: 10 passed, 0 failed
  Hand-off check tucana_mic liberty: 12 passed, 0 failed
  Hand-off check tucana_mic views: 7 passed, 0 failed
  (mic_tile and tucana_mic timing, func and shift at every corner, as before)
  Hand-off check of mic_tile passed
  Hand-off check of tucana_mic passed

Each views log reads ``PASS supplies_slow: VSS ground, VDD power as in the
abstract`` and the same at typical and fast. The liberty items give 11,192
lines of each tile Liberty and 43,353 of each top Liberty outside the
supply groups as in the source, and 919 and 3,667 lines added (header,
two voltage maps, two lines for each of 458 and 1,832 signal pins). The
top's timing sessions read the generated tile Liberty and gave the port
slacks of the SDC sessions, which read the flow's.

Timing arcs unchanged. OpenSTA 3.1.0 read each of the six source and
hand-off Liberty files without a warning and wrote each back with
``sta::write_liberty``. Each pair of written files differs in 12 lines, the
VDD and VSS groups, and has the same area (2964.051 and 37664.785) and
number of timing groups (770 and 2,635 at slow).

Slice placement outside the repository. On the tile's scan-stage database
of run T6, the flow's script sourced from the repository root and the
hand-off script sourced from a folder outside the repository (by a
relative path, and by its full path from ``/``) each fixed 496 registers,
and the three dumps of instance, location and orientation are the same
file. The flow's script sourced from outside stops with ``couldn't open
"flow/mic_tile/slice_map.tsv"``.

4 Against the sign-off figures
==============================

In func the SDC sessions gave the sign-off runs' worst setup and hold at
every corner (tile +25.353 and +14.288 ps at SS, top +17.9 and +23.346 ps).
In shift they did not: the top's worst setup at SS was +476.973 ps against
sign-off's +300.104 ps, and the reference registers in shift differ from
those of func, by up to 12.6 ps of arrival (pclk at SS). The sign-off run's
folder holds its own copies of the kit's SEQ Liberty, in which the ICG
cells' clock arcs have no ``when`` condition. Read with those copies, the
top's shift SDC session at SS chose the func reference registers and gave
+300.104 ps. The hand-off SDCs of shift are therefore those of the kit's
own Liberty, which integration also reads; they are not sign-off's numbers.

5 Failing on bad input
======================

A copy of the tile's hand-off and check folders got three faults, and
``make handoff-check-tile HANDOFF=COPY`` ran on it: raw_valid renamed
raw_valit in one line of mic_tile_func_slow.sdc, the first net (``*D_NET
*1``) taken out of mic_tile_fast.spef, and one output budget moved by 10 ps
in mic_tile_shift_typical.sdc. The check failed each of them and passed
the untouched sessions::

  FAIL sdc: 1 warnings or errors, first: Warning 366: mic_tile_func_slow.sdc line 52, port 'raw_valit' not found.
  FAIL spef: 1 loaded drivers unannotated, 0 partially, first: _36130_/Y
  FAIL slacks: 3 slacks differ from the project SDC's, first: worst 6.487 against 6.409331424559261
  FAIL constraints: 113 lines differ from the project SDC's, first: set_output_delay -32.863 ... against set_output_delay -42.863 ...
  FAIL slacks: 113 slacks differ from the project SDC's, first: out_data[0] 9732.133 against 9722.132812
  Hand-off check of mic_tile FAILED: mic_tile_views mic_tile_func_slow mic_tile_func_fast mic_tile_shift_typical mic_tile_shift_fast

The generators stop with an error and write nothing on bad sources.
scripts/handoff_liberty.py on the tile's slow Liberty with, in turn, the
VDD pin taken out, a timing group added to it, its capacitance set to 0.5,
``nom_voltage`` taken out, a second VSS pin, and on its own output::

  cell has no pin VDD
  line 451: pin VDD has more than direction and capacitance: timing() {
  line 450: pin VDD has capacitance 0.5000
  0 nom_voltage lines in the library header, not one
  line 448: second pin VSS
  generated by this script already

scripts/handoff_slices.py on the flow's script with its map opened through
a variable, with a second open, with a ``source flow/common/...`` line
added, and with the open taken out::

  line 37 opens $map_file, not a path in the repository
  2 lines open a file by path, not one
  line 11 still names a path in the repository: source flow/common/final_names.tcl
  0 lines open a file by path, not one

A second copy of the tile's hand-off got four faults, and
``make handoff-check-tile HANDOFF=COPY`` failed each: one arc value of
mic_tile_slow.lib moved from 343.20416 to 343.30416, VDD of
mic_tile_typical.lib made primary_ground, the flow's own mic_tile_fast.lib
in place of the generated one, and the flow's mic_tile_slices.tcl in place
of the generated one::

  FAIL generated_mic_tile_slow.lib: mic_tile_slow.lib is not what build/mic_tile/.../mic_tile_slow.lib gives
  FAIL unchanged_mic_tile_slow.lib: 11192 lines outside the supply groups against the source's 11192, first differing: values("343.30416,...
  FAIL generated_mic_tile_typical.lib: mic_tile_typical.lib is not what .../mic_tile_typical.lib gives
  FAIL generated_mic_tile_fast.lib: mic_tile_fast.lib is not what .../mic_tile_fast.lib gives
  FAIL unchanged_mic_tile_fast.lib: 11200 lines outside the supply groups against the source's 11192, first differing: pin("VSS") {, 0 lines added (919 expected)
  FAIL generated: .../mic_tile/mic_tile_slices.tcl is not what flow/mic_tile/mic_tile_slices.tcl gives
  FAIL supplies_typical: VDD ground, not power in the typical Liberty
  FAIL supplies_fast: VDD, VSS are supply pins in the abstract and signal pins in the fast Liberty
  Hand-off check of mic_tile FAILED: mic_tile_liberty mic_tile_slices_script mic_tile_views

With the VSS group also taken out of mic_tile_slow.lib, the views check
gave ``FAIL supplies_slow: VSS missing in the slow Liberty``; OpenSTA then
also flagged the typical and fast Liberty for a port VSS that the slow one
lacks, which failed their reading before their supply check.

6 Open items
============

- Shift SDC numbers from the kit's ICG Liberty, not sign-off's, above.
- The views stage itself still writes VDD and VSS as input pins; the
  hand-off copies mend that, and ``flow/*/views.tcl`` is unchanged.
- The netlist with supply connections (the sign-off run's final.pg.v) is
  not handed off.

7 Hand-off of release 1.0
=========================

``make -j4 handoff`` ran in the clean clone of the release run (commit
0ea6f4b, runs T7 and P10), after its ``make signoff``, on that build and its
sign-off outputs, in about 12 minutes. Its summary lines are below.

.. code-block:: text

   Hand-off check mic_tile files: 5 passed, 0 failed
   Hand-off check mic_tile liberty: 6 passed, 0 failed
   Hand-off check mic_tile_slices.tcl: 1 passed, 0 failed
   Hand-off check mic_tile views: 7 passed, 0 failed
   Hand-off check tucana_mic files: 10 passed, 0 failed
   Hand-off check tucana_mic liberty: 12 passed, 0 failed
   Hand-off check tucana_mic views: 7 passed, 0 failed
   Hand-off check mic_tile timing func slow: 8 passed, 0 failed
   Hand-off check tucana_mic timing shift fast: 7 passed, 0 failed
   Hand-off check of mic_tile passed
   Hand-off check of tucana_mic passed

Every one of the twelve timing sessions (two levels, two modes, three
corners) passed; the lines above show the first and the last.

8 Hand-off of release 1.1
=========================

``make -j2 handoff TOP_CPUS=0-6`` ran in the clean clone of the release
1.1 build (commit 96efd14, runs T10 and P12), after its ``make signoff``,
in 5 minutes 44 seconds, beside the two release runs of the sign-off
command. A release run empties its own folder under build/signoff/, so
the hand-off read copies of the two folders that the ``--record`` run had
written, taken after it ended (``TILE_SIGNOFF`` and ``TOP_SIGNOFF`` set to
the copies on make's command line). Its summary lines are below.

.. code-block:: text

   Hand-off check mic_tile files: 5 passed, 0 failed
   Hand-off check mic_tile liberty: 6 passed, 0 failed
   Hand-off check mic_tile_slices.tcl: 1 passed, 0 failed
   Hand-off check mic_tile views: 7 passed, 0 failed
   Hand-off check tucana_mic files: 10 passed, 0 failed
   Hand-off check tucana_mic liberty: 12 passed, 0 failed
   Hand-off check tucana_mic views: 7 passed, 0 failed
   Hand-off check mic_tile timing func slow: 8 passed, 0 failed
   Hand-off check tucana_mic timing shift fast: 7 passed, 0 failed
   Hand-off check of mic_tile passed
   Hand-off check of tucana_mic passed

Every one of the twelve timing sessions passed; the lines above show the
first and the last.
