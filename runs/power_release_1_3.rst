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

The changes are judged on the start's extraction, in which a resized
clock buffer keeps its old wires. Routed and extracted afresh, the top of
run 46 read less latency at some stepped-down ring-clock leaves than its
edit had (section 3.5), and missed hold. The top therefore has a timing
stage after its recovery (``flow/power_hold.tcl``, stage ``9_power_hold``),
which reads the routed recovery with its own extraction and works in
rounds. Each round buffers every endpoint below the start's worst hold plus
2 ps in front of its pin (BUFx2, on a net of its own, where the endpoint
keeps 30 ps of setup above the start's worst). It also sizes up the cells of
the worst path of every endpoint below the start's worst setup plus 0.5 ps, one at
a time, where the endpoint gains and no hold falls below the line. Only the
new and resized cells are legalized, and only the touched nets are routed
again. The round is extracted and measured again, up to three rounds. The
lane's recovery met its lines as routed (runs 46 and 47) and has no such
stage.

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

3.6 Runs 51 to 55, the top's timing stage
-----------------------------------------

The cause of run 46's hold misses was read on the three databases at SS
(the start, the edit on the start's extraction, the routed recovery on its
own extraction), path by path. At ``u_ring.read_word[5]/SI``, fed straight
from ``u_ring.shadow_ctrl[1][6]/QN`` with no buffer between, hold was
+69.0 ps at the start, +23.1 ps in the edit and -4.3 ps routed. The ring
clock's leaves there had been stepped down from BUFx8 to BUFx3. In the edit
the launching leaf (``clkbuf_leaf_83_ring_clk``) took 63.7 ps, and routed
41.8 ps, with the net's capacitance within 2% (3.60 against 3.66 fF); the
capturing side read alike in both. So the routed launch came about 24 ps
earlier than the edit had judged. ``u_ring.write_bytes[0]`` and ``[9]`` fell
the same way. The setup path, ``u_engine2.u_pattern.u_macro`` through logic
back to its own ``wd_in[52]``, read +9.9 ps against the start's +10.0 ps
with its data delay within 0.2 ps: its clock pin's reconvergence credit
changed.

Run 51 is the timing stage as first written (``flow/power_hold.tcl`` at
07f206c, ``make build/batting_epm_power/9_power_hold.odb``, 18 minutes). Its
first round buffered the 22 endpoints below +5.7 ps of hold and sized
``hold3702`` up from BUFx2 to BUFx3 (``wd_in[52]`` from +9.9 to +11.2 ps).
It routed with 0 violations, and the second round found nothing short. The
flow then read +11.2 ps of setup, and hold of +6.9 ps at SS and +5.8 ps at
FF. The own checks on it (``make power-checks``, 31 minutes) all passed, with
flat hold +4.4 ps func and +2.4 ps shift at FF and flat setup +11.2 ps.
Its sign-off (``make signoff-power-top POWER_SIGNOFF_ARGS=--record`` at
65ad540, 37 minutes) failed on three points, and passed the other 26 checks
with slack +11.2 ps setup and +3.9 ps hold:

::

    FAIL  macros       14 of 15 items passed
            fail lef/epm_lane: 2 differences from the LEF that the layout was made with:
            the obstructions on RVTN, the obstructions on RVTP
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 1 cells differ between the GDS and the database: epm_lane is
            not drawn as in its library
    FAIL  drc          2 of 3 items passed  (the same item)
    FAIL  electrical   7 of 13 items passed
            fail capacitance/func/FF: 20 pins over; worst _23024_/Y 32.84 fF (at most 23.04)

- The top's database came from release 1.2's and held release 1.2's lane
  master, which lacks the RVT implant obstructions of the recovered lane's
  abstract. The stage ``9_power_abstract`` (``flow/power_abstract.tcl``)
  now gives the master the obstructions that the new abstract adds. It
  stops on any difference of size, pins or old obstructions, and it was
  seen to stop on a copy of the lane's LEF with one pin moved
  (``FLOW FAIL: epm_lane: pin core_scan_out has other shapes``).
- The recovery's logic step had taken 20 NAND2 drivers from x2 to x1p5,
  and their loads exceeded the smaller cell's 23.04 fF. It judged slew
  (250 ps), not capacitance. The same step had taken ``_16564_``, which
  drives ``u_lane2/cfg_data[4]`` and ``u_lane3/cfg_data[4]``, from INVx3 to
  INVx1, and that pin read 319.8 ps of slew against 320 ps (release 1.2:
  4.5 ps of room at its worst pin). The timing stage now repairs these
  first (section 2). A scratch repair session on run 46's routed top put
  all 21 back at their start masters in one pass, with nothing left short.

Run 52 is the stage again with the electrical repair (a9a2280, 22
minutes, one round, then nothing short), the new abstract stage and the
final files. Its sign-off (at e849991) was stopped after nine minutes, on
two findings:

- ``lvs`` failed again on ``epm_lane is not drawn as in its library``. The
  stream (``flow/stream.py``) took its blocks from the build folder above
  the level's own, not from ``BLOCK_DIR``. Release 1.3's top had therefore
  been streamed with release 1.2's lane GDS. It now reads ``BLOCK_DIR``
  where given and names the block GDS that it read in its log. Release
  1.2's streams give no ``BLOCK_DIR`` and read the same files as before.
- ``electrical`` failed on two drivers at FF alone (``_24835_/Y`` 23.57 fF
  and ``_25869_/Y`` 23.25 fF against 23.04 fF), both stepped down by the
  recovery. The round's report of violators had listed neither. The
  first fix named each corner in that report, which run 54 showed was not
  enough.

Run 54 is the stage again with both fixes (0b69704, 23 minutes). The
stream's log now names ``build/epm_lane_power/final.gds`` as the lane's
GDS, and its sign-off passed ``lvs`` (7 of 7) and every check before it.
But its round again found no driver short in its second round, while the
same database read ``_24835_/Y`` at 23.57 fF at FF in a report of the
worst pins. ``report_check_types -violators`` and
``sta::max_capacitance_violation_count`` listed nothing at either corner
(0), and the report of the worst 3 pins with ``-scenes ff`` marked both
VIOLATED. The round now reads each corner's report of its worst 2,000 pins,
with the state of each row, and stops if a report has no row or ends
inside its misses. A scratch repair on run 54's first round found both
drivers and put them back at NAND2x2. Run 54's sign-off was stopped after
``lvs``.

Run 55 is the stage again with that report (2f58a6e, 20 minutes). Its
first round found 22 endpoints short of hold, one of setup and 23 drivers
short of the electrical limits (22 NAND2, one inverter), buffered the 22,
sized ``hold3702`` up and put the 23 back at their start masters. It took
the wires of 95 nets off and routed them with 0 violations, and the second
round found nothing short:

::

    POWER HOLD round 1: lines setup 10.5 ps, hold 5.7 ps; 22 endpoints short of hold, 1 of setup,
                        23 drivers short of the electrical limits
    POWER HOLD round 1: 22 hold buffers, 24 cells sized up, 95 nets to route
    POWER HOLD round 1: Router violations: 0
    POWER HOLD round 2: lines setup 10.5 ps, hold 5.7 ps; 0 endpoints short of hold, 0 of setup,
                        0 drivers short of the electrical limits

The flow then read +11.2 ps of setup at SS, and hold of +6.9 ps at SS and
+5.9 ps at FF. Every own check on the recovered top passed (``make
power-checks``, 20 minutes, and ``make power-clock-slew``):

::

    FLAT_TIMING PASS: func ss, setup WNS 11.2 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps
    FLAT_TIMING PASS: func ff, hold WNS 4.4 ps TNS 0.0 ps
    FLAT_TIMING PASS: shift ss, setup WNS 309.7 ps TNS 0.0 ps, hold WNS 4.1 ps TNS 0.0 ps
    FLAT_TIMING PASS: shift ff, hold WNS 2.4 ps TNS 0.0 ps
    CAPTURE_SPREAD PASS: ss, spread lane 0 4.2 ps, lane 1 4.2 ps, lane 2 4.2 ps, lane 3 4.3 ps, limit 40.0 ps
    CAPTURE_SPREAD PASS: ff, spread lane 0 4.5 ps, lane 1 4.5 ps, lane 2 4.5 ps, lane 3 4.5 ps, limit 40.0 ps
    CLOCK_TREE PASS: ss, skew/insertion CCLK 73/335 ps, LCLK0 26/233 ps, ..., RCLK 52/344 ps
    CLOCK_TREE PASS: ff, skew/insertion CCLK 38/207 ps, LCLK0 18/137 ps, ..., RCLK 39/214 ps
    MACRO_PIN_SLEW PASS: ss, 0 of 1012 macro input pins above 320 ps, worst u_lane3/cfg_data[13] at 292 ps
    MACRO_PIN_SLEW PASS: tt, 0 of 12 SRAM clock pins above 60 ps, worst u_engine1.u_pattern.u_macro/clk at 53 ps
    SLVT_SHARE PASS: batting_epm, 137 of 21488 standard cells SLVT, 0.6%, limit 32%
    UTILIZATION PASS: batting_epm, 52.4% (8410.7 of 16039.8 um2), target 52% within 1 point
    CHANNELS PASS: u_lane0-u_lane1 6.912 um, u_lane1-u_lane2 6.912 um, u_lane2-u_lane3 6.912 um, limit 12.0 um
    M7_RESERVATION PASS: batting_epm, 2002 of 6006 M7 tracks reserved in 26 bands, ...
    SCAN_SHIFT PASS: batting_epm, 24 chains, 25654 flops shifted at 10 ns with scan_en 1, every pattern intact
    four-state check passed
    CLOCK SLEW batting_epm: worst 56.4 ps at TT, {u_ring.delivered[0]$_SDFF_PN0_/CLK}, limit 60 ps

Release 1.2's top read 56.1 ps at the same clock pin. The flow judges
clock-pin slew at SS, so the TT figure of a pin that the recovery did not
touch can move by the rerouting of its neighbours.

3.7 Runs 56 to 60, the top's sign-off and release runs
------------------------------------------------------

Run 56 is the top's sign-off with ``--record`` at b2d14a2 on run 55's
databases (34 minutes). It passed 29 checks, among them ``frozen`` 7 of 7,
``electrical`` 13 of 13, ``lvs`` 7 of 7, ``drc`` 3 of 3, ``slack`` 42 of
42 and ``goals`` 9 of 9, and failed one:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail epm_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL batting_epm_power (not signed off): 29 passed; failed: levels

The stream's change of run 54 had made the lane's GDS stale by its stamp,
and ``make power-top`` streamed it again. The new file has the size of the
old one and another checksum: the same DEF streamed twice, here and in run
50's folder, gave two checksums (``a1c489b7...`` and ``c5c352e0...``), so
the stream is not byte for byte repeatable. The lane's own run had judged
the old file. Without a judged lane, run 56 counted the lanes with no power
(67.17 mW in all). Run 58 is the lane's ``--release`` run again, on the GDS
as now streamed, with its report where the top reads it. (Run 53, the
lane's ``--release`` run at e849991, had given SIGNOFF PASS with 29 checks
in 29 minutes on the file as streamed before run 54.) Runs 59 (``--record``)
and 60 (``--release``, its own ``--out``) are the top's, at b2d14a2,
side by side after it.

The three runs' last lines:

::

    run 58  SIGNOFF PASS epm_lane_power: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    run 59  PASS  levels       1 of 1 items passed
            PASS  goals        9 of 9 items passed
            SIGNOFF PASS batting_epm_power: 30 passed; not applicable: antenna, rebuilt, faults, record
    run 60  PASS  record       18 of 18 items passed
            SIGNOFF PASS batting_epm_power: 31 passed; not applicable: antenna, rebuilt, faults

Run 58 took 23 minutes, and runs 59 and 60 side by side 32 and 34
minutes. Run 59's figures against release 1.2's top (run 41) are listed below.

================================ ============= =============
Figure                           Release 1.2   Run 59
================================ ============= =============
Power at TT, in all (mW)         105.19        103.37
Own cells (mW)                   6.186         5.318
Clock network (mW)               2.953         2.078
Registers (mW)                   3.070         3.091
Combinational (mW)               0.163         0.149
Cell area (um2)                  3,396.0       3,200.4
Setup, func SS (ps)              +10.0         +11.2
Hold, func FF (ps)               +3.7          +5.9
Hold, shift FF (ps)              +3.7          +3.9
Hold, func SS (ps)               +21.4         +6.9
Clock-pin slew at TT (ps)        56.1          56.4
Worst slew (ps)                  315.5         307.9
Worst load at SS (fF of 23.04)   17.5          20.4
IR drop (%)                      1.706         1.705
Mutants (of 30, of 20)           29, 19        29, 19
Coverage, lines and branches     100%, 99.6%   100%, 99.6%
================================ ============= =============

Both totals count the SRAMs' power twice, as release 1.2's did, and each
lane with its own run's power (9.286 and 9.050 mW). The frozen check passed
7 of 7 with 1,667 cells removed, 1,404 resized, 22 added, none moved and
5,158 nets rerouted, within the goals of 1,667, 1,601, 22, 0 and 8,000.
Hold at SS fell from +21.4 ps to +6.9 ps, since the recovery bypassed hold
buffers down to the line; FF, where the design's worst hold lies, rose at
both modes.

3.8 Run 50, make signoff in run 44's folder
-------------------------------------------

Run 50 is ``make signoff`` in run 44's clone and build folder, whose
release 1.2 databases were built from an empty folder at 908c099. It was
started first in this session at 6c3c519, and the clone was brought to
each new commit of the session while it ran, so its later steps ran the
timing stage's fixes (the last pull, b2d14a2, came before its fifth step).
Make found every release 1.2 stage up to date by content, and built
release 1.3 from release 1.2's databases:

================================================ =========== ===========================================
Step                                             Wall time   Result
================================================ =========== ===========================================
Lane, up to date                                 1 s
Lane sign-off beside the top's views             25 min      SIGNOFF PASS epm_lane (27 checks)
Top sign-off beside own checks, the ECO's        1 h 18 min  SIGNOFF PASS batting_epm (29 checks); own
layout and the lane's recovery                               checks passed; lane recovery 1 h 14 min
ECO sign-off beside its checks, the recovered    1 h 33 min  SIGNOFF PASS batting_epm_eco (29 checks),
lane's sign-off and the top's recovery                       SIGNOFF PASS epm_lane_power (28 checks);
                                                             the top's recovery and timing stage
The recovered top's sign-off beside its checks   27 min      sign-off stopped (below); own checks passed,
                                                             flat hold +4.4 ps func, +2.4 ps shift at FF
================================================ =========== ===========================================

The run took 3 h 43 min. Its recovered lane (``9_power_changes.txt`` and ``final.def``) and its
recovered top (both change lists and ``final.def``) are equal to runs 46
and 55 in the working folder. The lock reads N/A in a clone without the
locked copy. Its last step could not pass: the lane's GDS was streamed
again after its sign-off, when the clone took the stream's change in the
middle of the run, and the top's ``levels`` check then has no judged lane.
That sign-off was stopped; the verdicts of record are runs 58 to 60 on the
working folder's equal databases. Run 61 finished the folder's last step at
579a3cc: ``make signoff-power-lane`` on the GDS as now streamed, SIGNOFF PASS
epm_lane_power (28 checks, 26 minutes), then ``make signoff-power-top``,
SIGNOFF PASS batting_epm_power (30 checks, the lock N/A in the clone, 34
minutes). Every configuration of both releases has thus passed on that one
build folder.


3.9 Run 44, make signoff from an empty folder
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

4. Verdicts, open items and what went unchecked
===============================================

Release 1.3 is signed off at b2d14a2:

======================= ========================================== ==========================================
Configuration           Sign-off                                   Release
======================= ========================================== ==========================================
epm_lane_power          run 47, SIGNOFF PASS, 28 checks (1d4467a)   run 58, SIGNOFF PASS, 29 checks (b2d14a2)
batting_epm_power       run 59, SIGNOFF PASS, 30 checks (b2d14a2)   run 60, SIGNOFF PASS, 31 checks (b2d14a2)
epm_lane, batting_epm,  run 50, SIGNOFF PASS, 27, 29 and 29
batting_epm_eco         checks on the build of release 1.3
======================= ========================================== ==========================================

Every own check on the recovered top passed (run 55 in the working folder,
and run 50 in its own on equal databases).

Open or missed:

- The lane's aim of 5% off its standard-cell power is missed: 2.5% (run
  47). Its registers' 4.36 mW are already at the smallest scan flop, the
  switching of its clock wires and pins is fixed at fixed placement, and
  the register and logic flavour changes that were tried spent the hold
  slack (section 2). The top's own cells reach 14.0%.
