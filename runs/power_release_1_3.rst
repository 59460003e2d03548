==========================================
Release 1.3: power and area recovery
==========================================

Release 1.3 takes back power and area that nothing needs from release 1.2's
routed databases, as one ECO stage a level (``flow/power_recovery.tcl``,
``eco/power.mk``). The function, the RTL, the bench and the outline are
release 1.2's. The lane's recovery gives new lane views, and the top's
recovery, its sign-off and the flat checks read them.

1. Analysis of release 1.2
==========================

Power is read at TT with the workload's activity as release 1.2's sign-off
runs took it (``scripts/power_groups.tcl`` on each level's final database
and extraction, ``make power-analysis``). The lane's total, 9.286 mW, equals
sign-off's ``power_mw`` of run 41, and the top's standard cells give
6.173 mW against sign-off's 6.186 mW. The tables below are excerpts of
``build/power_analysis/lane.txt`` and ``top.txt``.

The lane's power by group is listed below.

================= ====== ======== ============ ============= =========== =========
Group             Cells  Area um2 Internal mW  Switching mW  Leakage mW  Total mW
================= ====== ======== ============ ============= =========== =========
Clock network        929    186.8        1.075         1.367      0.0062     2.448
Registers          5,451  1,988.2        4.107         0.233      0.0156     4.356
Combinational     23,689  2,478.5        1.284         1.172      0.0263     2.483
Total, lane                              6.466         2.772      0.0480     9.286
================= ====== ======== ============ ============= =========== =========

The top's standard cells are listed below. The SRAMs' power is fixed, and
the lanes count with their own run's power.

================= ====== ======== ============ ============= =========== =========
Group             Cells  Area um2 Internal mW  Switching mW  Leakage mW  Total mW
================= ====== ======== ============ ============= =========== =========
Clock network        583    104.2        1.458         1.494      0.0017     2.953
Registers          3,870  1,412.5        3.052         0.006      0.0101     3.069
Combinational     18,680  1,879.3        0.057         0.069      0.0258     0.151
Total, own cells                         4.567         1.569      0.0376     6.173
================= ====== ======== ============ ============= =========== =========

Cells by origin, with the stage whose database first holds them, are listed
below. A cell counts as resized where its master differs from that stage's.

========================= ===================================== ============================================
Origin                    Lane                                  Top
========================= ===================================== ============================================
Synthesized logic         20,151 (88 resized, 0.021 mW)         13,838 (398 resized, 0.007 mW)
Repair buffers            1,067 (987 placement, 80 tree stage)  1,373 (1,109 placement, 261 global route)
Hold buffers              2,471 (2,217 tree stage, 133 global   2,837 (1,547 tree stage, 969 global route,
                          route, 121 ECO stage)                 110 ECO stage, 211 clock ECO stage)
Clock tree                929, of them 313 dummy loads          583, of them 155 dummy loads
ECO cells                 none                                  632 (release 1.2)
Registers                 5,451 (61 resized, 0.125 mW)          3,870 (80 resized, 0.062 mW)
========================= ===================================== ============================================

Leakage is 0.5% of the lane's power and 0.6% of the top's own cells, so a
change of flavour pays only through internal power. With every cell of the
lane swapped from LVT to RVT (a scratch session, no timing kept), the lane
read 8.740 mW: registers 0.18 mW less, logic 0.22 mW less, clock network
0.14 mW less. That is the ceiling of a flavour change. Repair upsized few
cells (88 in the lane's logic, 0.021 mW), so downsizing in place has little
to take back. Most of what can go lies in the clock network: dummy loads of
the tree builder (0.158 mW lane, 0.230 mW top), oversized tree buffers and
their flavour.

The estimates that set the goals of section 4 come from the edit step's
database of each level, read the same way before routing.

2. The recovery
===============

Each level's stage starts from release 1.2's routed database and its
extraction, with SS and FF loaded, and works through the classes below in
order. A change stays only if every endpoint that it can reach keeps its
slack, or stays above the start's worst slack plus a guard (setup 5 ps,
hold 2 ps), if the clock-pin slew stays under 59 ps at SS (at least 1.19
times TT's on both levels, so under 50 ps at TT) and each clock's sink
arrivals stay inside the start's window, and if the design's worst slack
stays where it started. After each class the whole design is timed afresh
with the extraction read again, and a worst slack below the start stops
the stage.

1. Dummy loads of the tree builder are removed.
2. Tree buffers are stepped down, leaves first, by up to five sizes.
3. Hold buffers whose output holds 6 ps more than the line are bypassed in
   groups of 100, each group timed afresh as a whole.
4. Logic with 120 ps of setup to spare is stepped down in place.
5. Tree buffers go from LVT to RVT.

The lane's registers at its ports set the arcs of its timing view, so the
clock cells above them (150 clock pins) are left alone. The removed cells
stand under ``[frozen] except`` in each configuration, written by
``eco/power_except.py`` from the stage's change list.

Two classes were tried and left out. Registers from LVT to RVT, in batches
of 250 and less, took the design's hold below the start in 120 of 136
tries. Logic from LVT to RVT in batches left 1.1 ps of hold at FF once
every batch was in. ``replace_cell`` drops the parasitics of the cell's
nets, and incremental timing then read -254 ps of setup where a full
update read 33.8 ps, so the stage now reads the extraction again before
each full check.

3. Runs
=======

Run 45 is the lane's first recovery stage at 9d1ada6 and 427b6e1 (the edit at
9d1ada6, its route resumed at 427b6e1 with ``POWER_RESUME=1`` after the
access step had looked the router's escaped pin name up without its
escapes; ``flow/stage.sh`` stamped it from the edit database). Run 46 is the
lane's stage after the fix of section 3.2, followed by the top's. Wall times are this machine's,
shared with run 44, and vary with the machine.

