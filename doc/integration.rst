.. ===========================================================================
.. integration.rst  Tucana-MIC integration notes for the chip
.. ===========================================================================

==============================
Tucana-MIC integration notes
==============================

Tucana-MIC is handed to the chip as one hard macro, ``tucana_mic``, which
holds eight copies of the tile ``mic_tile``, six SRAMs and every port. It
takes 64 equalized 12-bit samples a cycle from the lane's equalizer at
1.0625 GHz and gives the FEC decoder the corrected samples and their
decisions 48 cycles later (design specification, section 2.3). Figures come
from the routed and signed-off top of run P12 and the tile of run T10, the
release run of release 1.1 (runs/release_1_1.rst), unless a figure names
another run. Release 1.1 keeps release 1.0's outlines, pins, floorplan,
grid and SDC; it changes the clock trees, the scan order and the repair
inside both levels (runs/recovery.rst).

1 Placement in the slot
=======================

The macro sits in the lane's slot between the equalizer to the north and the
FEC decoder to the south, and the two set its height (statement of work,
Scope and Targets). Its placement data, read from the LEF of run P9, are
listed below.

=================  ==========================================================
Item               Value
=================  ==========================================================
Class              BLOCK, origin at the lower left corner
Outline            594.000 x 118.800 um (5:1), 70,567.2 um2
Orientation        N only, since the LEF states no symmetry
North edge         eq_data, eq_valid, clk and rst_n, facing the equalizer
South edge         fec_data, fec_dec and fec_valid, facing the FEC decoder
West edge          APB
East edge          Scan
Obstruction        M1 to M9 over the whole outline
Pin tracks         M5 pins at x = 0.012 + 0.048 n um and M4 pins at
                   y = 0.012 + 0.048 n um from the origin
=================  ==========================================================

The macro is placed as drawn. Mirrored about the x axis it would face the
FEC decoder with its inputs, and mirrored about the y axis it would reverse
the lane order, which runs west to east on both long edges. An origin on a
multiple of 0.048 um in x and in y keeps every signal pin on the kit's M4
and M5 tracks.

The equalizer abuts the north edge and the FEC decoder the south edge. Each
long-edge pin is an M5 rectangle 0.024 um wide that reaches 0.5 um in from
the edge, over or under the tile that carries its lane (section 2). A
neighbour that abuts meets each pin with an M5 wire at the same x. A channel
that the chip leaves between the blocks is routed outside the outline, since
the macro obstructs M1 to M9, and its delay counts against the port budgets
of section 3.3.

Inside, the tiles fill a band from y = 6.48 um to y = 112.32 um (run P9).
The input port registers of each lane lie in the strip north of the band and
its output port registers in the strip south of it (design specification,
section 6).

2 Pin map
=========

2.1 Sides and layers
--------------------

The signal pins of the LEF of run P9 are listed below by edge. Spacing is
from pin centre to pin centre along the edge.

=====  =====  ========================================  ============  ===================
Edge   Layer  Ports                                     Pin (um)      Spacing (um)
=====  =====  ========================================  ============  ===================
North  M5     eq_data[767:0], eq_valid, clk, rst_n      0.024 x 0.5   0.144 to 0.240
                                                                      within a lane
South  M5     fec_data[767:0], fec_dec[127:0],          0.024 x 0.5   0.144 to 0.576
              fec_valid                                               within a lane
West   M4     pclk, presetn, psel, penable, pwrite,     0.5 x 0.024   1.248
              paddr[11:0], pwdata[31:0],
              prdata[31:0], pready, pslverr
East   M4     scan_en, scan_in[39:0], scan_out[39:0]    0.5 x 0.024   1.296
=====  =====  ========================================  ============  ===================

The least spacing on the long edges, 0.144 um, is three M5 tracks. The
supply pins are on M9 (section 6).

2.2 Lane and bit order
----------------------

Lane n carries bits [12n+11:12n] of ``eq_data`` and ``fec_data`` and bits
[2n+1:2n] of ``fec_dec``. Lane 0 is the westmost on both long edges, and
every bus rises in bit number from west to east over its whole length, so the
least significant bit of each lane is its westmost pin. On the south edge the
two decision bits of a lane lie east of its twelve data bits. Lanes 8T to
8T+7 lie over and under tile ``u_tileT``, about 5.8 um apart. The spans of
the pin centres in run P9 are listed below.

