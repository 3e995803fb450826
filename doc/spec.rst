.. ===========================================================================
.. spec.rst  Tucana-MIC design specification
.. ===========================================================================

==================================
Tucana-MIC design specification
==================================

Tucana-MIC is the multipath interference canceller of one 800G PAM4 optical
lane. It takes 64 equalized 12-bit samples per cycle at 1.0625 GHz, estimates
the slowly varying interference beat at each of the four PAM4 levels, and
subtracts the interpolated beat from every sample before the final slicer.
It is hardened on ASAP7 as one macro of two levels: the top ``tucana_mic``,
which holds the six delay-buffer SRAMs, the estimator and every port, and
eight copies ``u_tile0`` to ``u_tile7`` of the tile ``mic_tile``, hardened
once. Tile ``u_tileT`` owns lanes 8T to 8T+7.

This document is the plan of record. The ports and registers are specified in
the interface specification, and the review findings in the design review.
It covers releases 1.1, 1.2 and 1.3. Release 1.2 added the estimate hold
(sections 3.4 to 3.6) to release 1.1 as an engineering change on its routed
top. Release 1.3 carries the hold in its own RTL, so its function is that of
release 1.2. The tile's function is the same in all three releases. Text that
names no release holds for all three, apart from HOLD, which release 1.1
lacks.

1 Function
==========

1.1 Data flow
-------------

Samples arrive as 64 lanes of 12-bit two's complement words with one valid
bit for the whole word. The top registers each word at its pins and sends it
two ways: to the delay buffer, and to the tiles as raw samples. A free-running
counter cuts time into windows of 16 cycles. Window positions count cycles,
valid or not.

On the raw samples each tile slices every valid sample against three
thresholds, forms the error against the ideal level of the decision, and sums
the errors and counts the samples of each level over the window. The top adds
the eight tiles' sums and counts, forms the mean error of each level and runs
a steady-state Kalman update of the beat value and rate, one level a cycle.
The new estimate of each level is broadcast to every tile.

The delay buffer holds each word for L = 37 cycles, so that the symbols of
window k reach the tiles once the estimate E(k) of that window is known. For
each delayed sample the tile interpolates the beat of all four levels between
E(k-1) and E(k), slices the sample with a preliminary decision, subtracts the
beat that this decision selects, saturates, and slices again. The output is
the corrected sample and its 2-bit decision on every lane.

1.2 Number formats
------------------

The formats below are used throughout. Q-notation gives the fraction bits.

===========================  ======  ===========  =====================================
Quantity                     Bits    Fraction     Range
===========================  ======  ===========  =====================================
Sample, level, threshold     12      0            -2048 to 2047, two's complement
Error                        13      0            -4095 to 4095
Tile window sum              20      0            exact, at most 128 samples
Tile window count            8       0            0 to 128, unsigned
Reduced sum                  23      0            exact, at most 1024 samples
Reduced count                11      0            0 to 1024, unsigned
Mean, estimate, beat value   16      4            -2048 to 2047.9375 sample LSB
Beat rate                    16      8            per window, -128 to 127.996
Innovation                   17      4            exact
Gain                         12      12           0 to 4095/4096, unsigned
Interpolated beat            27      14           exact, before rounding
===========================  ======  ===========  =====================================

1.3 Rounding and saturation
---------------------------

Every narrowing rounds half up, that is toward plus infinity at exactly one
half, and then saturates to the range of the result. With ``>>>`` an
arithmetic right shift and ``sat_N`` a clamp to N-bit two's complement, the
narrowing of a value X by S bits is ``sat_N((X + 2^(S-1)) >>> S)``. Division
is written out in section 1.5. No other operation narrows.

1.4 Slicing and front end
-------------------------

A slice of sample x against thresholds t0, t1 and t2 is the count of
thresholds that x reaches::

   slice(x) = (x >= t0) + (x >= t1) + (x >= t2)

