.. ============================================================================
.. top_clock_tree.rst   Leaf slew of the top's clock trees
.. ============================================================================

=====================================================
Clock-tree stage of the top: clustering in the band
=====================================================

Sign-off run 16 failed the clock check on the top: clock-pin slew 207.39 ps
at TT against ASAP7's 60 ps, on 1,568 of 3,858 clock pins. The tree stage
was then run again on one placed database (the 6_place of the 4ee261e
floorplan, built on lane views from the lane's global route, four threads)
with the settings below, each in a folder of its own, and the clock pins
read with ``estimate_parasitics -placement`` at SS. These runs judged the
settings only; the figures of the built top come from its own stages and
sign-off.

The cause
---------

The tree builder's log of the baseline gives every sink region a height
of 0::

   [INFO CTS-0024]  Normalized sink region: [(85.1787, 102.4), (209.207, 102.4)].
   [INFO CTS-0026]     Height: 0.0000.

Its obstruction-aware mode had put every sink of the band on one line at
the top of its region. Clusters then took sinks from the whole height of
the band: leaf nets measured up to 100 x 40 um, and the clock buffers on
the three nets read in full (variants c and d below, 40 buffers) all sat in
the top rows of the band (y = 135.3 to 137.7 um). With
``-no_obstruction_aware`` the same region reads a height of 28.8.

Settings and leaf slew
----------------------

Worst and median slew at a register or SRAM clock pin, SS, placement
parasitics, with the hold buffers of the tree stage.

======== ============ ======== ============= ============= ============ ============= =======
Variant  Cluster size Diameter Obstruction   RCLK worst    CCLK worst   Median (both) Cells
                      (um)     aware
======== ============ ======== ============= ============= ============ ============= =======
baseline 24           30       yes           133.5 ps      117.6 ps     58.0, 61.9    18,813
b        16           12       yes           83.3 ps       65.2 ps      41.7, 42.8    19,091
c        8            10       yes           60.4 ps       88.9 ps [1]  29.3, 30.5    19,903
d        6            8        yes           85.0 ps [1]   63.3 ps [1]  24.5, 26.2    19,983
e        24           30       no            77.5 ps       61.9 ps      35.0, 35.4    19,162
f        12           15       no            46.5 ps       73.2 ps [1]  21.8, 21.8    19,275
======== ============ ======== ============= ============= ============ ============= =======

[1] a single sink far from the buffer one stage above the leaves: an SRAM
clock pin (section 10.3 of the specification) or an isolated register.
Leaf nets alone read at most 30 ps (CCLK) and 47 ps (RCLK) in variant f.

Variant f was taken (commit f2cb190): clusters of 12 within 15 um, with the
obstruction-aware mode off as a level option of the top (the lane's call is
unchanged). The tree stage then inserted 1,169 hold buffers (629 in run 14),
and the routed result is judged by sign-off (``top_signoff_second.rst``).