=======  ========  ===================  ===================  ===================
Tile     Lanes     Tile (x, um)         eq_data (x, um)      fec_data, fec_dec
                                                             (x, um)
=======  ========  ===================  ===================  ===================
u_tile0  0 to 7    12.960 to 60.426     14.124 to 56.844     14.124 to 59.292
u_tile1  8 to 15   108.000 to 155.466   109.164 to 151.884   109.164 to 154.332
u_tile2  16 to 23  162.432 to 209.898   163.596 to 206.316   163.596 to 208.764
u_tile3  24 to 31  216.864 to 264.330   218.028 to 260.748   218.028 to 263.196
u_tile4  32 to 39  335.664 to 383.130   336.828 to 379.548   336.828 to 381.996
u_tile5  40 to 47  390.096 to 437.562   391.260 to 433.980   391.260 to 436.428
u_tile6  48 to 55  444.528 to 491.994   445.692 to 488.412   445.692 to 490.860
u_tile7  56 to 63  539.568 to 587.034   540.732 to 583.452   540.732 to 585.900
=======  ========  ===================  ===================  ===================

The single pins and the order on the short edges are listed below (LEF of
run P9).

=====  =========================================  =============================
Edge   Pins                                       Place (um)
=====  =========================================  =============================
North  clk                                        x = 296.028
North  rst_n                                      x = 296.988
North  eq_valid                                   x = 297.948
South  fec_valid                                  x = 296.988
West   pclk, presetn, psel, penable, pwrite,      y = 7.116 (pclk) to 109.452
       paddr[0] to [11], pwdata[0] to [31],       (pslverr), in this order from
       prdata[0] to [31], pready, pslverr         the south
East   scan_en, then scan_in[k] and scan_out[k]   y = 7.164 (scan_en) to
       for k = 0 to 39                            110.844 (scan_out[39]), in
                                                  this order from the south
=====  =========================================  =============================

2.3 Tile
--------

The tile is a block of 47.466 x 105.840 um (LEF of run T6), placed N in
every copy. Lane i owns the i-th eighth of the tile's core width on both long
edges. On the north edge its twelve ``raw_data`` bits precede its twelve
``dly_data`` bits from west to east, and on the south edge its twelve
``out_data`` bits precede its two ``out_dec`` bits, each bus in rising bit
order. The tile's pins are listed below.

=====  =====  ===========================================  ============  ============
Edge   Layer  Ports                                        Pin (um)      Spacing (um)
=====  =====  ===========================================  ============  ============
North  M5     raw_data and dly_data by lane, with clk,     0.024 x       0.144 at
              rst_n and the word flags from x = 18.3 to    0.084         least
              29.2 um
South  M5     out_data and out_dec by lane, with           0.024 x       0.144 at
              out_valid at the centre                      0.084         least
West   M4     tile_index, cfg_*, acc_*, est_*, scan_en,    0.084 x       0.672 or
              scan_in, scan_out, from north to south       0.024         0.720
Area   M5     VDD and VSS supply straps, nine each, over   0.120 wide    5.4 pitch
              the whole height
=====  =====  ===========================================  ============  ============

3 Clocks
========

3.1 Clock pins
--------------

The two clocks enter as listed below (LEF of run P9).

=====  =========  ===============  ==================================  ========
Clock  Pin        Place (um)       Period in func                      Period
                                                                       in shift
=====  =========  ===============  ==================================  ========
clk    North, M5  x = 296.028      941.176 ps (1.0625 GHz)             10 ns
pclk   West, M4   y = 7.116        10 ns, asynchronous to clk          10 ns
=====  =========  ===============  ==================================  ========

Both modes carry 28 ps of setup and 8 ps of hold uncertainty, and 5% derates
early and late on cells and nets. ``clk`` drives the tiles, the SRAMs and the
top's own registers through one tree from the north pin. ``pclk`` drives the
APB block at the west end. The only crossings between the two are the commit
and snapshot handshakes and the two resets, each through a two-stage
synchronizer (design specification, section 4.1), so the chip may run the
clocks from unrelated sources.

