.. ============================================================================
.. design_review.rst   Faults found in the plan and their fixes
.. ============================================================================

=========================
Batting-EPM design review
=========================

Before design work the plan of Batting-EPM was worked through case by case
against the requirements: area and pins against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's hazards. Each fault was kept only with a failing case. The plan
was then fixed, and each fix stands in the specification. Rows R1 to R9 and
M1 to M7 come from that review. Rows S1 to S4 come from a later review of the
plan's reset and abstract rules. Rows from S5 and M8 on come from a review of
the 384.384 um outline and its clock plan, worked on the floorplan and grid
databases of commit f1a5744 and on the placed and clock-tree databases built
from them. Rows S6 and M10 to M12 come from a review of the top's second
M7 pair and bump array, worked on the grid and placed databases of run 32.
Rows C1 and C2 of section 1 and C3 to C8 of section 2 come from a review of
release 1.2's change (interface document sections 6.2, 7.2, 7.3, 9 and 10,
specification sections 1, 4, 5.2, 6 and 16) against its change request,
worked case by case on the patched RTL with a short bench of the table
engine alone. Their covering runs are the bench runs of the release 1.2
sign-off configuration, on the patched RTL and bench. Row S7 comes from a
check of release 1.3's function against the interface document (sections
5.1 and 7.2), and row M13 from the unit bench of the event path. Both are
fixed in release 1.4, and their covering runs are the bench runs of its
sign-off configurations.

Covering runs name the testbench run, the check or the flow report that
shows the fix. All twelve testbench runs pass on the RTL under the sign-off
bench check at both levels (commit 715e65b). A row whose covering run has
not passed says so.

1. Serious faults
=================