- The top's worst clock pin at TT reads 56.4 ps against release 1.2's
  56.1 ps at the same pin (limit 60 ps), moved by the rerouting of its
  neighbours.
- The GDS stream is not byte for byte repeatable (section 3.7). A lane GDS
  streamed again needs the lane's own sign-off again before the top's
  ``levels`` check passes. ``make signoff`` signs the lane off after its
  stream and before the top's sign-off, so a run from a clean checkout
  keeps that order; run 50 broke it by taking a commit in the middle.
- No ``make signoff`` from an empty folder with release 1.3 ran in one
  piece: run 44 (release 1.2 from an empty folder) took 6 h 4 min, and run
  50 added release 1.3 in the same folder in 3 h 43 min, both on a shared
  machine. Run 50's last step was stopped (section 3.8).

Not exercised:

- The timing stage's guards that stop it (an endpoint still short after
  three rounds, a driver still short after three passes, a report with no
  row, a report that ends inside its misses, a miss with no single cell
  driver) have not been seen to stop it; each run ended with nothing short.
  The abstract stage's guard was seen to stop on a bad LEF (section 3.6).
- Release 1.3's own checks were run on the working folder's databases
  (run 55) and in run 50's folder on equal ones; the lane's own checks of
  release 1.2 are not run again for release 1.3 beyond those in
  ``make power-checks``.