3.2 Insertion delay and skew
----------------------------

The port budgets of section 3.3 count from the mean clock arrival at the
macro's registers, so the chip balances its own launching and capturing
registers against that arrival. The mean arrival after the clock pin, and
the port register skew, the largest distance of a port register's arrival
from the mean, are listed below for each corner and mode, from run P12 by
scripts/clock_arrival.tcl (``make checks-clocks``), which
reads the top with its eight tile copies and both sign-off runs' parasitics,
one mode and corner a session. The column over all registers takes in the
tiles' and the SRAMs' clock pins.

======  =====  ============  ==========  ===============  ============  ==========
Corner  Mode   clk mean at   clk port    clk, all         pclk mean     pclk port
               the top's     skew (ps)   registers, min   arrival (ps)  skew (ps)
               registers                 to max (ps)
               (ps)
======  =====  ============  ==========  ===============  ============  ==========
SS      func   518.0         38.4        396.7 to 592.5   193.3         12.7
SS      shift  518.0         38.4        396.7 to 592.5   193.3         12.7
TT      func   384.7         27.7        295.3 to 437.6   140.5         9.9
TT      shift  384.7         27.7        295.3 to 437.6   140.5         9.9
FF      func   309.4         21.0        237.9 to 350.5   111.2         8.3
FF      shift  309.4         21.0        237.9 to 350.5   111.2         8.3
======  =====  ============  ==========  ===============  ============  ==========

Each tile copy's registers spread by 78.5 to 78.6 ps at SS and 42.8 ps at FF,
since the tile clocks its input port registers early and its output port
registers late on leaves of their own, and the copies' means lie from
437.4 to 480.2 ps at SS. The six SRAM clock pins arrive from 396.7 to
463.2 ps at SS, ahead of the registers by the lead of the floorplan notes,
section 2.3. Release 1.1's top tree, of BUFx8 branches and BUFx4f leaves
for power, is 85 ps slower to the mean than release 1.0's (432.6 ps at
SS).

The sign-off command holds the port register skew to 5% of the period, which
is 47.1 ps for ``clk`` in func and 500 ps for ``clk`` in shift and for
``pclk``. Its clocks check of run P12 passes at all three corners, with the
widest ``clk`` port register skew 38.5 ps at SS against the mean of the
top's registers, the same as above within 0.1 ps. It counts 1,744 port
registers of ``clk``, the scan ports' retiming registers among them.

3.3 Budgets at the ports
------------------------

The budgets below are those of the committed SDC of both modes, which the
sign-off command holds to the specification's limits. Each counts from the
clock edge at the macro's mean register arrival (section 3.2). For an input,
max is the latest time after that edge at which the chip's data may still
change at the pin, and min the earliest. For an output, max is the time that
the chip's path from the pin to its capturing register may take with setup,
and min the least that it must take with hold taken off.

=====  ===  ======================================  ========================  ========
Clock  Dir  Ports                                   Max (ps)                  Min (ps)
=====  ===  ======================================  ========================  ========
clk    in   eq_data, eq_valid                       330                       0
clk    out  fec_data, fec_dec, fec_valid            380                       0
clk    in   scan_in[38:0], scan_en                  470.588 in func, 5,000    0
                                                    in shift
clk    out  scan_out[38:0]                          470.588 in func, 5,000    0
                                                    in shift
pclk   in   psel, penable, pwrite, paddr, pwdata    5,000                     0
pclk   out  prdata, pready, pslverr                 5,000                     0
pclk   in   scan_in[39], scan_en                    5,000                     0
pclk   out  scan_out[39]                            5,000                     0
=====  ===  ======================================  ========================  ========

Every input is timed as driven by a ``BUFx4_ASAP7_75t_L`` and every output
into 4 fF, so a weaker driver or a larger load at a pin is the chip's to
time. ``rst_n`` and ``presetn`` are asynchronous. The SDC bounds the path
from each to its synchronizer by one ``clk`` period (941.176 ps) and checks
no hold, so the chip may assert and release them at any time (section 4).

4 Resets
========