so the decision is 0 to 3 even when the thresholds are not in order. Level 0
is the lowest. The error of a valid raw sample x is ``e = x - level[slice(x)]``
(13 bits, exact).

For each window and level the tile forms the sum of the errors and the count
of the valid samples of its eight lanes whose decision is that level. Invalid
samples add nothing. Since the front end slices raw samples, the beat is
removed fully only while beat and noise leave every raw sample in its own
level's slice.

1.5 Estimator
-------------

For each level the top keeps a value v (Q4) and a rate r (Q8, per window).
With S the reduced sum and N the reduced count of the level in window k, and
Gv and Gr the value and rate gains, the update is:

=========================  ==================================================
Step                       Definition
=========================  ==================================================
Mean                       ``m = sat16(floor((32*S + N) / (2*N)))``, the
                           half-up rounding of 16*S/N, floor toward minus
                           infinity
Prediction                 ``vp = sat16(v + ((r + 8) >>> 4))``
Innovation                 ``i = m - vp`` (17 bits, exact)
Value                      ``v' = sat16(vp + ((Gv*i + 2048) >>> 12))``
Rate                       ``r' = sat16(r + ((Gr*i + 128) >>> 8))``
=========================  ==================================================

A level with N = 0 keeps v and r unchanged (v' = v, r' = r). While the
estimator's enable is low, v' = 0 and r' = 0 for every level, whatever N is.
The estimate of the level for window k is E(k) = v'. After a core reset every
v and r is 0, and each tile holds E = 0 for every level.

From release 1.2 on, the update of window k also takes the hold field HOLD
of the set that sliced window k. With enable 1 and HOLD 1 every level keeps v
and r unchanged, as a level with N = 0 does, so E(k) = E(k-1) for every
level. With enable 0, v' = 0 and r' = 0 whatever HOLD is. With HOLD 0 the
update is that of release 1.1.

1.6 Interpolation, select and subtract
--------------------------------------

The symbol on global lane n (0 to 63) in the cycle at position c (0 to 15) of
window k has position p = 64c + n. For level l, with D = E(k) - E(k-1) (17
bits), the interpolated beat in Q14 is::

   B(l, p) = 1024 * E(k-1) + D * (p + 1)

which is E(k-1) + D(p+1)/1024 in estimate units. Each tile has
``INTERP_POINTS`` = P interpolation points. Lane i (0 to 7) of tile T uses
point j = floor(iP/8), whose lane index is the lowest lane of that group,
i_j = ceil(8j/P), so the beat of every lane of the group is computed at
p = 64c + 8T + i_j. With P = 8 each lane has its own point.

The preliminary decision of the delayed sample x is d0 = slice(x), with the
back-end thresholds (section 3.2). The beat of level d0 is rounded to the
sample scale, ``b = (B(d0, p) + 8192) >>> 14`` (13 bits, -2048 to 2048),
and the corrected sample is::

   y = enable ? sat12(x - b) : x

with the back-end enable. The output decision is slice(y), with the same
thresholds. An invalid cycle leaves the output data and decision at zero.

1.7 Sizing parameter
--------------------

``INTERP_POINTS`` of ``mic_tile`` accepts 2 to 8 and is set as the default of
the parameter, never overridden at instantiation. Throughput is 64 symbols a
cycle at every value. The value is 5, chosen from the first synthesis
(section 8).

2 Pipeline and latency
======================

2.1 Cycle reference
-------------------

Cycles are counted in rising edges of ``clk``. The register that samples
``eq_data`` at edge t holds that word in cycle t+1; its input register is
register 1 of the word. A window's last cycle is the cycle whose word sits at
position 15; latencies of the estimator count from the eq_data cycle of that
word, which is cycle 0 in the tables below.

2.2 Estimator path
------------------

The estimator path of window k runs as follows. The cycle is the one in which
the named register holds the value for level 0; levels 1 to 3 follow one
cycle apart from the accumulator bus onwards.

