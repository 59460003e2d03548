.. ============================================================================
.. README.rst   Table of implementation runs
.. ============================================================================

================
Batting-EPM runs
================

Every full or partial run of the flow that decided something is listed
below, with the commit it ran at and the stage it reached. Timing is at SS
with 5% OCV and the specification's uncertainty, in ps. Hold is the worst of
SS and FF. Overflow is the global router's total, and DRC the router's
violation count after detailed routing. Area is the standard-cell area
without fill. A record of each run that decided something is in its own
file. ``signoff.csv`` holds the lane's main figures as ``signoff run
--record`` wrote them in the run before run 11, which compares against it.
Run 11 gave SIGNOFF PASS for the lane, and run 22 again on its rebuild.
The top's row was written by run 24, which gave SIGNOFF PASS for the top.
Run 25 ran on uncommitted changes over fd668c1 that its record lists.
Run 27 built the 384.384 um outline on f1a5744 and ran its ECO stage while
that stage was rewritten. Run 28 is the closure run, ``make signoff`` from a
fresh clone on one build folder over two sessions, and run 29 is ``signoff
run --release`` at both levels on run 28's databases (``closure.rst``).
Run 31 is ``make signoff`` from a fresh clone on an empty build folder on a
new machine, run 32 a diagnosis of the top's static drop at placement,
run 33 ``signoff run --release`` at both levels on run 31's databases, and
run 34 a clock ECO stage built on a copy of run 31's build folder
(``closure_second.rst``, ``ir_grid.rst``). Release 1.0 is commit 14cb232,
which carries run 31's and run 33's records. Run 35 built four variants of
the clock ECO stage (35a to 35d) on copies of run 31's build folder, run 36
rebuilt the top from that stage at 3cd1280 on run 31's databases and ran
its sign-off and own checks, and run 37 is ``signoff run --release`` at
both levels on run 36's databases (``closure_third.rst``). Release 1.1 is
commit e98728a, which carries run 36's record. The
wall-time column gives hours and minutes of the stage or sign-off run, where
it was taken. Run 28's stages are timed one by one in ``closure.rst``. Run 38 is ``make signoff`` on an empty build folder on a
new machine: both frozen levels again with SIGNOFF PASS, then release 1.2's
functional ECO of the top, whose sign-off failed (SIGNOFF FAIL, seven
checks), and run 39 ``signoff run --release`` of the lane on run 38's
database (``eco_release_1_2.rst``). Run 40 rebuilt the ECO stage with its
fixes on run 38's folder and ran the ECO's sign-off with ``--record``: slew
is its one open check. Run 41 is ``make signoff`` with the final ECO
scripts on run 38's folder, every database up to date by content: SIGNOFF
PASS at both frozen levels and on the ECO's configuration; its ECO slew
round (``9_1_eco``) was rebuilt by ``make eco-layout`` just before it.
Runs 42 and 43 are ``signoff run --release`` of the lane and of the ECO's
configuration on run 41's databases, release 1.2. The ECO rows give the
ECO's sign-off figures; their DRC is the router's count of the ECO rounds.
Run 44 is ``make signoff`` of 908c099 on a fresh clone and an empty build
folder: both frozen levels and release 1.2's ECO again with SIGNOFF PASS
and final DEFs equal to runs 38 and 41. Run 45 is release 1.3's first recovery of the lane, run 46
the lane's recovery again with its port paths held, then the top's, run 47
the recovered lane's sign-off with ``--record`` and run 48 its
``--release`` run (``power_release_1_3.rst``). The power rows give the flow's own timing of
the recovery stage. Runs 51, 52, 54 and 55 are the top's timing stage after
its recovery (``9_power_hold``), each with its sign-off or part of one; run
53 is the lane's ``--release`` run again at e849991, and run 58 once more on
its GDS as streamed for run 55; runs 56 and 59 are the recovered top's
sign-off with ``--record``, and run 60 its ``--release`` run. Run 50 is
``make signoff`` in run 44's folder, brought to each commit of its session
while it ran; its rows give its sign-off verdicts' figures, and run 61
finished its last step in the same folder. Run 62 rebuilt releases 1.1 to
1.3 from an empty build folder on a new machine, run 63 was a trial of the
lane's release 1.4 edit on run 62's frozen lane in a scratch folder, and
runs 64 and 65 are the lane's release 1.4 ECO on run 62's recovered lane
(``fix_release_1_4.rst``). Their stage rows give the stage reports' figures,
and run 64's ECO row the new paths of its first round; run 65's FF hold is
that report's reading, whose session timed FF without the extraction (read
with it, +5.0 ps). Run 66 is the lane's release 1.4 views and its sign-off
with ``--record``, then with ``--release`` at 9221928 and again at 2a1a4ca
with a planted fault. Run 67 is the top's release 1.4 ECO on release 1.3's
top, rebuilt in run 62's folder: its edit, round and electrical round, a
first sign-off that failed one clock pin's slew at TT, the clock round, and
sign-off with ``--record`` and ``--release``.