The chip drives two resets, ``rst_n`` for the core and ``presetn`` for the
APB block. Each is asserted asynchronously when low and released through a
two-stage synchronizer of its own domain, and each is also carried into the
other domain through a synchronizer (design specification, section 4.2). The
tiles' reset is driven inside the macro. The minimum low times, with both
clocks running, are listed below.

==========  ====================  ====================  ======================================
Reset       Driven by             Minimum low time      Reason
==========  ====================  ====================  ======================================
rst_n       Chip                  43 clk cycles         The APB block must see the core reset
                                  (4 pclk periods,      through its synchronizer and clear its
                                  40 ns)                requests, and the core must see the
                                                        cleared requests before it is released
presetn     Chip                  3 pclk periods        The core must see the APB reset and
                                  (30 ns)               clear its acknowledges before the APB
                                                        synchronizers are released
Tile rst_n  Top, two registers    3 clk cycles          A shorter reset within two cycles
            after the core's                            after raw_last leaves part of the cut
            synchronizer                                window in the next window's sum
                                                        (interface specification, section 2).
                                                        The 43 cycles of rst_n cover it.
==========  ====================  ====================  ======================================

4.1 Sequencing
--------------

No order is needed between the two resets. Either may be asserted alone, or
both together, at any time. Both clocks must run for the minimum times
above, since each reset reaches the other domain only through that domain's
clock. Either clock may stop outside a reset. A COMMIT or SNAPSHOT then waits
until ``clk`` runs again.

After ``rst_n`` rises, the core's synchronizer releases at the second
``clk`` edge, and the first word that the macro accepts at ``eq_data`` is the
one sampled at the sixth ``clk`` edge after the rise. Earlier words are
dropped and never reach ``fec_data``. ``fec_valid`` is low from the fourth
``clk`` edge after ``rst_n`` falls.

After ``presetn`` rises, ``pready`` stays low until the synchronized
``presetn`` is high. A transfer whose setup phase falls in that time waits
and is decoded at the first ``pclk`` edge after the release. A transfer in
progress when ``presetn`` falls is lost. If the master keeps it on the bus,
it is decoded anew at the first ``pclk`` edge after the release.

The core leaves every reset with the default configuration and keeps it
until the next commit. The APB staging registers keep their contents through
a core reset, so software applies its set again with one write to COMMIT
once STATUS reads 0.

4.2 A reset of one domain alone
-------------------------------

What each reset does, alone or with the other, is listed below (design
specification, section 4.2).

=============  ==============================================================
Reset          Effect
=============  ==============================================================
rst_n alone    The window counter, the delay-buffer flags, the accumulators,
               the estimator state, the tiles' estimates and every valid bit
               are cleared, and the core and tiles take the default set.
               Both core ends of both handshakes are held idle. The APB
               staging and ESTIMATE registers keep their contents. COMMIT and
               SNAPSHOT end with pslverr while the APB block sees the core in
               reset.
presetn alone  The APB registers take their reset values, and pready stays
               low while the synchronized presetn is low. The core keeps
               running with its applied set. A commit or snapshot not yet
               applied or taken is dropped, and both handshake ends are held
               idle.
Both           Both of the above.
=============  ==============================================================

5 APB
=====

The APB port on the west edge follows the AMBA APB protocol with wait states
and an error response, on ``pclk`` at 100 MHz. Its registers and every
response are specified in the interface specification (Tucana-MIC ports and
registers, sections 3 to 5). The register map is summarized below.

===============  ===============================  ======  ===================================
Offset           Registers                        Access  Contents
===============  ===============================  ======  ===================================
0x000            ENABLE                           RW      Canceller enable, bit 0
0x004 to 0x00C   THRESHOLD0 to THRESHOLD2         RW      Slicer thresholds t0 to t2, 12 bits
0x010 to 0x01C   LEVEL0 to LEVEL3                 RW      Ideal PAM4 levels, 12 bits
0x020, 0x024     GAIN_VALUE, GAIN_RATE            RW      Kalman gains Gv and Gr, Q0.12
0x028            COMMIT                           W       Hands the staged set to the core
0x02C            SNAPSHOT                         W       Takes a snapshot of the estimates
0x030            STATUS                           R       Core in reset, bit 0
0x034            HOLD                             RW      Estimate hold, bit 0
0x040 to 0x04C   ESTIMATE0 to ESTIMATE3           R       Estimate of each level at the last
                                                          snapshot, 16 bits
