.. ============================================================================
.. closure_third.rst   Flat CCLK insertion: runs 35 to 37
.. ============================================================================

==================================================
Flat CCLK insertion closed: runs 35, 36 and 37
==================================================

Run 31 left one target of the specification open: the flat CCLK tree read
354.8 ps of insertion at SS against 350 ps (77.7 ps of skew against 80),
from ``scripts/clock_tree.tcl`` on the routed, extracted top and lanes.
This record gives the diagnosis, four variants of the clock ECO stage built
on copies of run 31's build folder (run 35), the build and sign-off of the
chosen one (run 36), and the release sign-off of both levels (run 37).

Diagnosis on run 31
-------------------

The clock path to the latest CCLK flop, ``u_lane1/u_ctrl.core_set[88]``,
read with ``report_checks -format full_clock_expanded`` on run 31's flat
netlists and extraction at SS:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1    6.5   35.0   15.5   15.5 ^ core_clk (in)
        4   44.6   41.0   38.4   53.9 ^ cclk_trunk_0_3/Y (BUFx24_ASAP7_75t_L)
        3   20.1   25.2   62.5  116.4 ^ cclk_trunk_0_1/Y (BUFx24_ASAP7_75t_L)
        1   16.8   25.5   26.3  142.7 ^ clkbuf_lane_u_lane1/Y (BUFx12f_ASAP7_75t_L)
        2    8.3   17.5   42.0  184.7 ^ clkbuf_repeat_clock_26364/Y (BUFx12f_ASAP7_75t_L)
        2    4.9   11.2   27.0  211.7 ^ u_lane1/clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
        ...
        8    8.1   16.5   41.8  352.7 ^ u_lane1/clkbuf_4_14_0_u_ctrl.core_set_clk/Y (BUFx12f_ASAP7_75t_L)
                  17.5    2.2  354.8 ^ u_lane1/u_ctrl.core_set[88]$_SDFF_PN1_/CLK (SDFHx1_ASAP7_75t_L)

Two causes stand out:

- Lanes 1 and 2 hung on ``cclk_trunk_0_1`` and ``cclk_trunk_2_3``, one trunk
  stage (62 ps, with its 97 um wire) below the root. The ECO stage's first
  round had placed them there for a target of 350.3 ps (its log:
  ``u_lane1 clock buffer moved to cclk_trunk_0_1, lane pin expected at
  218.2 ps``), and later rounds found no node between the root and that
  stage to move them back to.
- Lanes 0 and 3 hung on the root, but their clock buffers sat beside it and
  drove 177 um of wire to the lane pin, 270 and 212 ps of slew at SS; the
  repeater that the clock ECO stage put beside each pin left 88 ps from the
  lane buffer's output to the pin.

The lane's own CCLK tree takes 134 to 170 ps at SS from its pin, and the
top's own flops arrived at 277 to 316 ps, so a lane pin at about 110 to
145 ps keeps the lane's flops inside the top's span.

Run 35: four lane feeds on copies of run 31
-------------------------------------------

Each variant built the clock ECO stage (route, access, extraction) on a
copy of run 31's build folder, over 1a2e4bc with the variant's
``flow/clock_eco.tcl``, by running the stage's command directly. The lane
pin figures are the stage's own, at SS on its extraction; the flat figures
are ``scripts/clock_tree.tcl`` after ``final.v`` was written.

======= ========================================= ================================ =========================
Variant Lane clock buffers                        Lane pins at SS (0, 1, 2, 3)     Flat CCLK at SS
======= ========================================= ================================ =========================
run 31  lanes 1, 2 on a trunk node; repeater      174.6, 160.6, 167.1, 156.5 ps    77.7 ps skew, 354.8 ps
        beside each lane pin
35a     as run 31, lanes 0 and 3 with a repeater  154.4, 160.5, 167.4, 153.6 ps    not measured
        at the middle of the wire instead
35b     all on the root, beside it; a repeater at 158.4, 108.5, 108.4, 155.3 ps    88 ps skew, 335 ps: fail
        the middle of the 177 um wires only
