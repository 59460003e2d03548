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
that stage was rewritten; run 28 is the closure run, ``make signoff`` from a
fresh clone, unfinished when this table was last written (``closure.rst``).

========= ========= ======== ============ ======= ====== ====== ======== ===== ======== ==========================
Run       Commit    Level    Stage        WNS     TNS    Hold   Overflow DRC   Area um2 Record
========= ========= ======== ============ ======= ====== ====== ======== ===== ======== ==========================
1         4426f56   lane     synthesis    n/a     n/a    n/a    n/a      n/a   3,797    ``detectors.rst``
2         7b318e7   lane     5_gplace     n/a     n/a    n/a    n/a      n/a   n/a      ``ci_first.rst``
3         c4d638c   lane     6_place      +13.3   0      +14.8  n/a      n/a   4,296    ``lane_first_pass.rst``
4         c4d638c   lane     7_2_grt      +10.2   0      +9.9   0        n/a   4,644    ``lane_first_pass.rst``
5         c4d638c   lane     sign-off     +31.9   0      -0.3   0        0     4,644    ``lane_first_pass.rst``
6         6e19253   lane     9_eco        +34.1   0      -0.4   0        0     4,644    ``lane_first_pass.rst``
7         c4d638c   top      6_place      -1.0    -4.0   -12.6  n/a      n/a   2,894    ``top_first_pass.rst``
8         c4d638c   top      7_1_cts      +10.6   0      -15.4  n/a      n/a   3,257    ``top_first_pass.rst``
9         c4d638c   top      7_2_grt      n/a     n/a    n/a    21,714   n/a   n/a      ``top_first_pass.rst``
10        22510a1   lane     9_eco        +34.0   0      +4.2   0        0     4,644    ``lane_hold_eco.rst``
11        fcffa0e   lane     sign-off     +34.0   0      +2.2   0        0     4,644    ``lane_hold_eco.rst``
12        eb1efb4   top      7_2_grt      +10.2   0      +8.4   0        n/a   3,066    ``top_route.rst``
13        e425ba5   top      8_1_route    n/a     n/a    n/a    0        stop  3,033    ``top_route.rst``
14        5220c3d   top      7_2_grt      -9.3    -9.3   -6.6   0        n/a   3,058    ``top_route.rst``
15        5220c3d   top      9_eco        +12.2   0      +5.3   0        0     n/a      ``top_route.rst``
16        5220c3d   top      sign-off     +12.2   0      +3.3   0        0     3,059    ``top_signoff_first.rst``
17        f2cb190   top      7_1_cts      n/a     n/a    n/a    n/a      n/a   n/a      ``top_clock_tree.rst``
18        d27cce2   top      9_eco        +15.1   0      -6.7   0        0     3,156    ``top_signoff_second.rst``
19        d27cce2   top      sign-off     +15.1   0      -8.7   0        0     3,158    ``top_signoff_second.rst``
20        0f7b1a7   top      9_eco        +16.3   0      +5.2   0        0     n/a      ``top_signoff_third.rst``
21        0f7b1a7   top      sign-off     +16.3   0      +3.2   0        0     3,198    ``top_signoff_third.rst``
22        0f7b1a7   lane     sign-off     +34.0   0      +2.2   0        0     4,644    ``top_signoff_third.rst``
23        951f8bc   top      9_eco        +16.4   0      +3.9   0        0     n/a      ``top_signoff_fourth.rst``
24        951f8bc   top      sign-off     +16.4   0      +3.5   0        0     3,199    ``top_signoff_fourth.rst``
25        fd668c1+  top      9_eco (stop) n/a     n/a    n/a    0        760   n/a      ``top_signoff_fourth.rst``
26        4ed8101   lane     views        +34.0   0      +4.2   0        0     n/a      ``top_signoff_fourth.rst``
27        f1a5744+  top      9_eco (edit) +1.6    n/a    +0.8   0        0     n/a      ``closure.rst``
28        2d4d0b0+  lane     9_eco        +33.8   0      +4.0   n/a      0     n/a      ``closure.rst``
========= ========= ======== ============ ======= ====== ====== ======== ===== ======== ==========================