===============  ===============================  ======  ===================================

Software writes the staging registers and then COMMIT, and reads the
estimates by a write to SNAPSHOT followed by reads of ESTIMATE0 to
ESTIMATE3. An ordinary access completes in two ``pclk`` cycles with no wait
state. A write to COMMIT or SNAPSHOT holds the bus with wait states until the
core acknowledges it. A commit is acknowledged 48 ``clk`` cycles after the
set is applied at the next window boundary (design specification, section
3.2). A write to a read-only register, an access to an unmapped offset, and a
COMMIT or SNAPSHOT while the core is in reset end with ``pslverr`` and change
nothing. ``paddr[1:0]`` and ``pwdata[31:12]`` are ignored, and
``prdata[31:16]`` reads zero.

6 Power
=======

The macro has one supply pair, VDD and VSS, with its pins on M9 only. M8 and
M9 carry no signal (statement of work, Targets). The supply pins of the LEF
of run P9 are listed below.

=====  =======  ========  ====================================  ===============
Net    Stripes  Width     West edge of stripe k (x, um)         Extent (y, um)
=====  =======  ========  ====================================  ===============
VDD    27       1.600 um  13.48 + 21.6 k, for k = 0 to 26       1.071 to
                                                                117.729
VSS    27       1.600 um  10.28 + 21.6 k, for k = 0 to 26       1.071 to
                                                                117.729
=====  =======  ========  ====================================  ===============

The chip's grid must connect to every one of these stripes. The sign-off
command feeds each net at all 27 of its stripes at the ideal supply, so a
stripe that the chip leaves open, or feeds through a drop of its own, puts
the macro outside the figures below. The LEF obstructs M1 to M9 over the
whole outline, and the stripes are the chip's only way into the macro's grid.
Inside, they reach M8 straps at 13.5 um pitch, M7 at 10.8 um and M6 at
5.4 um, which join the tiles' M5 supply pins, the core's M5 straps and its
rails (floorplan notes, section 2.2).

The specification's static drop limit of 3% per rail is divided between
the levels, 1% inside the tile and 2% at the top from the M9 pins to the
tiles' supply pins. The two shares take the whole 3%, so the budget leaves
no share to the chip's grid between its supplies and the M9 pins, and any
drop there adds to the macro's. The drops measured at TT (0.70 V), with the
workload's activity and each SRAM taken at 2.5 mW, are listed below.

=====  =================================  =====  ==================  ======  ===================
Level  Fed at                             Share  VDD                 VSS     Run
=====  =================================  =====  ==================  ======  ===================
Tile   Its M5 pins, whole length          1%     0.218%              0.232%  T10, sign-off
Tile   The top's M5 to M6 vias            1%     0.188%              0.176%  P12 and T10,
                                                                             ``make checks-top``
Top    The M9 pins                        2%     1.587%              1.482%  P12, sign-off
Both   The M9 pins, tile at the vias      3%     1.78% at most                P12 and T10
=====  =================================  =====  ==================  ======  ===================

The measured drops thus leave 1.22% of the 3% unused at TT. The macro takes
125.6 mW at TT on the workload run (run P12), in which each tile counts with
the 8.03 mW of its own run (run T10) and the six SRAMs with 33.1 mW; without
the SRAMs it takes 92.4 mW (release 1.0: 134.5 and 101.3 mW).

7 Scan
======

The macro has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]`` at
the east edge. They shift with ``scan_en`` high in the shift mode, in which
``clk`` and ``pclk`` both run at 10 ns (100 MHz). Chain 4T+c runs through
chain c of tile ``u_tileT``. Chains 32 to 38 hold the top's own ``clk``
registers, cut west to east into equal parts, and chain 39 the APB block's
``pclk`` registers (interface specification, section 1). The chains of run
P12 are listed below, for T = 0 to 7; the lengths are those of release 1.0.

=============  =====  ============  ===================================  ========
Chains         Clock  Flip-flops    Contents                             Polarity
                      (shifts)