35c     lanes 0 and 3 fed from the clock pin's    130.1, 175.2, 168.0, 120.1 ps    not measured
        net with a middle repeater; lanes 1 and 2
        on their trunk node, buffer at the middle
        of their wire
35d     lanes 0 and 3 fed from the clock pin's    130.2, 141.8, 138.5, 121.3 ps    65 ps skew, 328 ps: pass
        net, lanes 1 and 2 from the root, each
        buffer beside the root and every lane
        wire split by a repeater at its middle
======= ========================================= ================================ =========================

Variant 35b shows that the 80 um wires of lanes 1 and 2 take them too early
from the root (247 ps earliest, 88 ps of skew), and 35c that a lane buffer
moved away from its trunk node makes the node's own wire longer and the
lane later (175 ps). Variant 35d's flat figures by group at SS:

.. code-block:: text

   clock  group        pins  earliest      mean    latest
   CCLK   top flops    2288     284.1     297.3     327.2
   CCLK   SRAM clk       12     295.0     307.1     327.7
   CCLK   u_lane0       512     271.7     289.0     307.7
   CCLK   u_lane1       512     277.9     295.3     314.0
   CCLK   u_lane2       512     274.2     291.7     310.4
   CCLK   u_lane3       512     262.6     280.0     298.6
   CLOCK_TREE PASS: ss, skew/insertion CCLK 65/328 ps, LCLK0 26/233 ps, ..., RCLK 91/360 ps
   CLOCK_TREE PASS: ff, skew/insertion CCLK 41/207 ps, LCLK0 26/143 ps, ..., RCLK 76/246 ps
   FLAT_TIMING PASS: func ss, setup WNS 12.9 ps TNS 0.0 ps, hold WNS 18.1 ps TNS 0.0 ps
   FLAT_TIMING PASS: func ff, hold WNS 4.0 ps TNS 0.0 ps
   FLAT_TIMING PASS: shift ss, setup WNS 353.4 ps TNS 0.0 ps, hold WNS 16.1 ps TNS 0.0 ps
   FLAT_TIMING PASS: shift ff, hold WNS 2.0 ps TNS 0.0 ps

The top's own flops came about 10 ps later than in run 31 (284.1 to
327.2 ps against 277.1 to 315.7 ps), with the root's and the clock pin's
nets routed again, so the insertion is now set by the top's flops and the
SRAM clock pins. The lanes came earlier than the top, so paths from a lane
into the top lost hold: the stage's hold repair put in 211 buffers, and
hold stayed positive at both corners.

3cd1280 committed variant 35d as the clock ECO stage's rule: every lane's
clock buffer moves beside the CCLK root, a lane whose pin lies over 100 um
from the root is fed from the clock pin's net ahead of the root and the
others from the root's output, and every lane wire gets a repeater at its
middle.

Run 36: the top from the clock ECO stage, and its sign-off
----------------------------------------------------------

Run 36 ran in the clone that holds run 31's build folder, pulled to
3cd1280. A dry pass over the stage stamps showed the clock ECO stage as the
only stage of either level whose inputs differed; every lane stage and
every top stage before it kept its stamp. ``make top-views`` rebuilt the
top from the clock ECO stage, then ``make -k -j 2 signoff-top
signoff-checks SIGNOFF_ARGS=--record`` ran the top's sign-off beside every
own check. The lane's sign-off was not run again: its databases and views
are run 31's.

The clock ECO stage made the edits of variant 35d line for line, at eight
threads:

.. code-block:: text

   Clock ECO: clkbuf_lane_u_lane0 fed from core_clk, beside cclk_trunk_0_3
   Clock ECO: clkbuf_repeat_lane_u_lane0 on the clock of u_lane0 at (102.71, 116.37)
   Clock ECO: clkbuf_lane_u_lane1 fed from cclk_trunk_0_3_out, beside cclk_trunk_0_3
   Clock ECO: clkbuf_repeat_lane_u_lane1 on the clock of u_lane1 at (151.52, 116.37)
   Clock ECO: clkbuf_lane_u_lane2 fed from cclk_trunk_0_3_out, beside cclk_trunk_0_3
   Clock ECO: clkbuf_repeat_lane_u_lane2 on the clock of u_lane2 at (231.51, 116.37)
   Clock ECO: clkbuf_lane_u_lane3 fed from core_clk, beside cclk_trunk_0_3
   Clock ECO: clkbuf_repeat_lane_u_lane3 on the clock of u_lane3 at (280.33, 116.37)
   [INFO RSZ-0032] Inserted 211 hold buffers.
   Clock ECO: 4 pins moved, 0 repeaters, 1469 nets rerouted
   Router violations: 0
   Clock ECO: 0 register and SRAM clock pins over 57 ps at TT after the repeaters
   Clock ECO: u_lane0/core_clk at 130.2 ps with 89.0 ps of slew at SS, on the extraction
   Clock ECO: u_lane1/core_clk at 141.8 ps with 47.2 ps of slew at SS, on the extraction
   Clock ECO: u_lane2/core_clk at 138.5 ps with 45.0 ps of slew at SS, on the extraction
   Clock ECO: u_lane3/core_clk at 121.3 ps with 88.4 ps of slew at SS, on the extraction

Sign-off of the top:

.. code-block:: text

   SIGNOFF PASS batting_epm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

========================================= ================ ================
Top figure, SS unless named               run 31           run 36
========================================= ================ ================
setup slack                               +12.4 ps         +12.9 ps
hold slack (worst, FF)                    +4.7 ps (shift)  +4.6 ps (shift)
clock-pin slew at TT                      53.4 ps          53.0 ps
static drop VDD / VSS                     1.23% / 1.71%    1.23% / 1.71%
power at TT (estimate)                    105.2 mW         105.1 mW
cell area                                 3,330 um2        3,342 um2
mutants, control mutants                  29/30, 19/20     29/30, 19/20
lines, branches                           100%, 99.6%      100%, 99.6%
========================================= ================ ================

The own checks of run 36, every one passed:

.. code-block:: text

   CLOCK_TREE PASS: ss, skew/insertion CCLK 65/328 ps, LCLK0 26/233 ps, ..., RCLK 91/360 ps
   CLOCK_TREE PASS: ff, skew/insertion CCLK 41/207 ps, LCLK0 26/143 ps, ..., RCLK 76/246 ps
   FLAT_TIMING PASS: func ss, setup WNS 12.9 ps TNS 0.0 ps, hold WNS 18.1 ps TNS 0.0 ps
   FLAT_TIMING PASS: func ff, hold WNS 4.0 ps TNS 0.0 ps
   FLAT_TIMING PASS: shift ss, setup WNS 353.4 ps TNS 0.0 ps, hold WNS 16.1 ps TNS 0.0 ps
   FLAT_TIMING PASS: shift ff, hold WNS 2.0 ps TNS 0.0 ps
   CAPTURE_SPREAD PASS: ss, spread lane 0 4.3 ps, lane 1 4.4 ps, lane 2 4.4 ps, lane 3 4.4 ps, limit 40.0 ps
   CAPTURE_SPREAD PASS: ff, spread lane 0 4.6 ps, lane 1 4.6 ps, lane 2 4.6 ps, lane 3 4.6 ps, limit 40.0 ps
   MACRO_PIN_SLEW PASS: ss, 0 of 1012 macro input pins above 320 ps, worst u_lane0/cfg_data[26] at 254 ps
   MACRO_PIN_SLEW PASS: tt, 0 of 12 SRAM clock pins above 60 ps, worst u_engine2.u_pattern.u_macro/clk at 53 ps
   SLVT_SHARE PASS: batting_epm, 155 of 22592 standard cells SLVT, 0.7%, limit 32%
   SLVT_SHARE PASS: epm_lane, 170 of 30069 standard cells SLVT, 0.6%, limit 32%
   UTILIZATION PASS: batting_epm, 52.3% (8387.9 of 16039.8 um2), target 52% within 1 point
   UTILIZATION PASS: epm_lane, 58.1% (4194.3 of 7221.2 um2), target 58% within 1 point
   CHANNELS PASS: u_lane0-u_lane1 6.912 um, u_lane1-u_lane2 6.912 um, u_lane2-u_lane3 6.912 um, limit 12.0 um
   M7_RESERVATION PASS: batting_epm, 2002 of 6006 M7 tracks reserved in 26 bands, ..., abstract not read
   M7_RESERVATION PASS: batting_epm, 2002 of 6006 M7 tracks reserved in 26 bands, ..., abstract build/batting_epm/batting_epm.lef obstructs only the other 4004 tracks
   SCAN_SHIFT PASS: batting_epm, 24 chains, 25642 flops shifted at 10 ns with scan_en 1, every pattern intact at the reported length
   SCAN_SHIFT PASS: epm_lane, 5 chains, 5447 flops shifted at 10 ns with scan_en 1, every pattern intact at the reported length
   four-state check passed

