.. ===========================================================================
.. clock_arrival.rst  Clock arrival and flat timing across the levels, run P9
.. ===========================================================================

===================================================
Clock arrival and flat timing across the levels
===================================================

1 Data
======

Every figure below comes from the signed-off layouts of the top's run P9
with the ECO of commit b76abbc and of the tile's run T6: the top's final
netlist with the tile's final netlist in each of the eight copies, and each
level's sign-off SPEF at its instance path, one corner per sta session
(2 threads), with the scripts of commit 0137ffb. The clock tables come
from ``make checks-clocks`` (scripts/clock_arrival.tcl) with TOP_SIGNOFF
and TILE_SIGNOFF on that run's sign-off folders, the timing table from
scripts/flat_timing.tcl run with the environment of the flat timing lines
of ``make checks-top`` on the same folders.

A register's arrival is the insertion delay from the clock's port to its
clock pin, the mean of early and late arrival, which is how the sign-off
takes its mean. Port registers capture an input or launch an output on a
setup or hold checked path. That makes 1,744 on clk and 132 on pclk in
func, the counts of the top's sign-off check clocks.

2 Clock arrival in func
=======================

The table below gives the clk arrival in ps at each group of registers.
Tiles is the range of the eight copies' means, with the spread inside one
copy beside it. Skew is the spread over all 25,070 clk registers, the six
SRAMs included. The last column is the farthest port register from the
top's own mean, which is the sign-off's port skew.

======  ===================  ===========  =========  ===========  =====  ===========  ======
Corner  Top min, mean, max   Tiles mean   Tile       SRAMs        Skew   Port regs    Port
                                          spread                                      offset
======  ===================  ===========  =========  ===========  =====  ===========  ======
SS      360.4, 413.2, 463.0  373.4-396.4  21.3-21.8  307.3-395.8  155.7  388.4-452.7  39.4
TT      272.4, 317.6, 363.2  287.0-303.5  17.8       232.4-307.0  130.8  294.7-356.3  38.6
FF      223.7, 265.1, 308.7  238.0-256.5  16.8-17.4  190.0-256.3  118.7  242.8-305.2  40.0
======  ===================  ===========  =========  ===========  =====  ===========  ======

The top's own registers spread 102.6 ps at SS, 90.9 ps at TT and 85.0 ps at
FF. Their means match the top's sign-off report within 0.1 ps (413.2, 317.6
and 265.1 ps), and the port offsets match its port skew (39.4, 38.6 and
40.0 ps). Each tile copy's registers spread about as in the tile's own run
T6 (21.8 ps at SS). The top's tree puts the copies' means 23.0 ps apart at
SS, tile7 earliest at 373.4 ps and tile1 latest at 396.4 ps, and the tiles'
registers average 28.4 ps before the top's (22.3 ps at TT, 19.6 ps at FF).
The earliest clock pin is an SRAM's, at 307.3 ps.

pclk reaches only the top's 203 registers, as the next table gives in ps.

======  =====================  ======  ====================
Corner  Min, mean, max         Spread  Port regs offset
======  =====================  ======  ====================
SS      174.3, 182.7, 192.6    18.3    9.9
TT      127.0, 133.8, 142.9    15.9    9.1
FF      101.0, 106.8, 115.9    14.9    9.1
======  =====================  ======  ====================

3 Shift
=======

In shift, scan_en is held at 1, and sta then disables the arc from CLK to
GCLK of every clock gate that has no condition (report_disabled_edges:
"CLK GCLK constant SE=1"). In the kit's ICG Liberty that timing group holds
the only rising arc; the conditional group that stays enabled holds a
falling arc only. The rising edge no longer passes the gate, and the
registers behind the 30 gates of the top and the 15 of each tile are
reached by no clock. OpenROAD reading the tile's database with its shift
SDC shows the same.

The table below counts the registers in shift.

=======  ===========  =========  =================
Group    Registers    Reached    Reached by none
=======  ===========  =========  =================
Top      5,659        4,517      1,142
Tile     2,451 each   1,689      762 each
SRAMs    6            6          0
=======  ===========  =========  =================

The registers that are reached keep their func arrivals to 0.01 ps, and
the 1,744 clk port registers are all among them; pclk reaches 6 of its 132.
Both scripts fail in shift on these 7,238 registers, since their paths have
no check and their arrivals none: ``make checks-clocks`` wrote all six
reports and failed on the three shift runs. The top's sign-off reports for
shift the same 5,673 clock pins and the same means as for func.

The sign-off run reads its own copy of each sequential Liberty, in which
the clock gates' clock arc has no 'when' condition (liberty/ under the top's
sign-off run). The flat session (scripts/flat_design.tcl) now reads those
copies in place of the kit's, as the sign-off does. On the same data the
flat shift runs then reach every register and pass: setup +300.10 ps at SS
(top to top, the top's sign-off's shift figure), hold +2.27 ps at FF, 53,183
and 53,000 endpoints judged, none negative.

4 Flat timing
=============

Port budgets now count from the top's own mean arrival, taken from its
sign-off report for each mode and corner, and every path is judged. In
func the reference register is the one the top's sign-off chose, 0.0 ps
off the mean on clk and 0.6 ps (FF) or 1.1 ps (SS) on pclk. In shift pclk
takes u_apb.commit_wait, 7.7 ps (SS) and 8.5 ps (FF) off the mean, since
the gated registers of section 3 have no clock there. The table below gives
the worst slack in ps by where the paths start and end, and the endpoints
judged.

=====  ======  ======  ======  =======  =======  =========  =========  ======
Mode   Corner  Check   Top to  Inside   Port to  Top to     Endpoints  Result
                       top     a tile   top      port
=====  ======  ======  ======  =======  =======  =========  =========  ======
func   SS      setup   +17.9   +20.6    +31.7    +228.9     53,183     pass
func   FF      hold    +2.27   +2.53    +10.97   +33.66     53,000     pass
shift  SS      setup   +477.0  +9,091   +883.2   +4,758     36,959     fail
shift  FF      hold    +3.94   +6.49    +10.97   +33.66     36,949     fail
=====  ======  ======  ======  =======  =======  =========  =========  ======

No path has negative slack. The worst port paths are scan_in[8] into
tile_scan_in_q[8] for setup and scan_in[14] into tile_scan_in_q[14] for
hold, with the same slack as in the top's sign-off. The flat checks of run
P9 had taken the reference over all registers, tiles included
(u_tile5/est_value_q[12] at FF), and read negative hold at FF on 111 port
paths in func and 181 in shift, down to -12.64 and -15.97 ps. Both shift
runs fail on the registers of section 3 alone.

5 Runs on bad input
===================

Each script was run once on a bad input and failed, as the table below
lists.

=================  ====================================  =====================================
Script             Input                                 Result
=================  ====================================  =====================================
flat_timing.tcl    top report cut at 2,000 bytes         not read, FAIL before the design
flat_timing.tcl    top report without pclk's figures     SDC stops at at_mean_arrival pclk,
                                                         FAIL
clock_arrival.tcl  tile SPEF with 100 of its 21,822      170,112 unannotated loaded drivers,
                   nets                                  FAIL
flat_timing.tcl    top report in a folder without the    no Liberty copies, FAIL before the
                   sign-off run's Liberty copies         design
=================  ====================================  =====================================