=============  =====  ============  ===================================  ========
4T             clk    614           612 of the tile, with                inverted
                                    tile_scan_in_q at the scan_in port
                                    and a retiming flip-flop at the
                                    scan_out port
4T+1 to 4T+3   clk    615           613 of the tile, with the same two   true
32 to 38       clk    770           768 of the top, with a retiming      true
                                    flip-flop at each port
39             pclk   201           The APB block                        inverted
=============  =====  ============  ===================================  ========

Polarity is that of the bit at ``scan_out`` against the bit shifted in, since
the scan flip-flops have only a QN output. A full load or unload takes 770
shift cycles, the length of the longest chain. The lengths were counted on
the final netlists of run P12 (top) and run T10 (tile, linked into every
copy) by the chain trace of the scan shift check
(verification plan, section 5.1). The trace follows each chain from its
``scan_in`` port through the SI pins of its flip-flops to its ``scan_out``
port, and ``make checks-top`` prints the same table. The shift simulation
of run P12 passed all 40 chains over 1,556 cycles. Both levels order
their chains along the built clock tree since release 1.1, so the order
of flip-flops inside a chain differs from release 1.0's.

``scan_en`` enters at the east edge beside the scan ports. It selects the
scan input of every scan flip-flop and is the test enable of every clock
gate. The SDC holds it at 0 in func and at 1 in shift, so no path from
``scan_en`` is timed in either mode, and its budgets in section 3.3 bound
nothing. The chip's test timing must settle ``scan_en`` at every scan
flip-flop and clock gate before the first clock edge after each change. The
scan inputs and outputs are timed in both modes at half the period of their
chain's clock, and the flip-flops beside the ports keep those paths short
for chains 0 to 38. The shift mode of run P12 has +312.9 ps of setup slack
at SS and +2.1 ps of hold slack at FF.

8 Estimates
===========

The kit's SRAM ``fakeram7_64x256`` has a typical timing view only. Both modes
of the SDC derate its cell delays by 10% each way (0.90 early, 1.10 late) at
every corner, and the top's Liberty views read the same SRAM view at all
three corners. Every figure of a path to or from an SRAM is therefore an
estimate. So are the power and the static drop, since the SRAM's power is
only what its view and the specification's 2.5 mW state. The figures that
rest on the SRAM view are listed below with their runs.

===========  ===================================================  ==========
Figure       Value                                                Run
===========  ===================================================  ==========
Setup        +81.9 ps at SS in func, worst SRAM path, from an     P9
             ingress register to an SRAM's ce_in
Hold         +13.9 ps at FF in func, worst SRAM path, from an     P9
             ingress register to an SRAM's wd_in
Clock lead   80 ps of the SRAM clock over its nearest register    P9, flow
             leaf, set toward the view's 50 ps hold on the        setting
             write inputs
Power        125.6 mW at TT on the workload                       P12
Drop         VDD 1.587%, VSS 1.482% at the top                    P12
===========  ===================================================  ==========

The input and output port registers lie in the strips and the APB block
registers its outputs (design specification, section 2, and interface
specification, section 3), so no SRAM lies on a port path, and the port
timing and the arcs of the Liberty views do not rest on the SRAM view.

9 Views
=======

``make handoff`` builds both levels from the committed files and collects
their views under build/handoff/mic_tile/ and build/handoff/tucana_mic/. The
views are listed below.

================  ==========================================  ====  ====
View              Contents                                    Tile  Top
================  ==========================================  ====  ====
GDS               Final layout                                yes   yes
LEF               Abstract with outline, pins and the         yes   yes
                  obstruction of every routing layer
Liberty           slow (SS, 0.63 V, 100 C), typical (TT,      yes   yes
                  0.70 V, 25 C) and fast (FF, 0.77 V, 0 C),
                  one corner a session, VDD and VSS as
                  supply pins
Netlist           Final Verilog netlist that the sign-off     yes   yes
                  run timed, with the scan chains and the
                  ECO
SPEF              SS with max RC, FF with min RC, and         yes   yes
                  typical, from the sign-off run
Slice placement   mic_tile_slices.tcl, which reads            yes   no
                  slice_map.tsv beside itself
SDC               func and shift at each corner, as           yes   yes
                  stand-alone numbers
