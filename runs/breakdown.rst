.. ===========================================================================
.. breakdown.rst  Power, cells, clock gating and worst paths of release 1.0
.. ===========================================================================

=====================================================
Breakdown of release 1.0, runs T7 and P10
=====================================================

1 Data
======

Every figure below belongs to release 1.0, commit 0ea6f4b, with the tile's
run T7 and the top's run P10. They are read from that build's stage
databases and its ``--record`` sign-off runs, without a rebuild. Power is
the sign-off power check's own, at TT on the workload with extracted
parasitics, taken instance by instance from its power table and split by
its register and clock groups. Nothing was timed, simulated or extracted
anew.

The tables come from ``make breakdown BREAKDOWN_BUILD=<build of T7 and
P10> BREAKDOWN_RUN="T7 and P10"`` with the scripts of this commit, on 2
cores, in 97 s. Each section names the target that makes its tables.

=====================  ===============================  ==============================================
Target                 Script                           Reads
=====================  ===============================  ==============================================
breakdown-power        scripts/power_units.py           final netlist, power table, register and clock
                                                        groups, Liberty of the power run, figures
breakdown-stages       scripts/instance_list.tcl        each stage database (openroad, 2 threads)
breakdown-cells        scripts/cell_kinds.py            the above, and the stage instance lists
breakdown-gating       scripts/clock_gating.py          the above, and the workload's pin activity
breakdown-paths        scripts/worst_paths.py           every endpoint's worst path, each mode and corner
=====================  ===============================  ==============================================

scripts/netlist_reader.py reads the flat netlist and the Liberty pins for
the first four. A register's unit goes by its name (section 2.1).

2 Power by unit
===============

The tables of this section come from ``make breakdown-power``
(scripts/power_units.py).

2.1 Rules
---------

Each instance counts once, in the group that the sign-off power check gave
it. The clock group holds cells with an output that carries a clock, the
register group the registers, and the combinational group (here "logic")
everything else. Units are given as follows.

- A register goes by its name. At the top, u_ingress is ingress, u_delay
  the delay buffer, u_reduce reduce, u_kalman the estimator, u_broadcast
  broadcast, u_egress egress, u_apb and u_config APB and configuration,
  u_reset reset, and tile_scan_in_q with the scan retiming flops scan. In
  the tile, slicer is the delayed-sample registers (dly_sample_q,
  dly_valid_q, dly_change_q), the preliminary decisions and the back-end
  thresholds; window is u_window, the raw-sample registers and flags and
  the front-end set; interpolation is u_interpolate, the estimate registers,
  tile_index_q and dly_first_q; subtract and re-slice is the lane registers
  from interp_sample_q to the output registers, their valid flags, the
  re-slice thresholds and backend_enable_q; reset is rst_n_q.
- A clock gate belongs to the units of the registers its clock reaches. A
  tree buffer that drives register or SRAM clock pins (a leaf) belongs to
  the units of those registers, split by their count. Every other tree
  cell is "tree".