The flat CCLK arrivals by group, from ``scripts/clock_tree.tcl``:

================== ====== ================================ ================================
CCLK group         pins   SS earliest / mean / latest      FF earliest / mean / latest
================== ====== ================================ ================================
top flops          2,288  284.1 / 297.3 / 327.2            170.5 / 181.1 / 207.2
SRAM clock pins    12     295.0 / 307.1 / 327.7            179.2 / 189.0 / 198.4
u_lane0            512    271.7 / 289.0 / 307.7            175.9 / 186.9 / 202.5
u_lane1            512    277.9 / 295.3 / 314.0            169.3 / 180.4 / 196.0
u_lane2            512    274.2 / 291.7 / 310.4            166.7 / 177.7 / 193.3
u_lane3            512    262.6 / 280.0 / 298.6            169.9 / 180.8 / 196.4
================== ====== ================================ ================================

``runs/signoff.csv`` was renewed from run 36's ``--record`` (the top's
rows; the lane's are run 31's), and ``runs/batting_epm.png`` drawn from its
GDS. ``signoff/pending`` is empty. Wall times: the clock ECO stage 1,257 s,
``final.v`` 57 s, ``final.gds`` 57 s, LEF 14 s, each timing view 34 s,
``make top-views`` 24 min 42 s in all; the step of the top's sign-off
beside the own checks 36 min 17 s.

Known weaknesses of the stage
-----------------------------

- The rule of the lane feeds (over 100 um from the root: the clock pin's
  net; otherwise the root; a repeater at the middle of every lane wire) was
  chosen on run 35's four variants for this floorplan. It does not balance
  the lanes on arrivals; another outline or lane row needs the variants
  built again.
- The stage's hold repair runs after the edit on the extraction of its
  input, in which the new lane nets have no parasitics, so the lanes read
  earlier than they are and the repair is pessimistic: 211 hold buffers.
  Hold is measured again on the routed extraction (+5.3 ps at FF in the
  stage, +4.6 ps in sign-off, +2.0 ps flat in shift mode).
- The top's own flops came about 10 ps later than in run 31, with the
  root's and the clock pin's nets routed again. The insertion (328 ps) is
  now set by the top's flops and SRAM clock pins, 22 ps inside the limit;
  the skew (65 ps) 15 ps inside.

Run 37: ``signoff run --release``
---------------------------------

Both release runs ran from the project folder at e98728a, which carries
run 36's ``runs/signoff.csv`` and the empty ``signoff/pending``, on run
36's databases (the lane's are run 31's), each with its own ``--out``, side
by side at four jobs, with ``make handoff RUN=run36`` beside them.

.. code-block:: text

   SIGNOFF PASS epm_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS batting_epm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run passed lock and record (18 of 18 recorded figures
equal to run 36's), with setup +12.9 ps, hold +4.6 ps and static drop
1.23% VDD and 1.71% VSS. The lane's took 1,695 s and the top's 2,156 s.
``make handoff RUN=run36`` rebuilt the top's files of the hand-off set and
ran their checks in 138 s; the lane's files and checks were up to date from
run 31's hand-off. Its manifest lists 24 files and 14 passed checks, with
commit e98728a and run run36.

Release 1.1 is commit e98728a. Its ``make signoff`` builds the databases of
run 36: the lane's stages are those of run 31, and the top's stages up to
the ECO stage too; the clock ECO stage and everything after it are run 36's.