========= ========= ======== ============ ======= ====== ====== ======== ===== ======== ========================== ========
Run       Commit    Level    Stage        WNS     TNS    Hold   Overflow DRC   Area um2 Record                     Wall
========= ========= ======== ============ ======= ====== ====== ======== ===== ======== ========================== ========
1         4426f56   lane     synthesis    n/a     n/a    n/a    n/a      n/a   3,797    ``detectors.rst``          n/a
2         7b318e7   lane     5_gplace     n/a     n/a    n/a    n/a      n/a   n/a      ``ci_first.rst``           n/a
3         c4d638c   lane     6_place      +13.3   0      +14.8  n/a      n/a   4,296    ``lane_first_pass.rst``    n/a
4         c4d638c   lane     7_2_grt      +10.2   0      +9.9   0        n/a   4,644    ``lane_first_pass.rst``    n/a
5         c4d638c   lane     sign-off     +31.9   0      -0.3   0        0     4,644    ``lane_first_pass.rst``    n/a
6         6e19253   lane     9_eco        +34.1   0      -0.4   0        0     4,644    ``lane_first_pass.rst``    n/a
7         c4d638c   top      6_place      -1.0    -4.0   -12.6  n/a      n/a   2,894    ``top_first_pass.rst``     n/a
8         c4d638c   top      7_1_cts      +10.6   0      -15.4  n/a      n/a   3,257    ``top_first_pass.rst``     n/a
9         c4d638c   top      7_2_grt      n/a     n/a    n/a    21,714   n/a   n/a      ``top_first_pass.rst``     n/a
10        22510a1   lane     9_eco        +34.0   0      +4.2   0        0     4,644    ``lane_hold_eco.rst``      n/a
11        fcffa0e   lane     sign-off     +34.0   0      +2.2   0        0     4,644    ``lane_hold_eco.rst``      n/a
12        eb1efb4   top      7_2_grt      +10.2   0      +8.4   0        n/a   3,066    ``top_route.rst``          n/a
13        e425ba5   top      8_1_route    n/a     n/a    n/a    0        stop  3,033    ``top_route.rst``          n/a
14        5220c3d   top      7_2_grt      -9.3    -9.3   -6.6   0        n/a   3,058    ``top_route.rst``          n/a
15        5220c3d   top      9_eco        +12.2   0      +5.3   0        0     n/a      ``top_route.rst``          n/a
16        5220c3d   top      sign-off     +12.2   0      +3.3   0        0     3,059    ``top_signoff_first.rst``  n/a
17        f2cb190   top      7_1_cts      n/a     n/a    n/a    n/a      n/a   n/a      ``top_clock_tree.rst``     n/a
18        d27cce2   top      9_eco        +15.1   0      -6.7   0        0     3,156    ``top_signoff_second.rst`` n/a
19        d27cce2   top      sign-off     +15.1   0      -8.7   0        0     3,158    ``top_signoff_second.rst`` n/a
20        0f7b1a7   top      9_eco        +16.3   0      +5.2   0        0     n/a      ``top_signoff_third.rst``  n/a
21        0f7b1a7   top      sign-off     +16.3   0      +3.2   0        0     3,198    ``top_signoff_third.rst``  n/a
22        0f7b1a7   lane     sign-off     +34.0   0      +2.2   0        0     4,644    ``top_signoff_third.rst``  n/a
23        951f8bc   top      9_eco        +16.4   0      +3.9   0        0     n/a      ``top_signoff_fourth.rst`` n/a
24        951f8bc   top      sign-off     +16.4   0      +3.5   0        0     3,199    ``top_signoff_fourth.rst`` n/a
25        fd668c1+  top      9_eco (stop) n/a     n/a    n/a    0        760   n/a      ``top_signoff_fourth.rst`` n/a
26        4ed8101   lane     views        +34.0   0      +4.2   0        0     n/a      ``top_signoff_fourth.rst`` n/a
27        f1a5744+  top      9_eco (edit) +1.6    n/a    +0.8   0        0     n/a      ``closure.rst``            n/a
28        2d4d0b0+  lane     9_eco        +33.8   0      +4.0   n/a      0     n/a      ``closure.rst``            2:18
28        7e76de6   lane     sign-off     +33.8   0      +2.0   0        0     4,653    ``closure.rst``            0:45
28        7e76de6   top      9_eco        +10.6   0      +5.5   0        0     n/a      ``closure.rst``            2:10
28        c02eb0a   top      9_1_clock    +11.1   0      +5.5   0        0     n/a      ``closure.rst``            0:40
28        43f14fb   top      sign-off     +11.1   0      +5.1   0        0     3,341    ``closure.rst``            0:59
29        7e76de6   lane     release      +33.8   0      +2.0   0        0     4,653    ``closure.rst``            0:40
29        43f14fb   top      release      +11.1   0      +5.1   0        0     3,341    ``closure.rst``            1:02
30        1d5887c   top      9_1_clock    +11.0   0      +4.6   0        0     n/a      ``closure.rst``            n/a
31        512155f   lane     9_eco        +33.8   0      +4.0   n/a      0     n/a      ``closure_second.rst``     1:25
31        512155f   lane     sign-off     +33.8   0      +2.0   0        0     4,653    ``closure_second.rst``     0:32
31        dca6480   top      7_2_grt      +9.5    0      +1.6   0        n/a   3,312    ``closure_second.rst``     0:08
31        dca6480   top      9_eco        +10.7   0      +4.1   0        0     n/a      ``closure_second.rst``     0:53
31        dca6480   top      9_1_clock    +12.4   0      +5.3   0        0     n/a      ``closure_second.rst``     0:15
31        dca6480   top      sign-off     +12.4   0      +4.7   0        0     3,330    ``closure_second.rst``     0:34
32        512155f+  top      6_place      n/a     n/a    n/a    n/a      n/a   n/a      ``ir_grid.rst``            n/a
33        0db332e   lane     release      +33.8   0      +2.0   0        0     4,653    ``closure_second.rst``     0:26
33        0db332e   top      release      +12.4   0      +4.7   0        0     3,330    ``closure_second.rst``     0:23
34        30fdf70   top      9_1_clock    +11.2   0      +5.5   0        0     n/a      ``closure_second.rst``     0:18
35a       1a2e4bc+  top      9_1_clock    +12.3   0      +5.6   0        0     n/a      ``closure_third.rst``      n/a
35b       1a2e4bc+  top      9_1_clock    +13.0   0      +2.1   0        0     n/a      ``closure_third.rst``      n/a
35c       1a2e4bc+  top      9_1_clock    +12.1   0      +4.9   0        0     n/a      ``closure_third.rst``      n/a
35d       1a2e4bc+  top      9_1_clock    +12.9   0      +5.3   0        0     n/a      ``closure_third.rst``      n/a
36        3cd1280   top      9_1_clock    +12.9   0      +5.3   0        0     n/a      ``closure_third.rst``      0:21
36        3cd1280   top      sign-off     +12.9   0      +4.6   0        0     3,342    ``closure_third.rst``      0:36
37        e98728a   lane     release      +33.8   0      +2.0   0        0     4,653    ``closure_third.rst``      0:28
37        e98728a   top      release      +12.9   0      +4.6   0        0     3,342    ``closure_third.rst``      0:36
38        540e509   lane     sign-off     +33.8   0      +2.0   0        0     4,653    ``eco_release_1_2.rst``    n/a
38        540e509   top      sign-off     +12.9   0      +4.6   0        0     3,342    ``eco_release_1_2.rst``    0:33
38        4cc0508   ECO      sign-off     +9.2    0      +2.8   n/a      0     3,391    ``eco_release_1_2.rst``    0:36
39        1c7ec44   lane     release      +33.8   0      +2.0   0        0     4,653    ``eco_release_1_2.rst``    0:27
40        06e1b46+  ECO      sign-off     +10.0   0      +3.0   n/a      0     3,394    ``eco_release_1_2.rst``    0:35
41        22d9f8b   ECO      9_1_eco      +10.0   0      +3.1   n/a      0     n/a      ``eco_release_1_2.rst``    0:17
41        a4178c9   lane     sign-off     +33.8   0      +2.0   0        0     4,653    ``eco_release_1_2.rst``    0:28
41        a4178c9   top      sign-off     +12.9   0      +4.6   0        0     3,342    ``eco_release_1_2.rst``    0:33
41        a4178c9   ECO      sign-off     +10.0   0      +3.7   n/a      0     3,396    ``eco_release_1_2.rst``    0:38
42        05cecaf   lane     release      +33.8   0      +2.0   0        0     4,653    ``eco_release_1_2.rst``    0:27
43        05cecaf   ECO      release      +10.0   0      +3.7   n/a      0     3,396    ``eco_release_1_2.rst``    0:37
44        908c099   lane     sign-off     +33.8   0      +2.0   0        0     4,654    ``power_release_1_3.rst``  n/a
44        908c099   top      sign-off     +12.9   0      +4.6   0        0     3,342    ``power_release_1_3.rst``  n/a
44        908c099   ECO      sign-off     +10.0   0      +3.7   n/a      0     3,396    ``power_release_1_3.rst``  n/a
45        427b6e1+  lane     9_power      +35.5   0      +3.3   n/a      0     4,491    ``power_release_1_3.rst``  1:14
46        c8d1e18   lane     9_power      +36.0   0      +4.7   n/a      0     4,496    ``power_release_1_3.rst``  0:53
47        1d4467a   lane     sign-off     +36.0   0      +2.7   n/a      0     4,496    ``power_release_1_3.rst``  0:19
48        e374fb5   lane     release      +36.0   0      +2.7   n/a      0     4,496    ``power_release_1_3.rst``  0:22
46        c8d1e18   top      9_power      +9.9    0      -4.3   n/a      0     3,198    ``power_release_1_3.rst``  1:00
51        65ad540   top      9_power_hold +11.2   0      +5.8   n/a      0     n/a      ``power_release_1_3.rst``  0:18
51        65ad540   top      sign-off     +11.2   0      +3.9   n/a      0     3,200    ``power_release_1_3.rst``  0:37
52        a9a2280   top      9_power_hold +11.2   0      +5.9   n/a      0     n/a      ``power_release_1_3.rst``  0:22
53        e849991   lane     release      +36.0   0      +2.7   n/a      0     4,496    ``power_release_1_3.rst``  0:29
54        0b69704   top      9_power_hold +11.2   0      +5.9   n/a      0     n/a      ``power_release_1_3.rst``  0:23
55        2f58a6e   top      9_power_hold +11.2   0      +5.9   n/a      0     n/a      ``power_release_1_3.rst``  0:20
56        b2d14a2   top      sign-off     +11.2   0      +3.9   n/a      0     3,200    ``power_release_1_3.rst``  0:34
50        b2d14a2   lane     sign-off     +33.8   0      +2.0   0        0     4,654    ``power_release_1_3.rst``  0:25
50        b2d14a2   top      sign-off     +12.9   0      +4.6   0        0     3,342    ``power_release_1_3.rst``  n/a
50        b2d14a2   ECO      sign-off     +10.0   0      +3.7   n/a      0     3,396    ``power_release_1_3.rst``  n/a
50        b2d14a2   lane     sign-off     +36.0   0      +2.7   n/a      0     4,496    ``power_release_1_3.rst``  n/a
58        b2d14a2   lane     release      +36.0   0      +2.7   n/a      0     4,496    ``power_release_1_3.rst``  0:23
59        b2d14a2   top      sign-off     +11.2   0      +3.9   n/a      0     3,200    ``power_release_1_3.rst``  0:32
60        b2d14a2   top      release      +11.2   0      +3.9   n/a      0     3,200    ``power_release_1_3.rst``  0:34
61        579a3cc   lane     sign-off     +36.0   0      +2.7   n/a      0     4,496    ``power_release_1_3.rst``  0:26
61        579a3cc   top      sign-off     +11.2   0      +3.9   n/a      0     3,200    ``power_release_1_3.rst``  0:34
62        1031f79   lane     9_eco        +33.8   0      +4.0   n/a      0     n/a      ``fix_release_1_4.rst``    1:33
62        1031f79   lane     9_power      +36.0   0      +4.7   n/a      0     n/a      ``fix_release_1_4.rst``    1:31
62        1031f79   top      9_eco        +10.7   0      +4.1   n/a      0     n/a      ``fix_release_1_4.rst``    1:17
62        1031f79   top      9_1_clock    +12.9   0      +5.3   n/a      0     n/a      ``fix_release_1_4.rst``    0:25
64        f06bedf   ECO      9_eco (stop) -646.5  n/a    +19.3  n/a      0     n/a      ``fix_release_1_4.rst``    n/a
65        488a9fe   ECO      9_1_eco      +12.7   0      -0.7   n/a      0     n/a      ``fix_release_1_4.rst``    1:11
66        9d93c41   lane     sign-off     +12.7   0      +3.0   n/a      0     4,493    ``fix_release_1_4.rst``    0:36
66        9221928   lane     release      +12.7   0      +3.0   n/a      0     4,493    ``fix_release_1_4.rst``    0:36
66        2a1a4ca   lane     release      +12.7   0      +3.0   n/a      0     4,493    ``fix_release_1_4.rst``    0:47
67        2a1a4ca   top      9_eco        +10.3   0      +5.4   n/a      0     n/a      ``fix_release_1_4.rst``    0:17
67        5580482   top      sign-off     +10.3   0      +3.9   n/a      0     3,202    ``fix_release_1_4.rst``    0:48
67        d2351a8   top      9_1_clock    +10.6   0      +3.6   n/a      0     n/a      ``fix_release_1_4.rst``    0:20
67        d2351a8   top      sign-off     +10.6   0      +3.6   n/a      0     3,202    ``fix_release_1_4.rst``    0:52
67        0ef3395   top      release      +10.6   0      +3.6   n/a      0     3,202    ``fix_release_1_4.rst``    1:00
========= ========= ======== ============ ======= ====== ====== ======== ===== ======== ========================== ========
