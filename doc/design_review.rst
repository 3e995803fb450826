.. ===========================================================================
.. design_review.rst  Tucana-MIC review findings and their cover
.. ===========================================================================

================================
Tucana-MIC design review table
================================

The plan was reviewed against the statement of work before design work
began, by working concrete cases through it. Each finding that held is listed
below with its failing case, its severity, the fix or the reason for none, and
the test or run that covers it. Runs named here are the testbench runs of the
verification plan and the flow stages of the floorplan notes.

1 Plan review
=============

The findings of the plan review are listed below.

=====  ============================================  ========  ================================  ===========================
Id     Failing case                                  Severity  Fix                               Covered by
=====  ============================================  ========  ================================  ===========================
R1     Tiles sized by the stacked SRAMs (44 x 93.6   serious   The tile is sized from its own    Tile floorplan stage; the
       um) hold 2,389 um2 at 58%, but 22,000 cells             cell area at 58%, and the band    CI floorplan check holds
       with about 2,000 scan flops need 2,600 to               and outline follow the tiles.     utilization at the
       2,900 um2, so placement starts at 63 to 70%.                                              floorplan.
R2     Register groups behind clock gates whose      serious   Each clock gate's enable          Four-state reset
       enable is low during reset see no edge and              includes its domain's reset.      simulation; bench runs
       stay unknown.                                                                             from a random start state
                                                                                                 (both_reset).
R3     A reset of one domain alone breaks the        serious   Each reset is carried into the    Bench runs core_reset,
       toggle handshakes: a commit is reported done            other domain, both handshake      apb_reset and both_reset,
       that never happened, or a readback waits.               ends are held idle while either   with each reset falling in
                                                               reset is low, and commit and      each pclk cycle of a
                                                               snapshot answer pslverr while     transfer.
                                                               the core is in reset.
R4     A snapshot taken while levels 0 to 3 are      serious   The snapshot is taken in the      Bench run pattern, with
       being written mixes two windows.                        cycle after a level 3 update.     readback at all 16 request
                                                                                                 phases, bit-exact.
R5     The sample path left out the SRAM read        minor     Tables recounted: three           Bench figure latency_cycles
       cycle and the estimator the tile's raw                  registers between SRAM and        (48); the latency tables of
       register, leaving one spare cycle.                      tile, L = 37, use at cycle 28.    the design specification.
R6     An even L puts a read and a write in one      minor     L is odd by construction; the     RTL assertion in every
       single-port bank; a late estimate would                 tile has a fresh bit per level,   bench run.
       correct a window with the wrong pair.                   checked at each swap.
R7     One set applied at the raw window boundary    minor     A change flag travels beside      Bench run commit.
       reaches the back end in the middle of a                 the delay buffer; the back end
       delayed window.                                         switches at that flag.
R8     A level with no valid sample keeps            minor     A level with zero count keeps     Bench run levels.
       predicting and drifts into saturation.                  its value and rate.
R9     A zero-wait access right after presetn        minor     pready stays low while the        Bench runs core_reset and
       ends, or samples arriving while tiles still             synchronized presetn is low;      apb_reset, with an access
       leave reset, reach logic in reset.                      ingress and tiles leave reset     and a word in the first
                                                               from the same depth.              cycle after each reset.
