.. ===========================================================================
.. interface.rst  Tucana-MIC ports and registers
.. ===========================================================================

==================================
Tucana-MIC ports and registers
==================================

This document specifies what is seen at every port and register of
``tucana_mic`` and ``mic_tile``. Cycle numbers and arithmetic follow the
design specification. It covers releases 1.1, 1.2 and 1.3, which have the
same ports and whose tiles have the same function. Release 1.2 added the
HOLD register at 0x034 and release 1.3 carries it, and the text names release
1.1 wherever it differs.

1 Top ports
===========

Lane n uses bits [12n+11:12n] of a data bus and [2n+1:2n] of a decision bus.
Lane 0 is the westmost on both long edges. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output drives 4 fF. The ports of
``tucana_mic`` are listed below.

==================  =====  ====  =======  ====================================
Port                Dir    Bits  Edge     Function
==================  =====  ====  =======  ====================================
clk                 in     1     north    Core clock, 941.176 ps
rst_n               in     1     north    Core reset, low, asynchronous assert
eq_data             in     768   north    Equalized samples, 64 lanes
eq_valid            in     1     north    Word valid
fec_data            out    768   south    Corrected samples
fec_dec             out    128   south    Decisions, 2 bits a lane
fec_valid           out    1     south    Word valid, eq_valid delayed 48
pclk                in     1     west     APB clock, 10 ns
presetn             in     1     west     APB reset, low, asynchronous assert
psel                in     1     west     APB select
penable             in     1     west     APB enable
pwrite              in     1     west     APB write
paddr               in     12    west     APB byte address
pwdata              in     32    west     APB write data
prdata              out    32    west     APB read data
pready              out    1     west     APB ready
pslverr             out    1     west     APB error
scan_en             in     1     east     Scan shift enable
scan_in             in     40    east     Scan chain inputs
scan_out            out    40    east     Scan chain outputs
==================  =====  ====  =======  ====================================

Scan chain 4T+c of the top runs through chain c of tile ``u_tileT``. Chains
32 to 38 are the top's own ``clk`` chains and chain 39 its ``pclk`` chain. In
the RTL the top's own scan outputs are tied low; chains are stitched after
synthesis. Every ``clk`` chain (0 to 38) starts on a retiming flip-flop
beside its ``scan_in`` port and ends on one beside its ``scan_out`` port,
which add two shift cycles to the chain. For the tile chains (0 to 31) the
first is the RTL's register ``tile_scan_in_q``, so that the tiles' scan
inputs match between RTL and layout; the scan stage adds the others. Scan
flip-flops invert (SDFH has only QN), so the polarity of a chain follows
from its cells. The scan shift simulation traces each chain's length and
polarity from the netlist.

``fec_data`` and ``fec_dec`` are zero in every cycle in which ``fec_valid``
is low.

2 Tile ports
============

Every tile input and output is registered at the tile edge. The ports of
``mic_tile`` are listed below.

=================  ====  ====  ======  =======================================
Port               Dir   Bits  Edge    Function
=================  ====  ====  ======  =======================================
clk                in    1     north   Core clock
rst_n              in    1     north   Synchronous reset, low
tile_index         in    3     west    Tile number T, tied at the top
raw_data           in    96    north   Raw samples, lanes 8T to 8T+7
raw_valid          in    1     north   Raw word valid
raw_last           in    1     north   Raw word at window position 15
dly_data           in    96    north   Delayed samples
dly_valid          in    1     north   Delayed word valid
dly_first          in    1     north   Delayed word at window position 0
dly_change         in    1     north   First delayed word of a new set
cfg_threshold      in    36    west    t2, t1, t0 (t0 in bits 11:0)
cfg_level          in    48    west    Levels 3 to 0 (level 0 in bits 11:0)
cfg_enable         in    1     west    Canceller enable
cfg_change         in    1     west    Load strobe for the set
acc_sum            out   20    west    Window error sum of one level
acc_count          out   8     west    Window sample count of one level
acc_valid          out   1     west    Bus valid, four cycles a window
est_value          in    16    west    Estimate, Q4
est_level          in    2     west    Level of est_value
est_valid          in    1     west    Estimate valid
out_data           out   96    south   Corrected samples
out_dec            out   16    south   Decisions
out_valid          out   1     south   Output word valid
scan_en            in    1     west    Scan shift enable
scan_in            in    4     west    Scan chain inputs
scan_out           out   4     west    Scan chain outputs
=================  ====  ====  ======  =======================================