======================================================  =======  ===========
Register                                                Cycle    Unit
======================================================  =======  ===========
Input port register (last word of window k)             1        ingress
Tile raw-sample register                                2        tile
Slice and error                                         3        tile
Lane sums by level, first half                          4        tile
Lane sums by level, whole tile                          5        tile
Window accumulators (whole window)                      6        tile
Accumulator bus register, level 0                       7        tile
Reduction, pairs of tiles                               8        reduce
Reduction, fours                                        9        reduce
Reduction, all eight                                    10       reduce
Estimator stages 1 to 8                                 11-18    kalman
Estimate register E(k), level 0                         19       kalman
Broadcast register 1                                    20       top
Broadcast register 2                                    21       top
Tile estimate register, level 0                         22       tile
Tile estimate register, level 3                         25       tile
Pending estimate and difference, level 3                26       tile
Interpolation offsets, level 3                          27       tile
E(k) in use for the first symbol of window k            28       tile
======================================================  =======  ===========

Each window's accumulators pass the bus in four consecutive cycles, level 0
first. The estimator's eight stages are the mean set-up, four division
stages, the innovation, the gain partial products (each gain in three 4-bit
digits) and their sum. A window's estimate is in use 28 cycles after its
last cycle, at the limit of 28; its level 3 offsets are ready one cycle
earlier.

2.3 Sample path
---------------

A word that the input register holds in cycle u is written to the delay
buffer at the edge that ends cycle u and read L = 37 cycles later. The
registers after the read are as follows.

======================================================  =================
Register                                                Cycle of the word
======================================================  =================
Input port register                                     u
SRAM read data                                          u + L + 1
Bank select register                                    u + L + 2
Distribution register                                   u + L + 3
Ingress-strip register (tile ``dly_*`` ports)           u + L + 4
Tile delayed-sample register                            u + L + 5
Tile interpolation register                             u + L + 6
Tile subtract register                                  u + L + 7
Tile re-slice register                                  u + L + 8
Tile output register (tile ``out_*`` ports)             u + L + 9
Output port register (``fec_*``)                        u + L + 10
======================================================  =================

With eq_data sampled at edge t the input register holds the word in cycle
u = t + 1, so the word leaves at ``fec_*`` in cycle t + L + 11 = t + 48. The
latency from a symbol at eq_data to its decision at fec_dec is 48 cycles,
against the limit of 52, for every symbol. ``fec_valid`` is ``eq_valid``
delayed by the same 48 cycles.

The first symbol of window k is at eq_data 15 cycles before the window's last
cycle and reaches the tile's delayed-sample register in cycle
-15 + L + 6 = 28, the cycle at which E(k) is in use. L is odd, so each SRAM
is written or read in a cycle, never both.

2.4 Estimate hand-over in the tile
----------------------------------

A broadcast estimate is loaded into the tile's estimate register and, one
cycle later, into the pending register of its level with its fresh bit set,
together with the difference to the current estimate of that level. One
cycle later the interpolation offsets of that level are formed from the
difference. When the delayed-sample register holds a word with ``dly_first``
set, the tile moves current to previous and pending to current for every
level, clears the fresh bits and starts the interpolation of the new window
from these values. The tile therefore needs level 3 of E(k) at its ``est_*``
ports at least two cycles before ``dly_first`` of window k is at its
``dly_*`` ports. An RTL assertion checks at every swap that all four fresh
bits are set, once the tile's reset has held for eight cycles; a random
start of a gate-level simulation can give a shorter false reset.

3 Configuration
===============

3.1 Register set
----------------

The configuration set is the three thresholds, the four levels, the value and
rate gains and the enable, and from release 1.2 on also HOLD. The APB block
holds a staging copy, written by software. A write to COMMIT hands the
staging copy to the core, which applies it at a window boundary. The core
leaves every core reset with the default set and keeps it until the next
commit. An APB reset alone leaves the applied set in force (section 4.2).