R10    A window ending in idle cycles has its last   minor     Latency counts from the           Bench run pattern (50 of 64
       symbol earlier than its last cycle.                     window's last cycle, which        valid).
                                                               holds for any valid pattern.
R11    The SRAM supplies are M4 stripes inside its   minor     Each SRAM column gets M5          CI unconnected-supply check
       obstruction with no M5 above them.                      straps with M4 to M5 and M5 to    at placement.
                                                               M6 connections.
=====  ============================================  ========  ================================  ===========================

2 Second review of the plan
===========================

A second reading of the plan found two further cases, both of which held for
the plan as written. They are listed below.

=====  ============================================  ========  ================================  ===========================
Id     Failing case                                  Severity  Fix                               Covered by
=====  ============================================  ========  ================================  ===========================
R12    Commits written back to back reach the core   serious   The core acknowledges a commit    Bench run commit, with two
       about 42 cycles apart. The front end applies            only after its change flag has    commits back to back in
       the second before the first's change flag               passed every tile's back end      mid-traffic; the tile's
       reaches the back end 39 cycles later, so                (48 cycles after the apply), and  back-end set loads from its
       windows sliced with the first set are                   the APB bus waits until then.     own front-end copy.
       re-sliced with the second.
R13    rst_n falls just before a commit's setup      serious   pready stays low on a commit or   Bench run core_reset, with
       phase ends. The APB block sees the core                 snapshot until the core           rst_n falling in each pclk
       reset only two pclk edges later, reports                acknowledges; pslverr is          cycle of a commit and of a
       success, and the core then starts with the              returned once the synchronized    snapshot.
       default set. Snapshots have the same gap.               core reset is seen first.
=====  ============================================  ========  ================================  ===========================

3 Hazards of the specification
==============================

The specification adds the hazards below. Each is handled as stated.

=====  ============================================  ========  ================================  ===========================
Id     Failing case                                  Severity  Fix                               Covered by
=====  ============================================  ========  ================================  ===========================
S1     The estimate hand-over has no spare cycle:    serious   Fixed depths of estimate,         RTL assertion on the fresh
       level 3 of E(k) reaches the tile two cycles             pending, difference and offset    bits at every swap, in every
       before dly_first, and the offsets are ready             registers; the latency table      bench run.
       in the cycle of the swap.                               fixes each register.
S2     A clk edge and a pclk edge at one instant     minor     The verification time base        Every bench run; the model
       make the crossing's outcome depend on the               states that each domain samples   follows the same rule.
       simulator's order.                                      the other's old value.
S3     SRAM words that were never written are read   minor     Reads are enabled only for words  Bench run both_reset, from a
       after a reset and reach the tiles.                      whose valid flag is set, and      random start state.
                                                               outputs are zero while invalid.
S4     A core reset shorter than the APB block's     serious   Minimum length of rst_n is four   Bench runs core_reset and
       synchronizer delay leaves a request toggle              pclk periods and of presetn       both_reset at the minimum
       that the core sees as new after release.                three.                            lengths.
S5     The estimator's gains could change in the     minor     The update of window k uses the   Bench run commit.
       middle of a window's four level updates.                set that sliced window k.
S6     A mean over a few samples of full-scale       minor     The mean saturates to 16 bits     Bench run levels.
       error exceeds the estimate range.                       before the innovation.
=====  ============================================  ========  ================================  ===========================

4 Review of release 1.2
=======================

The plan of release 1.2, the estimate hold made as an engineering change on
release 1.1's routed top, was reviewed in the same way and then fixed. Its
findings are numbered apart from those above and are listed below. The table
names the check or run that covers each finding and records no result. The
checks are those of the sign-off configuration tucana_mic_hold and the bench
runs of release 1.2 on the ECO netlist.

=====  ============================================  ========  ================================  ===========================
Id     Failing case                                  Severity  Fix                               Covered by
=====  ============================================  ========  ================================  ===========================
H1     A new flip-flop placed beside its loads and   serious   Each new flip-flop is clocked     Sign-off equivalence of the
       clocked from the nearest leaf takes the gate            from the gate of its own          ECO netlist (configuration
       of the next stage. A next-set HOLD on the               register group. The staging HOLD  tucana_mic_hold). Bench run
       applied set's gate applies each HOLD one                has a gate of its own, and each   hold_phase, which sets and
       commit late. An active HOLD on a level's                core copy shares the gate of the  clears HOLD by COMMIT at
       gate never reloads while held, so a commit              enable copy of its group, which   each of the 16 window
       that clears HOLD is lost. On the estimate               the ECO stage checks by query.    phases, on the ECO netlist.
       register's gate, levels 1 to 3 of a window
       use the next window's HOLD. The netlist is
       then no longer equivalent to the RTL.
H2     Every free site of the routed top holds a     serious   Fillers are removed only in the   The frozen check of
       filler, so with every existing cell locked              rows that take new cells, under   configuration
       the new cells find no site. Removing fillers            each new cell's own sites. The    tucana_mic_hold and its
       fails the frozen placement check, which                 frozen check counts no filler as  cells_moved goal.
       counts removed cells. Untouched nets beside             moved, removed or added, and an
       the new cells show pin access errors that               exception that matches no change
       clear only when those nets are routed again.            fails it, so the fillers need no
                                                               exception. A net that blocks a
                                                               pin's access may be routed
                                                               again. Fill is inserted again
                                                               after routing. No start cell
                                                               other than a filler may move.
H3     With HOLD in bit 1 of ENABLE, which release   serious   HOLD has an offset of its own,    Bench run enable_all, which
       1.1 ignores on write, a release 1.1 driver              0x034, which release 1.1 answers  writes ENABLE with every
       that writes ENABLE as 0xFFFFFFFF would set              with pslverr, so no conforming    bit set, on the ECO
       HOLD in release 1.2, and every estimate                 driver writes it. ENABLE keeps    netlist, checked against
       would stay at 0.                                        its release 1.1 meaning, unused   release 1.1's behaviour.
                                                               bits included.                    Bench run hold_register,
                                                                                                 reads and writes of 0x034.
H4     A plan in which the core leaves every reset   serious   A core reset returns the applied  Bench run hold_resets, with
       with HOLD 0 is wrong for presetn alone,                 HOLD to 0. An APB reset alone     presetn alone and with
       which leaves the applied set in force. A                clears only the staging HOLD,     rst_n alone while HOLD is
       bench written from it would expect tracking             and the applied HOLD stays until  applied, in mid-traffic,
       after presetn, and a design made to match it            the next commit, as the rest of   each with a COMMIT in the
       would change what presetn does to every                 the applied set does.             first cycle after the
       field.                                                                                    reset.
H5     The new flip-flops and clock gate reroute     minor     Hold is checked at every          ECO sign-off timing and
       their leaf nets and move the clock arrival              register of the changed leaves.   flat timing on the ECO
       at the other registers of those leaves,                 The ceiling on added cells        database. The before and
       against the top's hold slack of +2.1 ps at              allows for repeaters and hold     after table of the ECO run
       FF in release 1.1 (run P12). The staging                buffers. make runs release 1.1's  record.
       HOLD runs about 280 um from the APB block at            top sign-off before the ECO
       the west end to the estimator beside C1 and             stage.
       needs repeaters. The change reads release
       1.1's sign-off parasitics, which exist only
       once that sign-off has run.
=====  ============================================  ========  ================================  ===========================

5 Review of release 1.3
=======================

The plan of release 1.3, the next base with HOLD in the main line and spare
cells at both levels, was reviewed in the same way. Its findings continue
the numbering of section 1 and are listed below. The table names the check,
test or run that covers each finding and records no result; the results
stand in the release record of release 1.3.

=====  ============================================  ========  ================================  ===========================
Id     Failing case                                  Severity  Fix                               Covered by
=====  ============================================  ========  ================================  ===========================
R17    The project's own checks fail on spare        serious   The checks read the spare map     tests/spare_checks_own_test.py
       flops whose clocks are tied. The floorplan              (scripts/spare_map.tcl) and set   on a spare missing from the
       check fails each scan flop on no chain, the             aside exactly its cells by name   map and on a map cell missing
       CI timing check fails on unclocked register             and master, with a count. Any     from the design, in CI for
       pins, and flat timing and clock arrival                 other unchained or unclocked      the floorplan and CI timing
       fail on registers that no clock reaches.                register still fails.             checks and in make signoff
                                                                                                 for flat timing, clock
                                                                                                 arrival and scan shift; CI
                                                                                                 and make signoff on the
                                                                                                 release build.
R18    Neither level rebuilt byte for byte. The      serious   The tile's port leaves sort by    Two builds of the released
       tile differed from its tree stage on, since             name rather than by object        commit with equal hashes at
       its port leaves sorted objects by handle,               handle. The GDS is written        every stage
       whose text is a memory address. The GDS                 without time stamps               (scripts/stage_hashes.py);
       carried the time of writing, and the top's              (flow/common/gds_merge.py), and   make base-check, seen to fail
       timing views listed scan_en's arcs in an                each view's timing groups are     on a changed database
       order of their session.                                 ordered by related pin            (tests/base_check_test.py).
                                                               (flow/common/liberty_order.py).
                                                               The release record lists every
                                                               stage's SHA-256, and make
                                                               base-check holds a build's final
                                                               databases and GDS to it.
R19    The spare mix had no hold delay cells, so a   serious   Each group carries three          Floorplan notes, section
       change of HOLD's size, whose new flop's D               HB4xp67, which give 135 ps at FF  3.2; the trial hookup's hold
       pin read -74 ps at FF, could not close hold             in series (floorplan notes,       at FF.
       by metal alone.                                         section 3.2).
R20    Clocking a spare flop by metal loads a leaf   serious   Each group has a spare leaf       Sign-off and flat timing of
       and moves its arrivals, and the base kept               buffer. The base keeps a port     the release build against
       no reserve: port skew 42.6 ps against 47.1,             register skew of at most 42 ps    both reserves; the trial
       hold +1.62 ps at FF.                                    at SS, met at the tree stage,     hookup; spare coverage of
                                                               and a hold slack of at least +5   the gated leaf nets
                                                               ps at FF at both levels.          (scripts/spare_coverage.tcl).
R21    Spare pin access checked when the spares      serious   Access of every spare pin is      make signoff's spare access
       are made would miss a pin that the tree,                checked on the final, filled      check on each level, seen to
       repair, routing or fill later blocks.                   database in make signoff, and     fail once
                                                               one group at each level is        (tests/spare_access_test.py);
                                                               hooked up by metal on a scratch   the trial hookup record.
                                                               copy.
R22    repair_tie_fanout would give each spare       minor     Ties and tie nets dont_touch;     The spare stage's map and
       input its own tie; the top's plan missed the            the top's groups in the east      count; scripts/spare_coverage.tcl
       east scan column and the mid-height                     scan column and the channels;     on each level's final
       channels; the tile needs at least eight                 ten tile groups; the spare stage  database.
       groups to cover 25 um; the tile's chains                runs after placement, once both
       are stitched at the end of its global                   levels' chains are stitched.
       placement.
=====  ============================================  ========  ================================  ===========================