- A logic cell belongs to the units of the registers, clock gates and
  SRAMs (the delay buffer's) that its fan-out cone reaches through logic
  cells. Tile copies and ports end a cone without a unit, so a cone that
  reaches registers and a tile copy goes by the registers. A cone that
  reaches only ports or tile copies takes the units of the registers in its
  fan-in cone instead (3,976 cells at the top, 673 in the tile). A cell
  with two units or more is "shared", one with none "unreached".
- Tap, decap and fill cells are "physical". Their power is 0.000 mW.
- The SRAMs and the tile copies are macros, listed apart (section 2.6).

Shared cells (348 at the top, 212 in the tile) are mostly the scan enable
and reset buffers, which reach every unit, and the fan-out of registers
that two units read, such as the estimator's level values at the top and
the front-end and back-end thresholds in the tile. The 102 unreached top
cells, 40 of them tie cells, reach no unit either way and draw 0.003 mW.

2.2 Top, run P10
----------------

The table below splits the top's own power, 33.285 mW without macros.

=====================  ======  ========  ======  ======  =========  ======
Unit                   Clock   Register  Logic   Total   Registers  Cells
=====================  ======  ========  ======  ======  =========  ======
Ingress                1.130   1.756     0.902   3.789   778        2,753
Delay buffer           3.724   5.300     9.672   18.696  2,430      8,214
Reduce                 0.345   0.372     0.298   1.014   227        1,812
Estimator              0.224   0.370     0.512   1.106   697        6,425
Broadcast              0.060   0.058     0.107   0.224   38         205
Egress                 1.248   1.942     1.454   4.644   897        3,488
APB and configuration  0.033   0.031     0.013   0.077   502        2,766
Tree                   3.260   0.000     0.000   3.260   0          231
Reset                  0.018   0.016     0.001   0.034   12         24
Scan                   0.125   0.109     0.072   0.307   78         486
Shared                 0.000   0.000     0.130   0.130   0          348
Unreached              0.000   0.000     0.003   0.003   0          102
Sum                    10.167  9.954     13.163  33.285
Signed off             10.167  9.954     13.163  33.285
=====================  ======  ========  ======  ======  =========  ======

The residual is below 0.0001 mW in each group. Cells are logic and clock
cells, with a leaf that serves two units counted in shares. The delay
buffer's 18.7 mW is 56% of the top. Five words of 768 registers clocked on
every cycle (ingress, the three delay buffer stages, egress) make 8.5 mW of
the 9.95 mW of register power.

2.3 Tile, run T7
----------------

The next table splits one tile, 8.504 mW.

=====================  ======  ========  ======  ======  =========  ======
Unit                   Clock   Register  Logic   Total   Registers  Cells
=====================  ======  ========  ======  ======  =========  ======
Slicer                 0.074   0.334     0.201   0.610   150        828
Window                 0.438   1.440     1.478   3.356   760        5,951
Interpolation          0.409   0.919     0.689   2.017   1,082      9,351
Subtract and re-slice  0.283   0.954     0.898   2.135   458        2,674
Tree                   0.374   0.000     0.000   0.374   0          40
Reset                  0.001   0.002     0.000   0.003   1          3
Shared                 0.000   0.000     0.009   0.009   0          212
Sum                    1.579   3.649     3.275   8.504
Signed off             1.579   3.649     3.275   8.504
=====================  ======  ========  ======  ======  =========  ======

The residual is below 0.0001 mW in each group, and no tile cell is
unreached.

2.4 Logic power by cell kind
----------------------------

The logic column splits by the cell kinds of section 3 as below, in mW
(tie cells draw 0.000 mW).

=====================  =====  ======  =====  =====
Unit                   Logic  Repair  Port   Hold
=====================  =====  ======  =====  =====
Top, ingress           0.003  0.009   0.471  0.419
Top, delay buffer      3.782  5.630   0.000  0.260
Top, reduce            0.182  0.114   0.000  0.002
Top, estimator         0.340  0.162   0.000  0.010
Top, broadcast         0.014  0.091   0.000  0.002
Top, egress            0.415  0.003   0.887  0.149
Top, APB and config.   0.002  0.009   0.000  0.002
Top, scan              0.000  0.065   0.007  0.000
Top, shared            0.004  0.123   0.000  0.003
Tile, slicer           0.041  0.000   0.056  0.104
Tile, window           1.214  0.074   0.070  0.120
Tile, interpolation    0.600  0.056   0.004  0.029
Tile, subtract, slice  0.623  0.057   0.071  0.148
=====================  =====  ======  =====  =====

The delay buffer's repair buffers draw 5.63 mW, 17% of the top. By the
rule of section 2.1 they include the buffers from the ingress registers to
the SRAMs' write data, whose cones end at the SRAMs.

2.5 Clock tree
--------------

The next table gives the clock cells of each level.

=====================================  ================  ================
Figure                                 Top, P10          Tile, T7
=====================================  ================  ================
Clock gates                            30, 0.016 mW      15, 0.009 mW
Leaf buffers                           700, 6.891 mW     166, 1.196 mW
Register and SRAM clock pins a leaf    8.1               14.8
Other tree cells                       231, 3.260 mW     40, 0.374 mW
Leaves split over two units or more    104               59
Clock power a register                 1.80 uW           0.64 uW
Leaf power a clock pin                 1.22 uW           0.49 uW
=====================================  ================  ================

The top has 5,659 registers and 6 SRAMs, the tile 2,451 registers. Leaf
buffers are two thirds of the top's clock power, and a top leaf drives
about half the pins of a tile leaf at two and a half times the power per
pin.

2.6 Macros
----------

The sign-off macro figure of P10, 101.173 mW, is the six SRAMs at 3.02 to
3.03 mW each from their Liberty on the workload (18.143 mW), the limits'
2.5 mW added to each SRAM (15.0 mW), and eight tile copies at run T7's
8.504 mW (68.030 mW). Without the SRAMs the macro uses 33.285 + 8 x 8.504 =
101.314 mW, of which the clock groups take 22.80 mW, the registers
39.15 mW and logic 39.36 mW.

3 Cells and area by kind
========================

The tables of this section come from ``make breakdown-cells``
(scripts/instance_list.tcl on each stage database, then
scripts/cell_kinds.py).

3.1 Rules
---------

Every cell of the final netlist gets the first kind that fits, in this
order. It is a register (in the sign-off register group), a clock gate, a
tree buffer (another cell in the clock group), a tie cell, a hold cell
(named hold*, as timing repair names its hold buffers), a port buffer
(input*, output*, scan_output_buffer*), a repair buffer (place*, wire*,
load_slew*, rebuffer*, max_length*, split*, tile_pin_buffer*), or logic.
Its stage is the first stage database whose instance list holds its name.
Area is Liberty's, power the sign-off run's. The counts equal the sign-off
figures placed_cells (32,514 and 21,510) and cell_area_um2 (4,980.6 and
2,963.7 um2), which the script checks.

3.2 Top, run P10
----------------

The table below gives the top's cells by kind and stage.

=============  ================  ======  ========  ========
Kind           Stage             Cells   Area um2  Power mW
=============  ================  ======  ========  ========
Register       synthesis         5,613   2,045.8   9.887
Register       scan              46      14.1      0.068
Clock gate     synthesis         30      7.9       0.016
Tree buffer    tree              931     297.8     10.152
Tie cell       placement         46      2.0       0.000
Hold cell      tree              4,121   420.5     0.807
Hold cell      global route      261     26.6      0.041
Port buffer    global placement  1,791   182.8     1.366
Repair buffer  global placement  3,156   268.6     4.803
Repair buffer  placement         865     238.3     0.195
Repair buffer  tree              6       0.9       0.000
Repair buffer  global route      1,286   220.9     1.207
Logic          synthesis         14,362  1,254.4   4.745
All                              32,514  4,980.6   33.285
=============  ================  ======  ========  ========

The top's repair buffers split by name and stage as below. The 1,286 of
global route are its slew and capacitance repair (1,285 in its log) and
one setup buffer.

=================  ================  =====  ========  ========
Name               Stage             Cells  Area um2  Power mW
=================  ================  =====  ========  ========
place*             global placement  3,156  268.6     4.803
wire*              placement         522    134.0     0.156
load_slew*         placement         324    100.4     0.033
tile_pin_buffer*   placement         11     2.9       0.004
rebuffer*          placement         7      0.7       0.002
max_length*        placement         1      0.3       0.000
wire*              tree              5      0.7       0.000
load_slew*         tree              1      0.1       0.000
wire*              global route      1,194  202.8     0.937
load_slew*         global route      91     18.0      0.269
rebuffer*          global route      1      0.1       0.000
=================  ================  =====  ========  ========

In the tile, the 609 place* buffers of global placement draw 0.190 mW and
two rebuffer* cells come from routing.

3.3 Tile, run T7
----------------

The next table gives one tile's cells by kind and stage. The tile's global
route and detailed routing share one stage, routing.

=============  ================  ======  ========  ========
Kind           Stage             Cells   Area um2  Power mW
=============  ================  ======  ========  ========
Register       synthesis         2,451   894.2     3.649
Clock gate     synthesis         15      3.9       0.009
Tree buffer    tree              206     53.0      1.570
Hold cell      tree              1,617   117.9     0.393
Hold cell      routing           50      3.6       0.007
Port buffer    global placement  449     46.0      0.199
Port buffer    finish            4       0.3       0.002
Repair buffer  global placement  609     50.6      0.190
Repair buffer  routing           2       0.1       0.000
Logic          synthesis         16,107  1,793.9   2.484
All                              21,510  2,963.7   8.504
=============  ================  ======  ========  ========

The four port buffers at finish are the scan output buffers, added at
global placement and renamed at finish (their port's brackets become an
underscore), so they read as new there.

3.4 Whole macro
---------------

The top plus eight tile copies, without the SRAMs, come to the cells below.

=============  =======  ========  ========
Kind           Cells    Area um2  Power mW
=============  =======  ========  ========
Register       25,267   9,213.6   39.149
Clock gate     150      39.4      0.091
Tree buffer    2,579    721.9     22.711
Tie cell       46       2.0       0.000
Hold cell      17,718   1,419.3   4.053
Port buffer    5,415    553.5     2.973
Repair buffer  10,201   1,134.7   7.722
Logic          143,218  15,605.8  24.615
All            204,594  28,690.1  101.314
=============  =======  ========  ========

The tiles' hold cells draw 3.21 mW together, the top's 0.85 mW.

3.5 Hold cells by source
------------------------

A hold cell's source is read on the final netlist, back through buffers to
its driver and forward through buffers to its end pins. It is a scan path
when every end pin is a scan input (SI), a scan_out port or a tile's
scan_in pin, or when the driver is scan_in or scan_en. Otherwise it goes by
its driver, which is an input port (by name), a tile copy's output, a
register's output (the top's own, or the tile's), an SRAM or a logic cell.
The table below gives the top's.

==================  ============  =====  ========  ========
Source              Stage         Cells  Area um2  Power mW
==================  ============  =====  ========  ========
eq_data inputs      tree          1,552  158.4     0.353
eq_valid input      tree          2      0.2       0.000
Register outputs    tree          443    45.2      0.062
Register outputs    global route  71     7.2       0.006
Tile outputs        tree          156    15.9      0.034
Tile outputs        global route  125    12.8      0.025
Scan paths          tree          1,965  200.4     0.358
Scan paths          global route  65     6.6       0.010
Logic outputs       tree          3      0.3       0.000
All                               4,382  447.1     0.848
==================  ============  =====  ========  ========

The tile's 1,667 hold cells come from these sources.

====================  ============  =====  ========  ========
Source                Stage         Cells  Area um2  Power mW
====================  ============  =====  ========  ========
raw_data inputs       tree          288    21.0      0.106
dly_data inputs       tree          288    21.0      0.100
cfg_threshold inputs  tree          91     6.6       0.000
cfg_level inputs      tree          94     6.9       0.000
est_value inputs      tree          36     2.6       0.003
Other inputs          tree          25     1.8       0.001
Register outputs      tree          382    27.8      0.151
Register outputs      routing       13     0.9       0.003
Scan paths            tree          413    30.1      0.031
Scan paths            routing       37     2.7       0.004
All                                 1,667  121.5     0.401
====================  ============  =====  ========  ========

The other tile inputs are cfg_enable, dly_change, dly_valid, est_level,
est_valid, raw_last, raw_valid, rst_n (2, 2, 2, 4, 1, 2, 2, 2 cells) and
tile_index (8).

3.6 Hold cell count against the repair log
------------------------------------------

The top's tree stage log of P10 reads "Inserted 2109 hold buffers", and its
global route log "Inserted 223 hold buffers"; the 2,332 hold cells that
release 1.0 states are their sum. The stage databases hold 4,132 new hold*
cells after the tree stage (hold12279 to hold16411, all
HB4xp67_ASAP7_75t_R) and 261 more after global route, of which 4,382 are in
the final netlist. The repair log therefore counts fewer cells than it
inserts at the top, and the release 1.1 target of 600 hold cells stands
against 4,382, not 2,332. In the tile, log and database agree (1,617 and
50).

4 Clock gating
==============

The tables of this section come from ``make breakdown-gating``
(scripts/clock_gating.py).

4.1 Registers behind a gate
---------------------------

A register is behind a gate when a clock gate lies on its clock path. The
table below gives the count by unit, with the register power of those
clocked on every cycle.

=====================  =========  =====  =======  ===========
Unit                   Registers  Gated  Ungated  Ungated mW
=====================  =========  =====  =======  ===========
Top, ingress           778        0      778      1.756
Top, delay buffer      2,430      0      2,430    5.300
Top, reduce            227        0      227      0.372
Top, estimator         697        671    26       0.044
Top, broadcast         38         0      38       0.058
Top, egress            897        0      897      1.942
Top, APB and config.   502        471    31       0.024
Top, reset             12         0      12       0.016
Top, scan              78         0      78       0.109
Top, all               5,659      1,142  4,517    9.621
Tile, slicer           150        36     114      0.333
Tile, window           760        85     675      1.437
Tile, interpolation    1,082      604    478      0.826
Tile, subtract, slice  458        37     421      0.952
Tile, reset            1          0      1        0.002
Tile, all              2,451      762    1,689    3.549
=====================  =========  =====  =======  ===========

The share behind a gate is 20.2% at the top and 31.1% in the tile. Over
the whole macro, 18,029 of 25,267 registers (71%) are clocked on every
cycle. The APB's ungated registers run on pclk.

4.2 Enable activity
-------------------

The workload's activity file holds each gate pin's share of time high and
its transitions a second. A gate's enable activity is its ENA pin's share
of time high; GCLK's transitions over CLK's give the share of cycles on
which it pulses, and the two agree to within 0.003 at both levels, except
the APB gates on pclk (within 0.016). The next table groups the gates with
equal figures.

================================================================  =====  =========  =============  =============
Gates                                                             Count  Registers  ENA high       Clocked
================================================================  =====  =========  =============  =============
Top, u_kalman prep, partial, product, divide1-4, est, innovate    9      493        0.2673         0.2676
Top, u_kalman g_level[0-2] level, active                          4      121        0.0873         0.0875
Top, u_kalman g_level[3] level                                    1      32         0.0753         0.0755
Top, u_kalman pending                                             1      25         0.0878         0.0880
Top, u_config shadow                                              1      109        0.0278         0.0280
Top, u_config next, snapshot                                      2      173        0.0005         0.0005
Top, u_apb prdata (pclk)                                          1      16         0.0745         0.0904
Top, u_apb estimate, enable (pclk)                                2      65         0.0187         0.0213
Top, u_apb thresholds, levels, gains (pclk)                       9      108        0.0134         0.0160
Tile, front end, back end, re-slice                               3      158        0.0278         0.0280
Tile, u_interpolate offset, pending, window                       12     604        0.0868-0.0873  0.0870-0.0875
================================================================  =====  =========  =============  =============

The output of breakdown-gating lists each gate. The front end, back end,
re-slice and shadow gates are open 2.8% of the time, about the length of
the reset at the start of the run, and the next and snapshot gates on one
cycle in 2,000.

4.3 Valid words on the workload
-------------------------------

The workload gives valid on every cycle after reset. The activity file
holds eq_valid with no transition and a share of time high of 1.000, and
the registers behind it read 0.9727 (word_valid's D), 0.9522 (dly_valid's
D) and 0.9487 (fec_valid); the low share is the reset at the start of the
1,881.5 ns run, about 55 of its 1,999 cycles. The tile's raw_valid,
dly_valid and out_valid read 0.9722, 0.9517 and 0.9492. The workload run's
vectors drive valid on all 2,000 edges, while the pattern run's drive it on
3,115 of 3,987, the 50 of 64 of the specification.

So on the workload that the sign-off power check uses, no register is
clocked on a cycle with no valid word after reset, and gating by valid
lowers the signed-off power only over that reset head. On a 50 of 64 line,
the registers clocked on every cycle are the tables' 4,517 at the top and
1,689 in each tile; each is clocked on 14 of every 64 cycles with no valid
word. Of them, these hold a word's samples or decisions at the top:
word_data, selected_data, distributed_data, dly_data and fec_data (768
each) and fec_dec (128), 3,968 registers drawing 8.79 mW of register power.
In the tile, raw_sample_q, dly_sample_q, interp_sample_q, subtract_q,
reslice_q and out_sample_q (96 each), preliminary_q, reslice_decision_q
and out_decision_q (16 each), and the window's decide_error_q (104) and
decide_decision_q (16), 744 registers drawing 1.88 mW of register power a
tile. The bench compares a CRC of the output word on every cycle, valid or
not, so the output registers keep their behaviour on invalid cycles.

4.4 Ungated registers with little data activity
-----------------------------------------------

clock_gating.py also gives each ungated register group's data toggles a
cycle at D. The word registers toggle on 0.44 to 0.47 of cycles. In the
tile, u_interpolate's 420 interp_beat_q registers toggle on 0.20 of
cycles (0.732 mW of register power a tile, 5.86 mW over eight), the
window's half sums on 0.31, its bus hold sums on 0.08 (60 registers); at
the top, the reduce sums toggle on 0.14 of cycles and the delay buffer's
valid and change lines on 0.001.

5 Worst paths
=============

The tables of this section come from ``make breakdown-paths``
(scripts/worst_paths.py).

The sign-off timing of each level holds every endpoint's worst path in
each mode and corner. A path below is one pair of start and end point at
its worst over func and shift at SS, TT and FF, with the modes and corners
that give that worst. No new timing was run.

The top's 10 worst setup paths in P10 are these.

==  ========  ==========================================  ==========================================  =======
No  Slack ps  Start point                                 End point                                   Mode,
                                                                                                      corner
==  ========  ==========================================  ==========================================  =======
1   +19.48    u_kalman.g_level[3].value_q[1] (QN)         u_kalman.divide4_predict_q[15] (D)          func SS
2   +24.12    scan_in[19]                                 tile_scan_in_q[19] (D)                      func SS
3   +24.97    u_kalman.g_level[3].value_q[1] (QN)         u_kalman.divide4_predict_q[0] (D)           func SS
4   +25.74    scan_in[3]                                  tile_scan_in_q[3] (D)                       func SS
5   +25.86    u_kalman.g_level[3].value_q[1] (QN)         u_kalman.divide4_predict_q[6] (D)           func SS
6   +25.93    u_kalman.g_level[3].value_q[1] (QN)         u_kalman.divide4_predict_q[9] (D)           func SS
7   +26.01    u_kalman.g_level[3].value_q[1] (QN)         u_kalman.divide4_predict_q[2] (D)           func SS
8   +26.76    u_kalman.g_level[3].value_q[1] (QN)         u_kalman.divide4_predict_q[1] (D)           func SS
9   +27.38    u_kalman.g_level[3].value_q[1] (QN)         u_kalman.divide4_predict_q[14] (D)          func SS
10  +27.71    u_kalman.g_level[3].value_q[1] (QN)         u_kalman.divide4_predict_q[11] (D)          func SS
==  ========  ==========================================  ==========================================  =======

P10's worst setup ends at divide4_predict_q[15], at +19.48 ps; the end
point divide4_predict_q[0] is its third, at +24.97 ps.

The top's 10 worst hold paths are these.

==  ========  ==========================================  ==========================================  ========
No  Slack ps  Start point                                 End point                                   Modes,
                                                                                                      corner
==  ========  ==========================================  ==========================================  ========
1   +7.54     u_delay.selected_data[532] (QN)             u_delay.distributed_data[532] (D)           func,
                                                                                                      shift FF
2   +7.88     u_delay.selected_data[257] (QN)             u_config.cfg_level[36] (SI)                 func,
                                                                                                      shift FF
3   +8.02     u_egress.fec_data[202] (QN)                 u_egress.fec_dec[31] (SI)                   func,
                                                                                                      shift FF
4   +8.70     u_delay.dly_data[554] (QN)                  u_delay.dly_data[584] (SI)                  func,
                                                                                                      shift FF
5   +9.66     u_config.snapshot_ack (QN)                  u_config.next_threshold[20] (SI)            func,
                                                                                                      shift FF
6   +9.73     u_delay.selected_data[650] (QN)             u_delay.distributed_data[650] (D)           func,
                                                                                                      shift FF
7   +9.77     scan_in[35]                                 scan_retime_in_flop_35 (D)                  func,
                                                                                                      shift FF
8   +9.91     u_egress.fec_data[194] (QN)                 u_egress.fec_data[177] (SI)                 func,
                                                                                                      shift FF
9   +10.23    u_kalman.partial_rate2_q[20] (QN)           u_config.cfg_gain_value[2] (SI)             func,
                                                                                                      shift FF
10  +10.33    u_delay.selected_data[23] (QN)              u_delay.distributed_data[23] (D)            func,
                                                                                                      shift FF
==  ========  ==========================================  ==========================================  ========

The tile's 10 worst setup paths in T7 are these.

==  ========  ==========================================  ==========================================  =======
No  Slack ps  Start point                                 End point                                   Mode,
                                                                                                      corner
==  ========  ==========================================  ==========================================  =======
1   +25.35    frontend_threshold_q[3] (QN)                u_window.g_lane[3].decide_error_q[12] (D)   func SS
2   +30.63    frontend_threshold_q[4] (QN)                u_window.g_lane[4].decide_error_q[12] (D)   func SS
3   +32.54    frontend_threshold_q[18] (QN)               u_window.g_lane[2].decide_error_q[12] (D)   func SS
4   +32.86    u_interpolate.g_level[2].slope_q[1] (QN)    u_interpolate.g_point[1].interp_beat_q[62]  func SS
                                                          (D)
5   +32.99    g_lane[7].preliminary_q[0] (QN)             g_lane[7].subtract_q[1] (D)                 func SS
6   +33.71    g_lane[7].preliminary_q[0] (QN)             g_lane[7].subtract_q[4] (D)                 func SS
7   +34.10    g_lane[7].preliminary_q[0] (QN)             g_lane[7].subtract_q[7] (D)                 func SS
8   +34.18    g_lane[7].preliminary_q[0] (QN)             g_lane[7].subtract_q[8] (D)                 func SS
9   +34.73    u_interpolate.g_level[0].difference_q[7]    u_interpolate.g_point[2].g_level[0]         func SS
              (QN)                                        .offset_next_q[15] (D)
10  +34.78    frontend_threshold_q[4] (QN)                u_window.g_lane[4].decide_error_q[11] (D)   func SS
==  ========  ==========================================  ==========================================  =======

The tile's 10 worst hold paths are these.

==  ========  ==========================================  ==========================================  ========
No  Slack ps  Start point                                 End point                                   Modes,
                                                                                                      corner
==  ========  ==========================================  ==========================================  ========
1   +6.49     g_lane[1].interp_sample_q[1] (QN)           u_window.g_level[0].g_half[0].half_sum_q    func,
                                                          [11] (SI)                                   shift FF
2   +7.78     u_interpolate.g_point[1].interp_beat_q[78]  u_interpolate.g_level[3].difference_q[16]   func,
              (QN)                                        (SI)                                        shift FF
3   +8.18     scan_in[0]                                  g_lane[0].raw_sample_q[0] (SI)              func,
                                                                                                      shift FF
4   +8.28     u_interpolate.g_point[2].interp_beat_q[71]  u_interpolate.g_point[3].g_level[3]         func,
              (QN)                                        .offset_next_q[7] (SI)                      shift FF
5   +8.29     u_interpolate.g_point[2].interp_beat_q[64]  u_interpolate.g_point[4].g_level[3]         func,
              (QN)                                        .offset_next_q[1] (SI)                      shift FF
6   +8.34     u_window.g_level[2].g_half[1].half_count_q  reslice_threshold_q[35] (SI)                func,
              [2] (QN)                                                                                shift FF
7   +8.41     g_lane[6].out_sample_q[8] (QN)              u_interpolate.g_point[2].g_level[0]         func,
                                                          .offset_next_q[0] (SI)                      shift FF
8   +8.48     g_lane[7].interp_sample_q[1] (QN)           u_interpolate.g_point[3].g_level[1]         func,
                                                          .offset_next_q[2] (SI)                      shift FF
9   +8.67     u_interpolate.g_point[0].interp_beat_q[76]  u_interpolate.g_point[1].g_level[3]         func,
              (QN)                                        .offset_next_q[14] (SI)                     shift FF
10  +8.77     cfg_threshold[18]                           frontend_threshold_q[18] (D)                func,
                                                                                                      shift FF
==  ========  ==========================================  ==========================================  ========

Register names drop the synthesis suffix ($_DFF_P_ and the like). The top's
setup paths all come from one mode and corner, func at SS; every hold path
is worst at FF, equal in func and shift. Six of the 10 worst hold paths at
the top and nine in the tile end on a scan input (SI). Read flat, with the
eight tile copies in the top, P10's own flat timing check gives a worst
hold inside a tile copy of +2.47 ps at FF, from
u_tile0/u_interpolate.g_point[1].interp_beat_q[78] to
u_tile0/u_interpolate.g_level[3].difference_q[16] (SI), the tile's second
path above.

6 Checks of the scripts
=======================

Each script exits non-zero on a missing file or section, an unparsed line,
a row of an unknown kind, or a sum that misses the sign-off figures, and
prints a FAIL line. Each was seen to fail on a bad input, as below.

=========================  ====================================================  ==========================================
Script                     Input                                                 Result
=========================  ====================================================  ==========================================
power_units.py             T7's clocks.log, whose tool warning (ORD-2056) runs   "unknown line", exit 1, before the
                           over two lines                                        script read warnings and their indented
                                                                                 lines
power_units.py             a sign-off folder with no power table                 "no power/instances.tsv", exit 1
instance_list.tcl          a database that does not exist                        "no database", exit 1
cell_kinds.py              a Liberty area line with no semicolon                 "cell INVx1_ASAP7_75t_R has no Liberty
                                                                                 area", exit 1, before the reader took it
cell_kinds.py              stage lists missing, as when make skipped the         "no instance list", exit 1
                           pattern targets under .PHONY
clock_gating.py            an activity file with one unparsed line added         "unparsed line", exit 1
worst_paths.py             a slack row with the slack "nan?"                     "unparsed slack", exit 1
=========================  ====================================================  ==========================================

power_units.py also checks that its sums match the sign-off groups within
0.1%, and cell_kinds.py that its counts match placed_cells and
cell_area_um2.

7 Limits of these tables
========================

- The unit of a logic cell is a rule, not a measurement; a different rule
  (for example sharing a cone's power over its units) moves power between
  units, not between groups.
- A register's unit goes by a name table in scripts/power_units.py, which
  must change with the RTL's names. An unknown register name stops it.
- A cell's stage goes by its name. A cell renamed by a later stage reads as
  new there, as the tile's four scan output buffers do at finish.
- A hold cell's source is its first driver that is not a buffer, so a hold
  cell behind logic goes to "logic outputs", and its launching register is
  not named.
- Power and enables are those of the workload, on which every cycle after
  reset is valid; nothing here measures the 50 of 64 pattern.