=================  ===========================================
Field              Default
=================  ===========================================
Thresholds t0..t2  -1024, 0, 1024
Levels 0..3        -1536, -512, 512, 1536
Value gain Gv      1024 (0.25)
Rate gain Gr       64 (1/64)
Enable             0
HOLD               0, from release 1.2 on
=================  ===========================================

3.2 Commit
----------

A commit is a toggle handshake from ``pclk`` to ``clk``. The APB block toggles
the request at the ``pclk`` edge that ends the setup phase of a COMMIT write,
and holds ``pready`` low. The core sees the toggle at the second ``clk`` edge
after it (the edge that loads the synchronizer's second stage). A ``clk`` edge
at the same instant as the toggling ``pclk`` edge samples the old value. Call
that edge s. At edge s+1 the core copies the staging set into its own
next-set register. The staging registers cannot change meanwhile, since the
APB bus is stalled by ``pready``.

The core applies the set at the first window boundary edge from s+2 on. A window boundary edge is an edge at which the input register
loads a word at position 0. At that edge the shadow set driving the tiles
takes the new values, and ``cfg_change`` is set for the following cycle,
together with the configuration-change flag of that word in the delay
buffer's flag line. The tile's front end loads the set at the edge after,
with the word at position 0 in its raw-sample register, so the first window
sliced with the new set is the one that starts at that boundary.

The tile's back end keeps its own copy of the thresholds and the enable. It
loads the tile's front-end copy of both when the delayed-sample register holds
a word with ``dly_change`` set, so each symbol is sliced with one set at both
ends. The estimator's gains and enable for the update of window k are the
ones that sliced window k.

The core toggles its acknowledge at the edge 48 cycles after the apply edge,
once the change flag has passed the delayed-sample register of every tile (42
cycles after the apply). Until then no other set can be applied, so a second
commit can never overtake the first in the delay buffer. The APB block's
synchronizer loads the acknowledge at the second ``pclk`` edge after it. At
the next ``pclk`` edge the APB block raises ``pready``, and the transfer
completes with ``pslverr`` low at the edge after that.

3.3 Snapshot
------------

A write to SNAPSHOT starts a second toggle handshake of the same timing. The
core sees the request at edge s, as for a commit. The snapshot is taken at the
first edge after s that ends a cycle in which the estimate register of level
3 holds a value loaded at the edge before, so a snapshot always holds the four
levels of one window. At that edge the four estimates are copied into the
core's snapshot register and the acknowledge toggles. At the ``pclk`` edge
after the one that loads its synchronizer's second stage, the APB block copies
the snapshot into its ESTIMATE registers and raises ``pready``.

3.4 Estimate hold
-----------------

HOLD freezes the four estimates while the canceller keeps running. Release
1.2 added it as an engineering change on release 1.1, and release 1.3 carries
it in its RTL with the same function and registers. Software writes it at
offset 0x034 (interface specification, section 4), and a commit hands it to
the core with the rest of the staging set. The core applies it at the same
window boundary edge as the other fields, and it travels beside the gains and
the enable to the estimator's update of the window that it sliced (section
1.5). While that update runs with HOLD 1 and enable 1, every tile keeps
subtracting the held estimates. HOLD does not reach the tiles. With HOLD 0
the block behaves exactly as release 1.1, apart from the new offset.

Five registers hold copies of HOLD. Each core copy shares the clock gate of
the enable copy of its register group, so that both load at exactly the same
edges. The staging copy has a gate of its own, as every staging register
has. The copies are listed below.

===========  =============================  =====  ==========================
Copy         Register                       Clock  Clock gate
===========  =============================  =====  ==========================
Staging      ``u_apb.hold_register``        pclk   ``u_gate_hold``, its own,
                                                   like every staging register
Next set     ``u_config.next_hold``         clk    ``u_gate_next``, with
                                                   ``next_enable``