3.1 Run 45, lane
----------------

The edit took 36 minutes, and the route 38 minutes with one access retry,
ending with 0 router violations. Its changes are listed below.

=================================== ======= ==============================
Change                              Cells   Detail
=================================== ======= ==============================
Dummy loads removed                 295     18 held above port registers
Hold buffers removed                1,124   of 2,471
Tree buffers stepped down           337     BUFx12f to BUFx8 and BUFx10, BUFx8 to BUFx4f
Logic stepped down                  228     buffers and inverters, 120 ps to spare
Tree buffers to RVT                 53      357 kept, 145 held
Nets whose wires were taken off     1,913
=================================== ======= ==============================

Read with its own extraction at TT, the recovered lane drew 9.050 mW
against 9.286 mW (0.236 mW, 2.5% less), with 4,491.3 um2 of cells against
4,653.5 um2 (3.5% less). The flow's own timing read setup +35.5 ps at SS
(start +33.8 ps) and hold +3.3 ps at FF on the functional path from
``cfg_data[0]`` to ``u_ctrl.cfg_data_in[0]`` (start +4.0 ps). Sign-off ran
on it with ``--record`` and passed lock, placement, size, structure, grid,
design, frozen (7 of 7), lvs, equiv, crossings and routing before it was
stopped for the fix below.

3.2 The top on run 45's lane
----------------------------

The top's recovery read its start on run 45's lane views at -17.7 ps of
setup at SS. The path runs from ``u_lane0/lane_clk`` to the port
``lane0_scan_out[1]``, whose arc in the lane's view grew to 380 ps. The
lane's edit had stepped buffers on its scan-out and other port paths down
within the lane's own port budgets, which the top's budget does not leave.
The lane's stage now holds every cell between its ports and its registers
as well as the clocks of those registers, so that its views keep their
arcs. Run
46 builds the lane again with that rule, and the top's recovery follows on
its views.

3.3 Run 46, lane with its port paths held
-----------------------------------------

Run 46 is the lane's stage at c8d1e18 (``make power-lane``). The edit held
150 register clock pins and 284 port-path cells, took 22 minutes, and the
route 31 minutes with one access retry at the same scan pin as in run 45,
ending with 0 router violations. Its changes are listed below.

=================================== ======= ==============================
Change                              Cells   Detail
=================================== ======= ==============================
Dummy loads removed                 295     18 held
Hold buffers removed                1,107   of 2,471
Tree buffers stepped down           337     mostly BUFx12f to BUFx5 and
                                            BUFx6f, BUFx8 to BUFx4f
Logic stepped down                  119     buffers and inverters
Tree buffers to RVT                 53      357 kept, 145 held
Nets whose wires were taken off     1,694
=================================== ======= ==============================

The lane's power and area after the recovery, with its own extraction, are
listed below against the start.

================= ============ ============ ============ ============
Group             Start mW     Run 46 mW    Start um2    Run 46 um2
================= ============ ============ ============ ============
Clock network     2.448        2.195        186.8        112.0
Registers         4.356        4.379        1,988.2      1,988.2
Combinational     2.483        2.477        2,478.5      2,395.5
Total             9.286        9.050        4,653.5      4,495.7
================= ============ ============ ============ ============

That is 0.236 mW (2.5%) and 157.8 um2 (3.4%) less. The registers draw a
little more, as their clock edges are slower. The flow's own timing read
setup +36.0 ps at SS (start +33.8 ps) and hold +4.7 ps at FF (start
+4.0 ps). Register clock pins read 39.9 ps at TT at worst (release 1.2:
31.2 ps, limit 60 ps). A tree buffer's own input reads 68.3 ps at TT, as
one did 65.4 ps in release 1.2; sign-off judges the register and SRAM
pins. The lane's abstract differs from release 1.2's only in two
obstruction shapes of the RVT implant layers.

On run 46's views the top's recovery starts at setup +10.0 ps and hold
+3.7 ps, release 1.2's figures.