The tile loads ``cfg_threshold``, ``cfg_level`` and ``cfg_enable`` into its
front-end set at every edge at which ``cfg_change`` is high or its registered
reset is active. The top holds the default set on these ports while the core
is in reset. ``acc_*`` carries level 0 to 3 of one window in four consecutive
cycles with ``acc_valid`` high, level 0 in cycle 7 of the estimator path.
``acc_sum`` and ``acc_count`` are zero while ``acc_valid`` is low.
``out_data`` and ``out_dec`` are zero while ``out_valid`` is low.

A tile reset holds ``rst_n`` low for at least three ``clk`` cycles. A reset
of one or two cycles that falls within two cycles after ``raw_last`` leaves
part of the cut window in the next window's ``acc_sum`` (bench run
tile_resets, reset lengths 1 to 8 at eight offsets). The top's core reset
lasts at least 43 cycles. A window's estimates arrive after the previous
window's ``dly_first`` and no later than two cycles before its own. The tile
takes words and estimates from the second cycle in which ``rst_n`` is high,
and the estimates of the first window after a reset arrive from then on.

3 APB protocol
==============

The APB port follows the AMBA APB protocol with wait states and error
response. Outputs are registered. For an ordinary register the APB block
decodes the setup phase and raises ``pready`` in the first access cycle,
so the transfer takes two ``pclk`` cycles. ``prdata`` holds read data in the
ready cycle of a read that ends without ``pslverr`` and is zero in every
other cycle. ``paddr`` bits 1 and 0 are ignored.

The APB block is idle between transfers. At a ``pclk`` edge at which
``psel`` is high, the block is idle and the synchronized ``presetn`` is high,
it decodes the transfer, usually in its setup phase:

* An ordinary access loads ``pready`` high, with ``pslverr`` and ``prdata``,
  and performs a write at this edge.
* A write of COMMIT or SNAPSHOT while the APB view of the core reset is low
  loads ``pready`` and ``pslverr`` high.
* Otherwise a write of COMMIT or SNAPSHOT toggles its request and the block
  waits. At the first later edge at which the synchronized acknowledge equals
  the request, it loads ``pready`` high (for a snapshot it also loads the
  ESTIMATE registers). At the first later edge at which the APB view of the
  core reset is low, it loads ``pready`` and ``pslverr`` high and returns the
  request to idle.

Where both happen at one edge, the core reset wins and ``pslverr`` is
returned.

At the edge at which ``psel``, ``penable`` and ``pready`` are all high the
transfer completes: ``pready``, ``pslverr`` and ``prdata`` return to zero and
the block is idle again.

From the first ``pclk`` edge after ``presetn`` falls until the
synchronized ``presetn`` is high again, ``pready`` stays low and no transfer
is accepted. A transfer whose setup phase falls in that time waits
and is decoded at the first edge after the release. A transfer that is in
progress when ``presetn`` falls is lost. If the master keeps it on the bus,
it is decoded anew at the first edge after the release.

4 Registers
===========

Registers are 32 bits wide. Fields are right-aligned, and unused bits read
zero and are ignored on write. The register map is listed below.

=======  ===========  ======  ========  =====================================
Offset   Name         Access  Reset     Fields
=======  ===========  ======  ========  =====================================
0x000    ENABLE       RW      0         [0] canceller enable
0x004    THRESHOLD0   RW      0xC00     [11:0] t0, two's complement
0x008    THRESHOLD1   RW      0x000     [11:0] t1
0x00C    THRESHOLD2   RW      0x400     [11:0] t2
0x010    LEVEL0       RW      0xA00     [11:0] level 0
0x014    LEVEL1       RW      0xE00     [11:0] level 1
0x018    LEVEL2       RW      0x200     [11:0] level 2
0x01C    LEVEL3       RW      0x600     [11:0] level 3
0x020    GAIN_VALUE   RW      0x400     [11:0] Gv, Q0.12
0x024    GAIN_RATE    RW      0x040     [11:0] Gr, Q0.12
0x028    COMMIT       W       0         Any write hands the set to the core
0x02C    SNAPSHOT     W       0         Any write takes an estimate snapshot
0x030    STATUS       R       0         [0] core in reset, as the APB block
                                        sees it
0x034    HOLD         RW      0         [0] estimate hold, from release 1.2
0x040    ESTIMATE0    R       0         [15:0] E of level 0 at the snapshot
0x044    ESTIMATE1    R       0         [15:0] E of level 1
0x048    ESTIMATE2    R       0         [15:0] E of level 2
0x04C    ESTIMATE3    R       0         [15:0] E of level 3
=======  ===========  ======  ========  =====================================