================  ==========================================  ====  ====

The Liberty views are written from the final database and its parasitics,
with constraints that hold the clocks alone and leave ``scan_en`` free, so
that they carry the arcs of both modes. Port drivers, loads and derates are
left out for the chip to add. The tile's views, which the top's flow and
sign-off read for the eight copies, are tables over the transition at each
pin: each input's setup and hold over the clock and data transitions (20
to 180 ps and 10 to 600 ps), each clock to output arc over the clock
transition and the load. Their setup and hold values carry the on-chip
variation derate of the tile's own paths (0.95 early, 1.05 late, as the
top's constraints set it), since a derate set at the top scales delay arcs
only. The slow view's clock to output arcs are the late arrivals and the
typical and fast views' the early ones. The top's views are the tool's own:
each input has one setup and one hold value, at zero transition and
without the derate, and each clock to output arc is the late arrival at
zero clock transition. ASAP7 has one set of RC rules, and the SS, TT
and FF extractions of the sign-off runs of P9 and T6 are the same file byte
for byte. The hand-off SDC turns each budget against the mean register
arrival into a plain delay against the clock pin at that corner, so that it
reads without the sign-off command's Tcl procedures. The views stage writes
VDD and VSS as signal pins; scripts/handoff_liberty.py writes the hand-off
copy with them as supply pins and leaves every other line as it was.
scripts/handoff_check.tcl reads every view back (the LEF with the kit's
technology LEF, the Liberty, the netlist linked against them, each SPEF and
each SDC on the netlist) and fails on any unmatched object; runs/handoff.rst
holds its last log excerpt.

The commands that rebuild the views are listed below.

=====================  ======================================================
Command                Does
=====================  ======================================================
``make signoff``       Both levels from RTL to GDS and their views, the
                       sign-off command on each, and the project's own
                       checks, in several hours outside CI.
                       ``SIGNOFF_FLAGS=--record`` adds the figures to
                       runs/signoff.csv.
``make handoff``       The views of both levels, built as for sign-off and
                       collected under build/handoff/
``make checks-top``    The top's own checks, among them the scan chain table
                       of section 7 and the tile's drop fed at the top's vias
=====================  ======================================================

10 Open items
=============

The items that stay open are listed below with their figures and reasons.

==  ================================  ============================  =============================
No  Item                              Figure                        Reason
==  ================================  ============================  =============================
1   SRAM paths are estimates          Timing of the SRAM paths      The SRAM has a typical view
                                      rests on a derated typical    only, derated 10% each way
                                      view (P12)                    (section 8)
2   Hold at the top, read flat        +2.07 ps at FF inside the     The thinnest hold of the
                                      top, +6.72 ps inside a tile   macro; sign-off reads the
                                      copy (P12 with eight copies   same +2.1 ps on the same
                                      of T10)                       path
3   Hold cells at the top             1,690 delay cells (P12;       The eq_data inputs have 0 ps
                                      release 1.0 4,382), against   of minimum input delay
                                      the recovery goal of 600      (floorplan notes, section
                                                                    2.4); stands in
                                                                    signoff/pending
4   Estimate latency seen at the      28 cycles, worst of 888       A broadcast one cycle later
    ports                             window and tile pairs         uses the specification's
                                                                    spare cycle and still reads
                                                                    28 (verification plan,
                                                                    section 3.2)
5   Surviving mutants                 Tile control 18 of 20, top    Reasons in the verification
                                      control 17 of 20              plan, section 4.3
6   Liberty supply pins               VDD and VSS are signal pins   The hand-off copies carry
                                      in the views stage's          them as supply pins
                                      Liberty                       (section 9)
==  ================================  ============================  =============================

11 Release 1.2
==============

Release 1.2 adds the estimate hold register HOLD to release 1.1 as an
engineering change on release 1.1's routed top (run record
runs/eco_hold.rst). The tiles, the outline, the pins and the power grid are
those of release 1.1, and the macro takes release 1.1's slot as it is. The
changes that chip integration sees are listed below.

==================  =========================================================
Item                Release 1.2
==================  =========================================================
APB                 HOLD at offset 0x034, read and write, bit 0, reset 0
                    (interface specification, section 4). Release 1.1
                    answered 0x034 with ``pslverr``. ENABLE and every other
                    register keep their release 1.1 meaning.