3.4 Runs 47 and 48, the lane's sign-off
---------------------------------------

Run 47 is ``signoff run signoff/epm_lane_power.toml --record`` at 1d4467a
on run 46's lane, 19 minutes. Its last lines are below.

::

    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS epm_lane_power: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Its figures against release 1.2's lane (run 42) are listed below.

============================ ============= =============
Figure                       Release 1.2   Run 47
============================ ============= =============
Power at TT (mW)             9.286         9.050
Clock network (mW)           2.448         2.195
Registers (mW)               4.356         4.379
Combinational (mW)           2.483         2.477
Cell area (um2)              4,653.5       4,495.7
Setup, func SS (ps)          +33.8         +36.0
Hold, func FF (ps)           +4.0          +4.7
Hold, shift FF (ps)          +2.0          +2.7
Clock-pin slew at TT (ps)    31.2          39.9
Clock skew (ps)              31.5          29.1
IR drop (%)                  0.30          0.28
Mutants (of 30, of 20)       26, 16        26, 16
Coverage, lines and branches 100%, 99.4%   100%, 99.4%
============================ ============= =============

The frozen check passed 7 of 7 with 1,402 cells removed, 468 resized, none
added or moved and 4,412 nets rerouted, within the goals of 1,402, 509, 0,
0 and 5,000. Run 48, ``signoff run --release`` at e374fb5 with its own
``--out``, gave SIGNOFF PASS epm_lane_power with 29 checks, the record
among them, in 22 minutes.

3.5 Run 46, top
---------------

The top's stage ran on run 46's lane views (``make power-top``) from
release 1.2's start at +10.0 ps of setup and +3.7 ps of hold. The edit took
about 38 minutes and the route about 20, with 0 router violations. It
removed 155 dummy loads and 1,512 of 2,837 hold buffers, stepped 352 tree
buffers and 1,063 logic cells down and took 185 tree buffers to RVT, and
took the wires of 2,919 nets off. With its own extraction the top's cells
drew 5.306 mW at TT against 6.173 mW (14.0% less), the clock network 2.078
mW against 2.953 mW, and the cells covered 3,198.1 um2 against 3,396.0 um2.

The flow's timing of the routed top missed hold, so it is not signed off:

::

    hold_wns_ps_ss         -4.3     u_ring.shadow_ctrl[1][6] to u_ring.read_word[5], RCLK
    hold_wns_ps_ff         -1.3     op_data[179] to op_data[189], CCLK scan path
    wns_ps_ss              9.9

The edit had judged the bypassed hold buffers with the start's extraction,
in which the moved loads have no wire, and the rerouted nets came out
faster. The top's stage needs a hold round on its routed database, as
release 1.2's ECO rounds have, and its sign-off was stopped at its start.

3.6 Run 44, make signoff from an empty folder
---------------------------------------------

Run 44 is ``make signoff`` of 908c099 (release 1.2's commit) on a fresh
clone with an empty build folder, started first in the session and run
beside the recovery at a lower priority. Its steps are listed below.

================================================ =========== ===========================================
Step                                             Wall time   Result
================================================ =========== ===========================================
Lane, RTL to views                               1 h 50 min  detailed route 24 min, ECO stage 77 min
Lane sign-off beside the top's build             25 min      SIGNOFF PASS epm_lane (27 checks; lock N/A
                                                             in a clone without the locked copy)
Top sign-off beside own checks and the ECO       2 h 9 min   SIGNOFF PASS batting_epm (29 checks); own
                                                             checks and ECO failed, see below
Release 1.2's ECO and its sign-off               1 h 40 min  SIGNOFF PASS batting_epm_eco (29 checks)
================================================ =========== ===========================================

Both frozen levels came out equal to run 38's and the ECO'd top equal to
run 41's: their final DEFs match line for line. The whole run took 6 h 4
min on a machine shared with the recovery. In the second step the top's
global route stopped with signal 11 in the router
(``GlobalRouter::adjustTileSet``), and the third step built it again from
that stage without a fault. The own checks and the ECO of the third step
ran beside that rebuild and read files that were not there yet
(``MACRO_PIN_SLEW FAIL: netlist build/batting_epm/final.v is missing``,
the ECO's start database), and the ECO's own checks failed the same way in
the fourth step. ``make signoff`` now makes the own checks, the ECO and
every release's checks wait for the files they read. Both steps' own checks
then ran again on run 44's folder at 9a216a7 (``make -k -j 2
signoff-checks eco-checks``, 22 minutes, every stage up to date), and every
check passed on both tops, among them flat hold +2.0 ps shift at FF, the
flat CCLK tree at 65/328 ps (release 1.1) and 67/332 ps (release 1.2) at
SS, and scan shift through 24 chains (25,642 and 25,654 flops). A ``make
signoff`` from an empty folder with release 1.3 has not been run.