The faults that would break function, throughput or integration are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - Windows sent back to back start every 12 cycles. A detector that
       reads its window in cycles 1 to 48 and frees itself in cycle 49 is
       still busy when window 4 starts in cycle 48, so one window in five is
       dropped and a lane checks 2.13 symbols a cycle.
     - serious
     - A detector counts as free in the cycle of its 48th read.
     - bench run workload: no window dropped, 2.6667 symbols a cycle
   * - R2
     - With valid, data and pop registered at both ends, the next record
       shows four cycles after a pop. The top either counts a record twice
       or drains one record per four CCLK cycles, half the table rate.
     - serious
     - The lane pushes records with credits, the top keeps a receive queue
       of at least three records and returns one credit per record taken.
     - bench run table_rate
   * - R3
     - Only 4 of every 48 line symbols reach the lane, so windows are never
       adjacent on the line. An error at decision 39 of one window and at
       decision 8 of the next is recorded as a two-error burst with spacing
       1, although at least 545 line symbols lie between them.
     - serious
     - Bursts close at decision 39, spacing restarts in each window, and
       the first error of a window goes to spacing bin 0.
     - bench runs window_edges and vectors
   * - R4
     - The kit's SRAM models OR a write into the stored word. After a
       clear, two records on one bin read back 3, and a clear over unknown
       contents leaves them unknown.
     - serious
     - The SRAM wrappers carry a model in which a write replaces the word.
     - bench run tables on RTL; on both netlists in gate simulation:
       the sign-off check gatesim passed 24 of 24 runs on the lane (run 22
       in ``runs/``) and on the top (runs 19 and 24)
   * - R5
     - A status read of a lane whose reset is asserted before it answers
       leaves ``ring_bridge`` waiting, and each later indirect read hangs. A
       ring reset during a 256-entry clear lets the clear's completion answer
       the next request, so each later result is one request late.
     - serious
     - Each handshake carries a phase bit, stale answers are discarded, and
       a request to a domain in reset completes with an abort.
     - bench runs lane_reset and core_ring_reset
   * - R6
     - The rule "DETECTORS nearest 26,000 cells" picks 3 when the first
       synthesis comes out about 12% above the estimate, and a lane then
       checks only 2.0 symbols a cycle.
     - serious
     - DETECTORS is chosen from 4 to 6 only, and the planned size is
       corrected in the documents if it stays far off.
     - first synthesis cell counts in runs/, bench run workload
   * - R7
     - At SS with 5% OCV, 25 ps uncertainty and the scan flop's timing,
       about 715 ps remain for the ACS logic. The first loop of 23 gate
       levels takes about 990 ps in RVT and 794 ps in LVT, and would need
       SLVT close to the 32% cap.
     - serious
     - The compares are formed in carry-save form beside the candidate adds
       (about 15 levels), with LVT as the base and SLVT only where a path
       needs it.
     - placed timing at SS and check-slvt at each level
   * - R8
     - After a lane is programmed, a lane reset from a DSP relock returns
       its lane clock copy of the levels to reset values while the top keeps
       the programmed set. The lane then decodes against wrong levels.
     - serious
     - The active set has one home on RCLK and is sent again to each copy
       whose domain leaves reset. Until it arrives the lane drops windows as
       unconfigured, and a sticky bit records the lane reset.
     - bench runs lane_reset and core_ring_reset
   * - R9
     - The 112 bits of levels take several ring writes about 40 ns apart,
       while a window starts every 10.8 ns. Eleven or more windows are
       decoded with a mix of old and new levels.
     - serious
     - Firmware writes a shadow set and then an apply bit. The set moves as
       one transfer and each detector loads it at its next window start.
     - bench run level_change
   * - S1
     - A reset synchronizer asserts its output asynchronously. Flops with
       synchronous reset behind it see the assertion at an untimed moment,
       so some registers of a domain leave their old state a cycle before
       others.
     - serious
     - Two plain flops follow the synchronizer, so assertion and release
       are both synchronous to the destination clock.
     - unit bench of reset_sync, reset paths timed in every mode
   * - S2
     - A core reset of a few cycles clears the core side's request toggle
       while the ring side still holds it. After release the core side reads
       the held toggle as a new request, and ``ring_bridge`` replays an old
       request.
     - serious
     - Each crossing is flushed by a four-phase handshake. A side's
       crossing logic is frozen until the other side is held, and no
       transfer is made until both sides have left the flush.
     - bench run core_ring_reset (a 3 ns core reset during a clear), unit
       bench of flush_handshake
   * - S3
     - After a ring reset, a table clear still running in the core domain
       completes and its result answers the first new request.
     - serious
     - The core side keeps the running operation busy, discards its result
       and holds new requests until it ends.
     - bench run core_ring_reset (a ring reset during a clear)
   * - S4
     - The top's M7 routing blockages over the host-bus tracks become
       obstructions in its LEF abstract. The chip router then finds the
       reserved tracks closed, and the host bus cannot cross the quad.
     - serious
     - The abstract obstructs M7 only over the unreserved tracks, and the
       power via stacks from M8 down are kept off the reserved tracks.
     - check-m7 and check-m7-abstract on the routed tops of runs 20 and 23
       and their abstracts: no supply, via, wire or pin on the 27 bands, and the
       abstract obstructs only the 4,158 other M7 tracks
   * - S5
     - The top's M5 straps repeat every 97.632 / 18 = 5.424 um, and in
       the grid database a VSS strap now ends 0.007 um from the end of 13
       M5 pins. These are ``laneN_data[17]``, ``laneN_data[25]`` and
       ``laneN_data[34]`` of every lane, where the port buffer row's stub
       starts at y = 0.247 um over a pin that ends at 0.24 um, and the north
       pin ``scan_out[1]`` at x = 236.94 um, over a strap that ends at
       137.993 um. M5 needs 0.040 um tip to tip, and 0.072 um next to a
       strap 0.12 um wide, so metal drawn over any of these pins, as the
       chip's route to it will be, breaks spacing. The south pins cannot
       move, since each stands at its lane pin's x. The four
       ``laneN_scan_out[3]`` pins also come within 0.014 um of a strap
       corner. The 399.168 um outline had no pin over a strap end, and its
       closest corner was 0.036 um.
     - serious
     - The power-grid stage moves the M5 pair along its tracks, nearest
       first, until no VSS strap, the one that runs on to the edge rows,
       lies in line with an M5 pin or within 0.036 um to its side. On the
       384.384 um outline it moved 0.912 um west, with the pin channel's
       pair still inside its channel.
     - grid stage on the scan database of run 27: no strap within 60 nm of
       any of the 221 signal pins on M5; sign-off drc on the closure build
   * - S6
     - The top's grid brought an SRAM's current down from M8 through one
       M7 pair a 14.784 um period, then across up to 11 um of 0.288 um M6
       to the M5 straps over the macro. The north-east SRAM (375.26 to
       383.62 um) had no M7 strap of either rail over it. The bump array
       counted its rows as die height over pitch (138.24 / 38.4 = 3), so
       a fourth row that fits was left out, with 30.72 um of die beyond
       the outer rows and no VDD bump within 50 um of that SRAM. Run 28's
       sign-off read 2.97% on VDD there against the top's 2.5%. The fixed
       array flips the phase of its north row, so that the same SRAM's
       nearest VSS bump moves from 17.4 to 32.3 um, and at placement VSS
       becomes the worse rail there (2.63% against 2.08% on VDD in run 32,
       whose analyzer read 4.73% where sign-off read 2.97%).
     - serious
     - A second M7 pair each period, 10.128 to 11.760 um into it and east
       of the host-bus band, and an array of every site whose pad lies
       inside the die (10 x 4, 20 bumps a rail). No array of this pitch
       gives both rails a bump at every corner; the VSS figure is left to
       sign-off.
     - run 32 (placement, diagnostic) and top sign-off ``ir`` of the
       closure build
   * - C1
     - The first draft cleared the flags on a core reset, while the tables
       keep their contents. A firmware that cleared the tables at power-up,
       saw burst entry 4 of lane 0 saturate and then lived through a core
       reset read 0 at index 0x87 and trusted a prediction built on a
       saturated entry. Nothing at the ports told it of the reset.
     - serious
     - The core reset sets all twelve flags, at power-up as well, so a flag
       reads clear only after its table has been cleared since the last
       core reset (interface document sections 6.2 and 9).
     - bench runs core_ring_reset (first 0x87 read after a core reset in
       traffic returns 0xFFF, saturated entries kept), broken_windows
       (0xFFF after its core reset) and ring (0xFFF after power-up, 0xFF8
       after a clear of lane 0's tables)
   * - C2
     - The outcome table said that a table write of 2\ :sup:`32` - 1
       leaves the first 0x87 read as before, and section 9 that a flag
       returns after a core reset only when a record meets a saturated
       entry. Under traffic, the first record after a preset to
       2\ :sup:`32` - 2 writes 2\ :sup:`32` - 1 and sets the flag in its
       write cycle, long before the first read can be taken.
     - serious
     - The write itself changes no flag, and a record that updates the
       entry afterwards, possibly before the first read, sets it. The core
       reset rule was replaced by C1's.
     - bench run tables (presets of 2\ :sup:`32` - 1 and of one below
       saturation set no flag; each of the twelve flags set alone by a
       preset one below saturation and one record)
   * - S7
     - An APPLY whose write meets the start of its own target's queued
       send is lost. ``ring_bridge`` captures the set in the cycle of
       ``push_start`` but drives ``push_take`` from a register, so
       ``ring_node`` clears the target's pending bit a cycle late, after
       the APPLY had set it, and the earlier send's completion then sets
       the delivered bit. ACT_LEVELS and delivered read the new set while
       the lane or the merge unit keeps the old one until the next APPLY.
       Found on release 1.3 after a core reset (lane 2, APPLY 103 to 109 ns
       after the rise), after a ring reset, and behind APPLY 0x1F.
     - serious
     - Release 1.4: ``push_take`` is driven from ``push_start``, so the
       pending bit is cleared in the capture cycle and an APPLY in that
       cycle stays pending for the next send (interface document, section
       7.2).
     - bench runs level_change and core_ring_reset of release 1.4: APPLY
       swept over 9 ring cycles across the queued send of the thresholds
       and of lane 2, and across the resend to lane 2 and the thresholds
       after a core reset and to lane 3 and the thresholds after a ring
       reset, judged by the lane's decode and the alarm. Release 1.3's RTL
       fails at one offset of each sweep. Sign-off's faults check of the
       top's release 1.4 configuration plants release 1.4's RTL without
       this mend (``tests/cases/faults/release_1_3_push_take.patch``) and
       requires level_change to fail on it (passed in run 67).

2. Minor faults
===============

The faults that would skew a figure or leave a rule unstated are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - M1
     - Counted from the first window start, 1,000 back-to-back windows give
       2.658 checked symbols a cycle, below the 2.665 limit, although the
       lane keeps up.
     - minor
     - The figure is taken in the steady state, from the tenth window's
       compare to the last.
     - bench run workload
   * - M2
     - The event FIFO's data words cross to CCLK but were not listed as a
       crossing, so nothing bounded them.
     - minor
     - The words are a qualified crossing, bounded at 1.0 ns.
     - early sign-off (constrained, exceptions) at each level
   * - M3
     - A bound of 1.0 ns on the Gray pointers exceeds the 903.3 ps in which
       the write pointer can step, so two steps could be in flight.
     - minor
     - Both pointer buses are bounded at 0.9 ns.
     - early sign-off (constrained, exceptions) at each level
   * - M4
     - The 3% IR-drop limit was not shared between the levels, whose drops
       add. The top carries the four lanes' current and 28 mW of SRAMs.
     - minor
     - 2.5% for the top and 0.5% for a partition, with the bump pitch and
       pad width derived in the specification.
     - ir check of the lane's sign-off run: 0.30% of 0.5% (run 22); of
       the top's: 2.25% on VDD and 2.09% on VSS of 2.5% (run 24), both
       estimates
   * - M5
     - With only R0 and MY allowed, one SRAM of each column faces another
       SRAM's pinless edge and has no room for its hold buffers.
     - minor
     - That SRAM faces a pin channel of about 5 um, wide enough for its
       hold buffers.
     - check-floorplan, placed hold timing at FF
   * - M6
     - The two words of a pattern entry saturate separately, so their ratio
       drifts once one word is full.
     - minor
     - Both words stop when either saturates.
     - bench run tables
   * - M7
     - The plan did not fix the order of each lane's 40 pins, which the DSP
       needs for its routing and skew budget.
     - minor
     - Each lane's pins follow ascending bit order along the south edge,
       published as the lane pin order.
     - check-floorplan, with its negative case of two swapped pins
   * - M8
     - Run on the placed top of either outline, check-floorplan reports all
       four lanes off the south edge, because it wants them at y = 0 where
       the floorplan stands them six rows up (y = 1.62 um). It then stops on
       an error in its layer check, which asks the M7 obstruction's box for
       ``dx``, a method that the box does not have. The top's macro,
       keep-out and layer targets are therefore held by no passing run,
       although row M5 names this check as its cover.
     - minor
     - The lane rule takes the lane row's height from the floorplan's own
       formula (six rows), and the layer check reads the width with
       ``getDX``.
     - check-floorplan with CHECK_LEVEL=batting_epm on the placed top of
       run 27: every rule passes. The changed lane rule has no bad input of
       its own.
   * - M9
     - The trunk is meant to be balanced by its shape, with each tap over
       the centre of its lane. In the clock-tree database the tree builder
       has moved the two end taps onto the centres of their sinks, which
       include the cells of the gaps between columns. Tap 0 stands at
       x = 63.18 um against 45.36 um and tap 3 at 313.74 um against
       338.256 um, so the branches from the half-trunk buffers are 31.0 and
       24.1 um long against 48.9 and 48.8 um to the middle taps, and the
       lane 0 and lane 3 ``core_clk`` pins are 17.8 and 24.5 um further from
       their taps. The columns came out 31.9 ps apart before delay cells and
       tap sizes brought them to 6.0 ps. The 399.168 um outline showed the
       same, with taps 20.5 and 26.4 um inward.
     - minor
     - The balance no longer rests on the trunk's shape. The ECO stage
       sizes each column's tap and delay elements on the routed extraction
       so that the columns' spans share one centre, wherever the taps
       stand.
     - column centres in the ECO log and scripts/clock_tree.tcl on the
       closure build
   * - M10
     - Section 9.4 took J = 2.59e-6 A/um2, the 143 mA over the former
       55,181 um2 outline. On the 53,137 um2 die it is 2.69e-6 A/um2, as
       section 9.2 states.
     - minor
     - J corrected: 0.43% at 38.4 um and 0.37% for the built array's
       2,657 um2 a bump. The choice of pitch stands.
     - none (a derivation)
   * - M11
     - The integration notes still gave the 10 x 3 array (first site at
       y = 30.72 um, 15 bumps a rail, 9.5 mA) and only the first M7 pair,
       so a chip built to them would feed the macro one row short and
       would not know of the strap 0.288 um east of every band.
     - minor
     - Integration notes sections 4 and 5 give the 10 x 4 array and both
       pairs.
     - none (a document)
   * - M12
     - The grid database holds 60 exact duplicate V6 vias, where the core
       grid and the lane grid both cut one. 15 of them lie on the second
       pair's VSS strap at x = 187.536 um, over the east edge of lane 1
       (97.632 to 188.352 um). DRC accepts exact copies, but an analyzer
       that counts both would see half the via resistance there.
     - minor
     - None. The copies lie over lane pins, away from the SRAM row where
       the drop peaks, and sign-off's own reading of the grid judges it.
     - top sign-off ``drc`` and ``ir`` of the closure build
   * - C3
     - Section 7.3 still said that a counter read of a lane whose lane
       clock domain is in reset completes with abort, while index 0x87
       does not abort, and left 0x80 to 0x86 and the unused indexes open.
     - minor
     - Only indexes 0 to 15 abort for a lane in reset.
     - bench run lane_reset (0x87 answered, not aborted, while the named
       lane is in reset and as its reset ends)
   * - C4
     - The request's bits 15:8 were given as the entry of a table read
       only, although a table write takes its entry there, and the new
       cases preset chosen entries that way.
     - minor
     - Bits 15:8 are the entry of a table read or write.
     - bench run tables (presets by table write at chosen entries)
   * - C5
     - The sentence on the other counter indexes followed the release 1.1
       note of index 0x87 and read as part of it.
     - minor
     - Indexes 16 to 0x7F and 0x88 to 0xFF are named, with result 0 in
       both releases.
     - bench run ring (index 0x88 reads 0, in place of release 1.1's check
       that 0x87 reads 0)
   * - C6
     - Nothing said that a read of index 0x87 takes no table slot, while
       section 6.1 lists a firmware read among a slot's contents.
     - minor
     - Section 6.2 says that the ring bridge serves the read and that
       polling it never delays a record.
     - the ring bridge's unit bench as release 1.2 patches it
       (``make eco-unit-test``, in CI): sixteen reads of 0x87, each flag
       alone, all, none and random sets, under every lane and table field,
       each checked for the flag word and for no engine operation and no
       status read started. The whole bench still shows no lost slot at
       the ports, which its table-rate slack hides. The unit bench fails on
       the frozen bridge (0x87 reads 0) and on a bridge that starts a status
       read for 0x87 (16 FAIL lines each way).
   * - C7
     - The budget of the new path from the SRAM output to the flag flops
       was not derived. Formed from the write word, the set term adds a
       32-input AND and the flag's mux behind the 490 ps of the
       read-modify-write path, about 630 to 700 ps against 672 ps.
     - minor
     - The set terms are formed from the read word beside the increment,
       about 7 levels or 250 ps (specification sections 5.2 and 11.3).
     - setup slack of the flag flops in the ECO's sign-off run
   * - C8
     - Specification section 16 promised setup and hold of the path from
       the held request word to the result register, which is part of the
       RCLK to CCLK crossing with a maximum delay and no hold check.
     - minor
     - The section names setup and hold for the CCLK paths only, and the
       crossing's bound for the request word.
     - none (a document)
   * - M13
     - Status word 8 misses lost records once more than 63 wait to be
       counted. ``error_event`` sends one lost pulse a lane cycle and holds
       the rest in a 6-bit backlog that stops at 63, while a window of
       sixteen one-error bursts at gap 0 loses its four bursts beyond the
       twelfth at once and every record that meets a full FIFO. During a
       clear of a lane's tables the engine takes one of that lane's records
       every fourth CCLK cycle, 2.7 a window, so with such windows back to
       back the backlog grows by 1.3 a window and stops after about 50
       windows. At a 904 ps lane period the unit bench finds 62 of 1,600
       records neither taken nor counted lost.
     - minor
     - Release 1.4: ``error_event`` passes the count of records lost in a
       cycle (0 to 5) and ``lane_ctrl`` adds it to word 8, so that nothing
       waits. A wider backlog alone would still stop under a long core
       reset, during which every record meets a full FIFO.
     - bench run fifo_full of release 1.4 (640 windows of 16 bursts on
       every lane with each spacing table cleared in the traffic: records
       reached plus word 8 equal records formed; release 1.3's RTL is 62
       short on lane 0); ``make fix-unit-test`` (in ``make ci``), the unit
       bench fifo_balance_tb on release 1.4's units, which balances both
       cases and fails with the full-FIFO count dropped. On releases 1.2
       and 1.3 ``make fifo-balance-test-known-miss`` reproduces the miss.
       Sign-off's faults check of both release 1.4 configurations plants
       release 1.4's RTL without this mend
       (``tests/cases/faults/release_1_3_lost_count.patch``) and requires
       fifo_full to fail on it (passed in runs 66 and 67).