Function            A committed HOLD of 1 with the enable 1 freezes the four
                    estimates, and the tiles keep subtracting the held
                    beat (design specification, sections 3.4 to 3.6)
Scan                Chain 34 carries 771 flip-flops and ends inverted,
                    chain 35 carries 773 and ends inverted, and chain 39
                    carries 202 and ends true. Every other chain is as in
                    section 7. A full load or unload takes 773 shifts.
Views               GDS, LEF, Liberty, netlist, SPEF and SDC of the ECO
                    database under build/handoff/tucana_mic_hold/, with the
                    macro's own name tucana_mic
LEF                 Equal to release 1.1's in outline, pins and
                    obstructions (checked by scripts/lef_dropin.py in
                    ``make handoff``)
Timing and power    Section 11.1
==================  =========================================================

The added scan flip-flops each follow their register group's enable
flip-flop in that flip-flop's chain, so the HOLD register of the APB block
joins the ``pclk`` chain 39 and the four core copies join chains 34 and 35
of ``clk``. Each added flip-flop inverts the bit, as every scan flip-flop
does, so those three chains change polarity.

11.1 Timing and power
---------------------

The ECO keeps release 1.1's timing and power. The figures of run E2, the
ECO of release 1.2's release build on the rebuilt release 1.1 top (run
P13), are listed below against P12, release 1.1's own top, and P13.

======================================  =============  =============  =============
Figure                                  P12            P13            E2
======================================  =============  =============  =============
Setup slack, func SS                    +20.42 ps      +18.61 ps      +19.26 ps
Hold slack, func FF                     +2.07 ps       +1.62 ps       +1.62 ps
Port register skew, clk, SS             38.5 ps        42.6 ps        42.7 ps
Clock slew, TT                          48.7 ps        44.1 ps        44.1 ps
Power, TT, workload, with macros        125.58 mW      125.58 mW      125.59 mW
Static IR drop, VDD                     1.587%         1.587%         1.587%
======================================  =============  =============  =============

The HOLD register is a ``pclk`` port register, since it takes
``pwdata[0]``. Its clock arrives 66.1 ps before the mean of the ``pclk``
port registers at SS in E2, within the 500 ps that ``pclk`` allows, so the APB
budgets of section 3.3 stand.

12 Release 1.3
==============

Release 1.3 is the block's next full implementation, built from RTL with
the HOLD register in its main line, and the base on which later revisions
change metal and vias only (run record runs/release_1_3.rst). Its function,
outline, pins, pin order, clocks, modes and port budgets are those of
release 1.2, so the macro takes release 1.2's slot as it is. The changes
that chip integration sees are listed below.

==================  =========================================================
Item                Release 1.3
==================  =========================================================
LEF                 Equal to release 1.2's in outline, pins and
                    obstructions, which ``make handoff`` checks against
                    released/tucana_mic_1_2.lef (scripts/lef_dropin.py)
APB and function    As release 1.2 (section 11)
Spare cells         32 groups at the top and 10 in each tile copy, 112
                    groups of 24 cells, 2,688 cells in all (floorplan
                    notes, section 3), inside the outline and on no port.
                    Their instances and tie nets are named spare_NN_*, the
                    tile's inside each tile copy. Every input is tied to
                    the group's own tie cells and every output is open
Clocks              The spare flops, clock gates and leaf buffers have
                    their clock pins tied low, so they load no clock tree
                    and the clock pins' loads are those of the tree
Scan                The spare flops lie on no chain. The chains are
                    stitched anew by place, so their lengths are those
                    that the release record lists
Test                The spares' inputs are tied and their outputs unread,
                    so their faults cannot be tested; fault coverage at
                    the chip counts them as untestable
Later revisions     A revision on release 1.3 hooks up spare cells by
                    metal and via changes alone. It starts from the
                    release build's final databases, which
                    released/release_1_3.sha256 names by sha256 and
                    ``make base-check`` compares with a build
==================  =========================================================

The timing, power and view figures of release 1.3 come from its release
build, which has not yet ended; this section gives them when it has.