Applied set  ``u_config.cfg_hold``          clk    ``u_gate_shadow``, with
                                                   ``cfg_enable``
Pending      ``u_kalman.pending_hold_q``    clk    ``u_pending_gate``, with
                                                   ``pending_enable_q``
Active       ``u_kalman.active_hold_q``     clk    ``u_active_gate``, with
                                                   ``active_enable_q``
===========  =============================  =====  ==========================

The staging HOLD crosses to the core as held data under the commit
handshake, as the rest of the staging set does, so HOLD adds no crossing
(section 4.1). The estimator still loads each level's estimate register at
every update, so a held estimate is broadcast and reaches the tiles with the
timing of section 2.2.

A commit that sets the enable and HOLD together, from a state in which the
enable was 0, keeps every estimate at 0, since the last update with enable 0
cleared every level. The acknowledge of a commit, the stall of the APB bus
and the back end's change flag keep the timing of section 3.2.

3.5 Hold timing
---------------

A commit applies HOLD by the rule of section 3.2. With s the edge at which
the core sees the commit, the apply edge A is the first window boundary edge
from s+2 on. The first window sliced with the new set is the window whose
position 0 word the input register loads at A. That window's last word is
loaded at A+15, so by the table of section 2.2 the estimator updates its
level 0 at edge A+33 and its level 3 at A+36. Here the update edge of a
level is the edge that ends the cycle in which the estimator's last stage
holds that level. At that edge the level's value and rate are written, or
kept while held, and its estimate register is loaded. The window before,
updated at edges A+17 to A+20, keeps the previous HOLD.

The edges therefore follow from the position j of the word that the input
register loads at edge s, and window k is the window of that word. A commit
that sets HOLD gives the first held window, and a commit that clears it the
first window that tracks again. A commit seen at position 15 misses the
next boundary, since no set is applied before s+2. The edges for each of the
16 positions are listed below, counted from s.

==========  ==========  =======================  ===========  ===========
Position j  Apply edge  First window sliced      Level 0      Level 3
at edge s   A           with the new set         update       update
==========  ==========  =======================  ===========  ===========
0           s+16        k+1                      s+49         s+52
1           s+15        k+1                      s+48         s+51
2           s+14        k+1                      s+47         s+50
3           s+13        k+1                      s+46         s+49
4           s+12        k+1                      s+45         s+48
5           s+11        k+1                      s+44         s+47
6           s+10        k+1                      s+43         s+46
7           s+9         k+1                      s+42         s+45
8           s+8         k+1                      s+41         s+44
9           s+7         k+1                      s+40         s+43
10          s+6         k+1                      s+39         s+42
11          s+5         k+1                      s+38         s+41
12          s+4         k+1                      s+37         s+40
13          s+3         k+1                      s+36         s+39
14          s+2         k+1                      s+35         s+38
15          s+17        k+2                      s+50         s+53
==========  ==========  =======================  ===========  ===========

