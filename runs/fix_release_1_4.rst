==========================================
Release 1.4: functional ECO of both levels
==========================================

Release 1.4 mends two faults of release 1.3's function, found against the
interface document, as a functional ECO of both levels on release 1.3's
routed databases (``eco/fix.mk``, specification section 18). The RTL,
bench and unit-bench changes are patches in ``eco/release_1_4/``, applied
after release 1.2's to a copy under ``build/fix_src``.

1. Faults and tests
===================

An APPLY whose write meets the start of its own target's queued send was
lost (design review S7). ``ring_bridge`` captured the set in the cycle of
``push_start`` and drove ``push_take`` from a register, so ``ring_node``
cleared the pending bit one cycle late, after the APPLY had set it. The
mend drives ``push_take`` from ``push_start``. Status word 8 missed lost
records once more than 63 waited in ``error_event``'s backlog (design
review M13). The mend passes the count of records lost in a lane cycle, 0
to 5, to ``lane_ctrl``, which adds it to word 8.

The bench runs below were extended. Each fails on release 1.3's RTL (the
frozen RTL with ``eco/*.patch``) with release 1.4's bench, and passes on
release 1.4's RTL, in Verilator builds outside the repository at 1d3e59f.

=================== =============================================== ==================================================
Run                 Added case                                      First failing lines on release 1.3's RTL
=================== =============================================== ==================================================
``level_change``    APPLY 0x10 swept over 9 ring cycles across the  ``alarm low after a record of length 1, ALARM_LEN
                    queued send of the thresholds behind APPLY      1, APPLY 0x10 17 ring cycles after APPLY 0x1F``;
                    0x1F; lane 2's APPLY across its queued send     ``lane 2, APPLY 20 ring cycles after the APPLY that
                    behind lane 3 at a 26 ns core clock             queued it: 7 errors in windows clean with the new
                                                                    set (7 with the old)``
``core_ring_reset`` APPLY of lane 2 and of the thresholds swept     ``lane 2, APPLY last byte 169.0 ns after core_rst_n
                    across their resend after a 10 ns core reset,   rises: 6 errors ...``; ``alarm low ... APPLY 0x10
                    and of lane 3 and the thresholds after a ring   last byte 249.0 ns after core_rst_n rises``;
                    reset                                           ``lane 3, APPLY executed 228 ns after ring_rst_n
                                                                    rises: 6 errors ...``; ``alarm low ... executed
                                                                    268 ns after ring_rst_n rises``
``fifo_full``       640 windows of 16 one-error bursts back to      ``lane 0 records reached plus status word 8 is
                    back on every lane, each spacing table          0x27c2, expected 0x2800`` (62 records short; 61,
                    cleared in the traffic                          62 and 63 on lanes 1 to 3)
=================== =============================================== ==================================================

Each sweep fails at exactly one offset on release 1.3, and an APPLY one
cycle earlier or later is kept. On release 1.4 word 8 reads 7,013 on each
lane, and 3,227 records reached the tables of the 10,240 formed. The unit
bench ``fifo_balance_tb`` balances both of its cases on release 1.4's units
(``make fix-unit-test``: the clear case 1,600 records made, 301 taken, 1,299
lost), and fails with the full-FIFO term of the count dropped (899 records
neither taken nor counted). The unit benches of ``error_event``, ``epm_lane``,
``lane_ctrl`` and ``ring_bridge`` pass on release 1.4 with
``eco/release_1_4/unit.patch``, which makes two of them read the 3-bit count.
``ring_node_tb`` and the unit ``batting_epm_tb`` still expect release 1.1's
ID and fail on releases 1.2 to 1.4 alike; neither is in CI.

The function checks of both new configurations passed on a build beside
the layout runs (``signoff run ... --only lock,design,bench,mutants,coverage
-j 4``, at 1d3e59f's sources):

================ ====================== ============== ================================
Configuration    Bench                  Coverage       Mutants
================ ====================== ============== ================================
epm_lane_fix     16 of 16 items, 41 s   100%, 100%     26 of 30, 16 of 20
batting_epm_fix  20 of 20 items, 52 s   100%, 99.8%    29 of 30, 19 of 20
================ ====================== ============== ================================

The mutant figures equal release 1.2's at both levels. Release 1.4's bench
first had the new cases as four runs of their own, which the design check
refused (``bench/runs: 16 runs (at most 12)``), so they were folded into
the three runs above, with fewer swept targets, and each folded case takes
the state that the run before it left as its start.

2. Run 62: release 1.3 rebuilt
==============================

The machine of this session came with an empty build folder, so release
1.3's databases were rebuilt by ``make -j 2 top power-lane`` and then
``make -j 2 power-top`` at 1031f79, with eight threads a stage, beside
this session's other runs. The stages took the times below.

======================================== ===========
Stage                                    Wall time
======================================== ===========
Lane, synthesis to ``7_2_grt``           about 8 min
Lane ``8_1_route``                       1,558 s
Lane ``9_eco``                           5,570 s
Lane's recovery ``9_power``              5,481 s
Top, synthesis to ``8_2_fill``           about 38 min
Top ``9_eco``                            4,603 s
Top ``9_1_clock``                        1,520 s
======================================== ===========

The recovered lane reads as run 46's: 1,402 cells removed and 509 resized,
1,694 nets to route, setup +36.0 ps at SS and hold +4.7 ps at FF in the
stage's report. Release 1.2's ECO of the top and the top's recovery were
still running when this record was written, so release 1.3's top was not
there for the top's ECO.

3. Run 63: trial of the lane's edit and rounds
==============================================

The lane's edit ran first on run 62's ``9_eco_1`` database of the frozen
lane, in a scratch folder. It copied 104 cells of the new cones, added six
scan flops, took the eight dead registers out of their chains (the old
``cnt_lost``, ``lost_in`` and six of ``lost_waiting``) and swept their logic.
Two findings changed the scripts:

- Two new flops were hung on buffered leaves of gated clocks
  (``g_detector[2].u_detector.set_clk`` and ``u_ctrl.lane_set_clk``), which
  trace to ``lane_clk`` through a clock gate. ``flow/fix_patch.tcl`` now
  leaves out every leaf behind an ICG, and the six flops sit on
  ``clknet_leaf_56`` and ``_60`` of ``lane_clk``.
- The first route named three pins without access points
  (``done_decisions[63]/SE``, the frozen lane's own 9_eco had the same, and
  the SI pins of two detector level flops). Release 1.2's rounds take the
  first pin of a failed route alone, so each pin cost a route of about 10
  minutes. ``flow/fix_rounds.tcl`` takes off the wires around every pin
  that a route names.

The trial was stopped in its third route, with its folder written by two
sessions at once, so it gave no timing.

4. Run 64: the lane's ECO
=========================

Run 64 is ``make fix-lane`` at f06bedf on run 62's recovered lane. The
edit took 166 s: 121 cells added (104 cone copies, six scan flops, four
read-tap buffers and seven hold buffers on placement parasitics), 144
removed (the eight dead registers and 136 cells of their logic and of the
old counter), 741 nets to route, no start cell moved. The six new flops
joined chains ``lane_scan_in[1]`` and ``[2]`` (1,238 and 1,230 elements
against 1,235) on leaves 56 and 60 of ``lane_clk``. Round 1 routed with one
pin without access (``u_buffer.g_slot[2].g_beat[3].stored[30]/SI``, wires
within 2 um taken off) and 0 router violations, and then read the new paths
as below.

======= ============ ==========
Corner  Setup, ps    Hold, ps
======= ============ ==========
SS      -646.5       +51.3
FF      +96.7        +19.3
======= ============ ==========

The 14 endpoints short of setup were word 8's counter bits 18 to 31. The
path from ``u_ctrl.lost_in[0]`` ran through the copied carry chain, three
OR5x1 and seven OR3x1 gates each driving 9 to 13 fF at about 100 ps of
slew, to ``fix_82`` (AND3x1) at (37.6, 51.0) um, 30 um from its flop among
counter 8's flops at x 52 to 88 um, y 77 to 82 um:

.. code-block:: text

     5   10.9  112.2  112.4  689.6 v fix_18/Y (OR5x1_ASAP7_75t_L)
     4    9.1   98.8  104.2  793.9 v fix_35/Y (OR5x1_ASAP7_75t_L)
     ...
     1   13.0  171.6  109.4 1669.6 ^ fix_82/Y (AND3x1_ASAP7_75t_L)
               173.9   11.7 1681.3 ^ u_ctrl.counters[8][30]$_SDFF_PN0_/D
                           -646.5   slack (VIOLATED)

The frozen counters have the same depth of OR gates, at 40 to 60 ps a gate
with 1 to 5 fF, and meet with +75 ps. The copy's cells had been placed at
the centre of the pins of their nets, and the reset net, whose pins span
the lane, pulled them to its middle. Round 2's repair resized 68 cells,
inserted four buffers and stopped at an estimated -136 ps ("Unable to
repair all setup violations"), so the run was stopped in its second route.
``flow/fix_patch.tcl`` now leaves nets of more than 12 pins out of a new
cell's centre, and repairs the new cells for setup on placement parasitics
before the first route, with every start cell untouched.

5. Run 65: the lane's ECO again
===============================

Run 65 is ``make fix-lane`` at 488a9fe on the same start. The edit took
117 s: setup on placement parasitics read -115.4 ps before the repair and
+4.7 ps after it (10 cells resized), and 514 nets were routed afresh.
Round 1 routed with one pin without access (the same ``stored[30]/SI``,
wires within 2 um taken off), 0 router violations, and read the new paths
at +12.9 ps setup at SS and +20.3 ps hold at FF, so no second round ran.
The electrical round found 44 pins over the 320 ps slew limit at SS, all
on the lane's synchronized reset net, which the copied cones had given 44
more loads. It buffered the net (one BUFx4f), routed it with 0 violations
and left 0 slew and 0 capacitance misses at SS and FF. No start cell moved.

The stage's report of the whole lane (``9_1_eco.rpt``) then read as below,
against release 1.3's lane (run 62's ``9_power.rpt``).

======================== ============ ============
Figure                   Release 1.3  Run 65
======================== ============ ============
Setup, SS                +36.0 ps     +12.7 ps
Hold, SS                 +7.6 ps      +8.1 ps
Hold, FF                 +4.7 ps      -0.7 ps
Hold TNS, FF             0            -1.1 ps
Flops                    5,451        5,449
======================== ============ ============

The stage's report read two scan hops inside ``g_detector[3]`` as missing
hold at FF by -0.7 ps and -0.4 ps. That reading is the report's, not the
layout's: the electrical round's last session (``flow/eco_electrical.tcl``,
release 1.2's script) loads both corners and reads the extraction once,
without ``-corner``, so the fast corner is timed without the extraction's
wires. The same database read again with its extraction given to each
corner, and at FF alone, reads a worst hold of +5.0 ps at FF and +8.1 ps at
SS (run 66). Setup is met, with word 8's counter now the worst path. The
run was stopped before its final netlist and views.

6. Run 66: the lane's views and sign-off
========================================

Run 66 is ``make fix-lane`` and ``make signoff-fix-lane`` at 9d93c41 on
run 65's routed lane, whose stages were up to date: the final netlist and
extraction (40 s), the abstract and the three timing views (one corner a
session, 11 to 24 s each) and the GDS (28 s). ``signoff run
signoff/epm_lane_fix.toml --record`` then gave SIGNOFF PASS (28 checks
passed; macros, antenna, rebuilt, levels, faults and record not
applicable), in 36 min with four cores beside the top's recovery.

======================== ============ ============
Figure (sign-off)        Release 1.3  Run 66
======================== ============ ============
Setup slack              +36.0 ps     +12.7 ps
Hold slack               +2.7 ps      +3.0 ps
Power                    9.050 mW     9.040 mW
Cell area                4,495.7 um2  4,492.8 um2
Timed endpoints          22,107       22,099
Synthesized cells        25,540       25,303
Goals (frozen ECO)       n/a          8 of 8
======================== ============ ============

The record's figures are in ``signoff.csv`` (rows ``epm_lane_fix``).
``signoff run --release`` on the same database then gave SIGNOFF PASS at
9221928 (29 checks, the record's 18 figures within 2%), and again at
2a1a4ca once the configuration planted the word-8 fault (30 checks; faults
1 of 1: with ``tests/cases/faults/release_1_3_lost_count.patch``, release
1.4's RTL without its mend of word 8, bench run ``fifo_full`` fails). Lane
mutants 26 of 30 and 16 of 20 caught, coverage 100% of lines and branches.

``flow/fix_patch.tcl`` changed after run 65 for the top (section 7). With
the changed script, the lane's edit in a scratch folder gave the same edit
list, endpoints, cell changes and SDC as run 65's, and a database whose
DEF equals run 65's edit database but for the wires of the 182 nets that
the rounds' access step took off in place.

7. Run 67: the top's ECO and its sign-off
=========================================

Before run 67, the edit and the routing rounds ran once on release 1.2's
routed top in a scratch folder. The edit copied 54 cells and took the five
``push_take`` flops out of ``scan_in[6]`` (784 to 779 flops); round 1
routed with 0 violations, the new paths read +8,890 ps setup at SS and
+26.8 ps hold at FF, and the electrical round buffered the ring node's
reset net (10 slew misses).

Run 67 is ``make fix-top`` on release 1.3's rebuilt top (run 62's folder,
its recovery and timing stage finished in this run: 58 min and 20 min, 22
hold buffers and 24 drivers sized up, as in run 59).

- The edit at 9d93c41 stopped on a hop that a later dead register's
  removal took: the five ``push_take`` flops stand next to each other on
  ``scan_in[6]`` (STA-2200, ``push_take[2]/SI`` not found). The hop list
  now keeps only hops whose flop remains.
- It then stopped three times out of three with a segmentation fault in
  ``global_route -end_incremental`` (``grt::GlobalRouter::updateDirtyRoutes``).
  Taking the lane master's implant obstructions off did not help; deferring
  the destruction of the 18 nets that the edit empties until the
  incremental route had ended did (``DEFER_NET_REMOVAL=1``, the top's rule
  only). The edit then took 75 s: 54 cells added (the cones of
  ``push_pending[0..4]``), 23 start cells removed (the five flops and 18
  cells of their logic), 117 start cells beside new cells, 342 nets taken
  off.
- Round 1 (17 min) routed with 0 violations; new paths +9,007.6 ps setup
  and +74.2 ps hold at SS, +21.0 ps hold at FF; 1,775 nets differ from the
  start, clock trunks among them. The electrical round found no miss.
- Sign-off with ``--record`` at 5580482 failed ``clocks`` alone among the
  judged checks: ``u_ring.delivered[0]/CLK`` read 75.1 ps of clock slew at
  TT against 60 ps, on ring clock leaf ``clknet_leaf_123_ring_clk``, which
  the route had drawn afresh once two ``push_take`` flops left it (56.4 ps
  on release 1.3's route; the next register clock pin read 47.4 ps). Its
  ``power``, ``ir`` and ``levels`` errored because the lane's ``--release``
  run had emptied ``build/signoff/epm_lane_fix`` when this one started;
  every other check passed, faults 2 of 2 among them.
- The clock round (``flow/fix_clock.tcl``, stage ``9_1_clock``) moves each
  register clock pin above 57 ps at TT to the nearest ungated leaf of the
  same clock and routes the two leaves again: ``delivered[0]`` went to
  ``clknet_leaf_105_ring_clk``, 9.8 um from its buffer. A trial on a copy
  of ``9_1_eco`` and the stage itself (20 min) gave the same result: 0
  router violations, no register clock pin above 57 ps at TT, and, one
  sign-off mode and corner a session with paths from input ports left out,
  setup +10.6 ps at SS and hold +6.8 ps (func, SS), +3.7 ps (func, FF),
  +4.8 ps (shift, SS) and +3.6 ps (shift, FF), against sign-off's +10.3,
  +6.8, +5.8, +4.8 and +3.9 ps on ``9_1_eco``. The worst func hold at FF
  moved to a scan hop of ``u_ring.g_lane[2].shadow_levels_q``, on a leaf
  that the round redrew. With the SDC's own input delays, the scan input
  ports read up to 1.0 ps short of hold at SS here and 0.7 ps over it on
  release 1.3's signed-off top; sign-off times those ports against its own
  budgets.
- Sign-off with ``--record`` at d2351a8 gave SIGNOFF PASS batting_epm_fix
  (31 checks; antenna, rebuilt and record not applicable) in 52 min, and
  ``--release`` at 0ef3395 gave SIGNOFF PASS (32 checks, the record's figures within 2%) in 60 min. ``make fix-checks`` (30
  min) passed every own check, and ``make handoff RUN=run67`` built the
  hand-off set (24 files, 14 checks, every one PASS).

The first sign-off ran on the configuration that 5580482 commits.

======================== ============ ============
Figure (sign-off)        Release 1.3  Run 67
======================== ============ ============
Setup slack              +11.2 ps     +10.6 ps
Hold slack               +3.9 ps      +3.6 ps
Clock-pin slew at TT     n/a          49.7 ps
Power                    103.37 mW    103.33 mW
Cell area                3,200.4 um2  3,201.5 um2
Timed endpoints          17,480       17,460
Cells added, removed     n/a          54, 23
Nets rerouted            n/a          370
Mutants caught           n/a          29/30, 19/20
Coverage                 n/a          100%, 99.8%
Faults planted, caught   n/a          2 of 2
======================== ============ ============

The faults check's two items read as release 1.3 failed: "alarm low after
a record of length 1, ALARM_LEN 1, APPLY 0x10 17 ring cycles after APPLY
0x1F" (level_change) and "lane 0 records reached plus status word 8 is
0x27c2, expected 0x2800" (fifo_full). Flat timing (own check): setup
+10.6 ps at SS, hold +5.9 ps (func, SS), +3.7 ps (func, FF), +3.9 ps
(shift, SS) and +2.7 ps (shift, FF).

8. Open items and what went unchecked
=====================================

Release 1.4 is signed off at both levels and is the released design.

- The lane's release 1.4 layout was built at 488a9fe and 9d93c41, before
  ``flow/fix_patch.tcl`` changed for the top. The change was shown not to
  alter the lane's edit (section 6), but the lane's rounds, electrical
  round and views were not run again with it.
- ``flow/eco_electrical.tcl`` (release 1.2's) reports its result with
  both corners loaded and the extraction read once, so its stage report
  gives FF hold without wires (the -0.7 ps of run 65, +1.8 ps of run 67).
  Sign-off and the rounds read each corner on its own.
- The top's edit needs ``DEFER_NET_REMOVAL=1`` to pass the incremental
  global route; the cause inside the router was not found.
- The bench cases run at one clock phase each; the APPLY sweeps leave out
  lanes 0, 1 and 3 without a reset and after a core reset, and the error
  threshold; the lane sweep without a reset runs a 26 ns core clock. The
  unit benches ``ring_node_tb`` and ``batting_epm_tb`` expect release 1.1's
  ID and fail on releases 1.2 to 1.4 alike; neither is in CI.
- The ID (0x4550_4D02) does not tell release 1.4 from release 1.3.