The staging registers (0x000 to 0x024) are the APB block's copy. A write
changes nothing in the core until a commit. COMMIT and SNAPSHOT read zero,
and the ESTIMATE registers read the values of the last snapshot. Reset values are those of ``presetn``; ``rst_n`` changes no APB
register.

HOLD is a staging register as well, at an offset of its own. A commit hands
it to the core with the rest of the set, and the core applies it as the
design specification states in sections 3.4 to 3.6. A read of HOLD returns
the staging copy, not the one that the core applies. In release 1.1 offset
0x034 is unmapped. In every release bits 31 to 1 of ENABLE are ignored on
write and read zero, so no write of ENABLE sets HOLD.

The response to each kind of access is listed below.

=============================================================  =========================  ========
Access                                                         Wait states                pslverr
=============================================================  =========================  ========
Read or write of a staging register                            0                          0
Read or write of 0x034 (HOLD), releases 1.2 and 1.3            0                          0
Read or write of 0x034, release 1.1                            0                          1
Read of COMMIT, SNAPSHOT, STATUS, ESTIMATEn                    0                          0
Write of STATUS or ESTIMATEn                                   0                          1
Read or write of an unmapped offset                            0                          1
Write of COMMIT or SNAPSHOT, core running                      until acknowledged         0
Write of COMMIT or SNAPSHOT, core in reset at the setup phase  0                          1
Write of COMMIT or SNAPSHOT, core reset seen while waiting     until seen, then 1 cycle   1
=============================================================  =========================  ========

A write that ends with ``pslverr`` changes no register. A COMMIT or
SNAPSHOT that ends with ``pslverr`` has no effect in the core.

5 Requests that meet
====================

The outcome wherever two requests can meet on one resource is listed below.

==================================================================  ==============================
Case                                                                Outcome
==================================================================  ==============================
Commit while a window is in the delay buffer with the previous set  The set applies at the next
                                                                    window boundary at the front
                                                                    end and with that window's
                                                                    first word at the back end.
                                                                    Windows in flight keep their
                                                                    set at both ends.
Second commit right after the first                                 Cannot overtake: the first is
                                                                    acknowledged only after its
                                                                    change flag has reached every
                                                                    tile's back end, and the APB
                                                                    bus is stalled until then.
Staging write while a commit waits                                  Cannot happen: the bus is
                                                                    stalled.
Snapshot request against an estimate update                         The snapshot is taken after
                                                                    the next complete level 3
                                                                    update, so it holds one
                                                                    window at any request phase.
Read of ESTIMATEn against a snapshot                                Cannot happen: the bus is
                                                                    stalled until the copy.
rst_n falls during a commit or snapshot                             pslverr once the APB block
                                                                    sees the core reset; the set
                                                                    is not applied or the
                                                                    snapshot not taken, unless the
                                                                    apply or the snapshot edge
                                                                    came first.
rst_n falls after an apply, before the acknowledge                  The apply stands until the
                                                                    reset clears it to the
                                                                    default; pslverr is returned.
presetn falls during a commit or snapshot                           The transfer is lost; the core
                                                                    drops the request if it has
                                                                    not applied it yet. A set
                                                                    whose apply edge, or a
                                                                    snapshot whose edge, is no
                                                                    later than the clk edge that
                                                                    loads the core view of the
                                                                    APB reset low is applied or
                                                                    taken.
A transfer in the first cycle after presetn ends                    Wait states until the
                                                                    synchronized presetn is high.
A word at eq_data in the first cycles after rst_n ends              Words before the sixth edge
                                                                    after the rise are dropped
                                                                    and never reach fec_data.
Commit of HOLD while windows are in the estimator                   Each window's update uses the
                                                                    HOLD that sliced it. The first
                                                                    window sliced with the new
                                                                    HOLD is the first to hold or
                                                                    to track again.
Snapshot while HOLD is applied                                      The snapshot holds the held
                                                                    estimates, the four levels of
                                                                    one window.
rst_n falls while HOLD is applied                                   The applied HOLD returns to 0.
                                                                    The staging HOLD keeps its
                                                                    value, and the next commit
                                                                    applies it again.
presetn falls while HOLD is applied                                 The staging HOLD returns to 0.
                                                                    The applied HOLD stays in
                                                                    force until the next commit,
                                                                    which applies the staging set
                                                                    as it then stands.
==================================================================  ==============================