For a hold that starts with window m, E(m) = E(m-1), so every tile
interpolates a constant beat across window m and each later held window, and
subtracts it. The first window that tracks again, m', predicts from the kept
value and rate, and its symbols are interpolated between E(m'-1), which is
the held estimate, and the new E(m').

Snapshots keep the timing of section 3.3, since the estimator marks each
level 3 update whether it writes the state or keeps it. A snapshot copies the
four values of the estimator's state, so while HOLD is applied it reads the
held estimates. For a hold that starts with window m, every snapshot taken
from edge A+21, the edge after the level 3 update of window m-1, to the edge
after the level 3 update of the last held window reads the same four values,
E(m-1).

3.6 Hold and the resets
-----------------------

A core reset returns the applied HOLD to 0 with the rest of the default set.
An APB reset alone clears the staging copy only, and the applied HOLD stays
in force until the next commit, as the rest of the applied set does. The
effect of each reset on each copy of HOLD is listed below. Edges under
rst_n count from the first edge at which depth 3 of the core reset is low
(section 4.2).

===========  ==================================  ============================
Copy         rst_n alone                         presetn alone
===========  ==================================  ============================
Staging      Keeps its value                     0 from the first pclk edge
                                                 after presetn falls
Next set     Keeps its value, since it loads     Keeps its value
             only under a commit
Applied set  0 from the first edge of the        Keeps its value until the
             reset                               next apply
Pending      Loads the applied HOLD at every     Loads the applied HOLD at
             edge of the reset, 0 from the       each window boundary, so
             second edge                         keeps its value
Active       Loads the pending HOLD at every     Loads the pending HOLD as
             edge of the reset, 0 from the       each window's level 0
             third edge                          enters the estimator, so
                                                 keeps its value
===========  ==================================  ============================

A read of HOLD returns the staging copy, never the applied one. After rst_n
alone the staging HOLD can read 1 while the applied HOLD is 0, and a commit
of the unchanged staging set applies HOLD again. With the enable also 1,
every estimate then stays at its reset value of 0 until a commit clears
HOLD. After presetn alone the staging set holds its reset values, enable 0
and HOLD 0, while the core keeps the applied set. A commit of that staging
set clears HOLD and, with the enable 0, clears every estimate at the update
of the first window that it slices.

4 Clocks and resets
===================

4.1 Clocks
----------

=======  ===========  ===========================================
Clock    Period       Domain
=======  ===========  ===========================================
clk      941.176 ps   Data path, estimator, tiles, delay buffer
pclk     10 ns        APB block, asynchronous to clk
=======  ===========  ===========================================

In the scan shift mode (``shift``) both clocks run at 10 ns with ``scan_en``
high. Only two crossings exist, the two toggle handshakes with their data,
and the two resets carried into the other domain. The toggles and the resets
go through the synchronizer wrapper ``mic_sync`` (two stages). The staging
set and the snapshot cross as held data, loaded only under a synchronized
toggle while the sending side cannot change them.

4.2 Resets
----------

``rst_n`` resets the core and ``presetn`` the APB block. Each is asserted
asynchronously and released through a two-stage synchronizer of its own
domain (``mic_reset_sync``), whose flip-flops are the only ones with an
asynchronous reset. Every other flip-flop has a synchronous reset or none.

The synchronized core reset is registered twice at the top and reaches every
tile's ``rst_n`` at the same depth. The tile registers it once more, and the
top's ingress, window counter and every other core register are reset from a
register at that same depth. With rst_n rising between two edges, the
synchronizer releases at the second edge after the rise, and the first word
that the input register accepts, at position 0 of window 0, is the word
sampled at the sixth edge after the rise.

The following table states what each reset does.

==================  ========================================================
Event               Effect
==================  ========================================================
rst_n low           Window counter, delay-buffer flags, accumulators,
                    estimator state, tile estimates and every valid bit are
                    cleared; the core and tiles take the default set.
                    ``fec_valid`` is low from the fourth edge after the fall.
                    Until then ``fec_*`` carries the words already in the
                    pipeline.
                    Both core ends of both handshakes are held idle. The APB
                    staging and ESTIMATE registers keep their contents.
                    COMMIT and SNAPSHOT requests are answered with
                    ``pslverr`` while the APB block sees the core in reset.
presetn low         APB registers take their reset values and ``pready`` is
                    low while the synchronized presetn is low. The core
                    keeps running with its applied set. A commit or snapshot
                    not yet applied or taken is dropped, and both handshake
                    ends are held idle.
Both                Both of the above.
==================  ========================================================

From release 1.2 on both rows also hold for HOLD, whose copies section 3.6
takes one by one.

The two domains see each other's reset through ``mic_sync``. The APB block
sees the output of the core's reset synchronizer, and the core sees the output
of the APB block's. The timing of each view is listed below; "the second edge
after" an event means the second rising edge strictly after its instant.

================================  ================================================
Signal                            Timing
================================  ================================================
Core reset synchronizer output    Low at the fall of rst_n; high after the second
                                  clk edge after its rise
Core reset, depth 1 to 3          Registered copies; depth 2 drives the tiles'
                                  rst_n; depth 3 resets every core register of
                                  the top, and the tile's own register of rst_n
                                  is also at depth 3
APB reset synchronizer output     Low at the fall of presetn; high after the
                                  second pclk edge after its rise
APB view of the core reset        The core reset synchronizer output after the
                                  second pclk edge after each change
Core view of the APB reset        The APB reset synchronizer output after the
                                  second clk edge after each change
================================  ================================================

Every core register of the top that holds control state, including the core
ends of both handshakes, is reset synchronously from depth 3. The next-set
and snapshot registers are loaded only under a handshake and keep their
contents through a reset, so a snapshot taken before rst_n falls is still
copied if its acknowledge has already left the core. The core ends of both handshakes are
also held idle while the core view of the APB reset is low. The APB ends are
held idle while the APB reset synchronizer output is low or the APB view of
the core reset is low. Held idle means that the request and acknowledge
toggles and the registers that track them are 0, and no request is pending.

4.3 Minimum reset length
------------------------

Each reset must stay low long enough for its own synchronous resets to act
and for the other domain to see it and clear its end of each handshake. The
minimum lengths, with both clocks running, are as follows.

=========  =======================  =========================================
Reset      Minimum low time         Reason
=========  =======================  =========================================
rst_n      4 ``pclk`` periods       The APB block must see the core reset
           (40 ns, 43 clk cycles)   through its synchronizer and clear its
                                    request toggle, and the core's
                                    synchronizer must carry the cleared
                                    toggle before release.
presetn    3 ``pclk`` periods       The core must see it and clear its
           (30 ns)                  acknowledge toggles before the APB
                                    synchronizers are released.
=========  =======================  =========================================

4.4 Clock gating
----------------

Register groups with a load enable are clocked through ``mic_clock_gate``, a
wrapper of the ASAP7 integrated clock gate with its test enable on
``scan_en``. The enable of each gate includes its domain's reset, so a
synchronous reset always reaches the registers behind it.

5 Valid pattern
===============

Words are valid on 50 cycles of every 64. The latency limits count from a
window's last cycle, so they hold for any pattern. The window's estimate is
formed from whatever valid samples it held. A window with no valid sample at
some level leaves that level's estimate unchanged. No port has back-pressure.

6 Floorplan
===========

The macro is a 5:1 rectangle between the equalizer to the north and the FEC
decoder to the south. Data flows north to south and lanes run west to east.

=====================  ======================================================
Region                 Contents
=====================  ======================================================
Ingress strip (north)  Input port registers by lane, delayed-bus registers
Band                   APB, T0, C0, T1, T2, T3, C1 with the estimator, T4,
                       T5, T6, C2, T7, scan ports
Egress strip (south)   Output port registers by lane, estimator spine
=====================  ======================================================

Each SRAM column Cj stacks its bank 0 and bank 1 SRAM and holds bits
256j+255 to 256j (C0 lanes 0 to 21, C1 21 to 42, C2 42 to 63). Tiles are
sized from their own cell area at 58% utilization. Tile to tile channels are
at most 12 um. Floorplan figures are derived in the floorplan notes from the
first synthesis.

7 Power and layers
==================

Tiles route signals on M1 to M5 and have supply pins on M5. The top routes
signals on M1 to M7; M8 and M9 carry power only. The static drop limit of 3%
per rail is shared as 1% in the tile and 2% at the top, with each SRAM taken
at 2.5 mW. SLVT cells are at most 32% of the cells at each level.

8 Size
======

The planned size is about 22,000 cells a tile and 17,000 of the top's own,
about 193,000 in all. The value of ``INTERP_POINTS`` is the one whose first
synthesis comes nearest 22,000 cells a tile.
