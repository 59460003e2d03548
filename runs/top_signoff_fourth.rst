.. ============================================================================
.. top_signoff_fourth.rst   Fourth routed top: SIGNOFF PASS
.. ============================================================================

=====================================================
Runs 23 and 24: fourth routed top, signed off
=====================================================

Run 23 is ``make LANE_MAKE=`` of the top's netlist, GDS and views in
``build/`` at eight threads, on the lane's views of run 22. Its stages up
to fill ran at b68e412 (the output port buffers keep the port's own net),
and its ECO stage at 951f8bc, whose ECO script is the only change from
b68e412. Run 24 is ``signoff run signoff/batting_epm.toml --record -j 8``
on a copy of run 23's folder (``-D layout=...``), in both modes.

Run 23, flow figures
--------------------

============ ======== ============ ============ ========= =====================
Stage        WNS (SS) Hold SS      Hold FF      Overflow  Router violations
============ ======== ============ ============ ========= =====================
7_2_grt      +9.5     +17.7        -12.3        0         n/a
9_eco        +16.4    +25.9        +3.9         0         0
============ ======== ============ ============ ========= =====================

Up to fill, the run gave the same figures as run 20: the port-buffer fix
changes net names, not cells or wires. The tree stage gave two registers a
leaf buffer of their own and inserted 1,068 hold buffers.

The ECO stage now reads, on the extracted parasitics of ``8_2_fill``:

- the buffers whose output net comes within 10% of the cell libraries'
  320 ps slew limit, at its driver or at a cell input. It found 16, all
  placement buffers on nets to the lanes' configuration and status pins
  (``place3700`` at 327.1 ps, the pin that failed run 21), and stepped each
  up to about twice its drive (BUFx2 to BUFx4, BUFx3 to BUFx6f).
  ``repair_design`` alone had left them, since it works on global-route
  parasitics once the incremental route has begun.
- the register clock pins over 54 ps (90% of sign-off's 60 ps) at TT, in a
  session of its own with only TT loaded. It found the five pins that
  failed run 21 (67.8 to 68.2 ps), all on ``clkbuf_leaf_125_ring_clk``,
  whose BUFx8 it stepped up to BUFx16f.

Round 1 changed 33 cells and rerouted 2,033 nets; the slew room rose from
-11.2% to +4.9% of the limit, and no clock pin stayed above 60 ps at TT.
The faster leaf left a scan path of RCLK at -11.1 ps of hold, which round 2
repaired with four hold buffers (297 nets rerouted). Router violations 0.
The stage took 61 minutes on a machine shared with another build.

Run 24, sign-off of run 23
--------------------------

``SIGNOFF PASS batting_epm: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``. The figures that ``--record`` wrote to
``signoff.csv``:

=============================== ===============================================
Item                            Run 24
=============================== ===============================================
setup slack (worst clock, SS)   +16.4 ps (0.016385 ns), 42 of 42 items
hold slack (both modes)         +3.5 ps (0.003545 ns)
structure, equiv, rtl           pass (no loop; 3,858 registers proved equal)
electrical                      pass, 13 of 13 items
clocks                          pass, 16 of 16 (clock-pin slew at TT within
                                60 ps, port skew within limits)
gatesim, bench, coverage,       pass (24 of 24 gate-level items, 20 of 20
mutants                         bench items)
ir, grid, power                 pass; power 104.8 mW at TT (estimate, below)
drc, lvs, routing, placement    pass
cell area                       3,199.1 um2 of 54,965 um2 core
wire length                     258,642 um
=============================== ===============================================

Power: sign-off counts 104.8 mW, of which 99.0 mW is in macros: the four
lanes at 9.287 mW each from the lane's own run (37.1 mW), the twelve SRAMs'
Liberty power of 2.82 mW each (33.9 mW), and the 28 mW that the
specification assumes for the SRAMs at CCLK (section 9.2), so that the SRAMs
count twice over. The specification's estimate, which sized the bumps, is
100 mW in all. Run 19 read 67.7 mW; the SRAMs' Liberty share explains the
difference in size, but run 19's report was not kept, so that was not
shown. All SRAM figures are estimates on typical-only views.

The project's own checks on run 23
----------------------------------

``make -f scripts/checks.mk`` with the top of run 23 and the lane of run 22
(the flat SPEF of both levels joined at the lane pins):

=================== ===========================================================
Check               Result
=================== ===========================================================
scan shift          top: 24 chains, 25,642 flops shifted at 10 ns with
                    scan_en 1, every pattern intact at the reported length,
                    PASS (Icarus, 41 minutes)
flat timing         func SS: setup +16.4 ps, hold +18.0 ps; func FF: hold +3.9 ps;
                    shift SS: setup +352.6 ps, hold +16.0 ps; shift FF: hold
                    +2.4 ps, PASS
capture spread      SS: lanes 4.4, 4.3, 4.4, 4.4 ps; FF: 4.6, 4.5, 4.5, 4.6 ps;
                    against 40, PASS (``capture_spread.rpt`` in this folder)
clock trees, flat   SS: CCLK skew 127 ps, insertion 391 ps against 80 and 350,
                    FAIL; each LCLK 25 and 233 ps, RCLK 50 and 349 ps
clock trees, flat   FF: CCLK skew 94 ps, insertion 259 ps, FAIL; each LCLK 24 and
                    142 ps, RCLK 41 and 241 ps
SLVT share          lane 0.6%, top 0.9% (186 of 21,171 cells) against 32%, PASS
utilization         lane 58.1%, top band 50.4% against 52% within 1 point, FAIL
channels            10.368 um against 12, PASS
M7 reservation      2,079 of 6,237 tracks in 27 bands clear on the routed top,
                    and the abstract obstructs only the other 4,158, PASS
scan shift, lane    5 chains, 5,447 flops, PASS
=================== ===========================================================

Reading the flat CCLK tree (run 20's netlists, which have the same tree)
------------------------------------------------------------------------

Arrivals at SS with the late derate, by group:

============== ========= =========== ===========
Group          Registers Earliest    Latest
============== ========= =========== ===========
top flops      2,288     275.5 ps    387.4 ps
SRAM clk pins  12        263.4 ps    368.4 ps
u_lane0        512       338.9 ps    369.1 ps
u_lane1        512       297.6 ps    328.0 ps
u_lane2        512       336.0 ps    366.2 ps
u_lane3        512       361.5 ps    391.7 ps
============== ========= =========== ===========

Two causes stand out. The latest top flops hang on a leaf
(``clkbuf_leaf_9_cclk_tap_3_out``) that switches 109 ps after its node
``clkbuf_2_1__f_cclk_tap_3_out``, which also drives two SRAM clock pins and
their wires: those pins read 107 and 101 ps of slew at TT, and the SRAM pins
of tap 3 up to 214 ps in run 23. The lanes' CCLK means differ by 64 ps
(lane 1 hangs on its tap, lane 0 on a delay cell off the trunk, lane 3 on its tap behind a delay cell), so the trunk
balance made at placement does not hold after routing. Lane pins also read
high slews on the top's long nets: 25 lane inputs above 320 ps at SS in
run 23 (``u_lane3/stat_addr[2]`` at 472 ps), where the lane's timing view
sets no limit and sign-off counts none. These stay open
(``signoff/pending``).

Run 25, an attempt at both (not landed)
---------------------------------------

Run 25 built the top in a separate checkout and build folder on three
uncommitted changes over fd668c1, on the same lane views:

- ``set_max_transition 320 [current_design]`` in the top SDC, so that lane
  pins carry the cell libraries' limit;
- a BUFx12f of each SRAM's own beside its node, driving the SRAM's clock
  wire (a level option of the top in the tree stage);
- the ECO stage of 951f8bc, with a retry of detailed routing after DRT-1231.

At placement, repair found 8 slew misses (14 in run 20), and at the ECO
stage's start the worst pin, lane pins included, had 2.0% of room, where
run 23 read 25 lane pins over the limit. After the tree stage, hold stood
at +11.1 ps at SS and +4.1 ps at FF (run 20: -2.9 and -18.1 ps), with
20,853 cells against 20,504. The ECO stage's first round (33 cells, one
RCLK leaf stepped up to BUFx16f) stopped in detailed routing with
``[ERROR DRT-1231] Pin u_merge.holding\[3\]\[31\]$_SDFFCE_PN0P_/SE does not
have access point``, a cell that the round did not touch. The retry, which
took the wires of the 118 nets around that cell and routed again in the
same session, ended at 760 violations (382 shorts, 289 end-of-line
keep-outs) spread over the whole band, so a second attempt in one session
does not serve. The run was stopped in the second round, and none of its
changes landed. The flat CCLK tree was not measured on it.

Run 26, the lane from an empty build folder
-------------------------------------------

``make BUILD=<empty folder> lane`` at 4ed8101, eight threads, from
synthesis to the lane's views and GDS, since the ECO script had changed
after run 22. Its synthesized netlist, chain report and the reports of
6_place, 7_1_cts, 7_2_grt and 9_eco equal run 22's, and so do the final
netlist, the DEF, the abstract and the SS, FF and TT timing views, byte for
byte (``cmp``). The GDS has the same 4,516,440 records, of which only the
dates of the library header (BGNLIB) and of 102 structure headers (BGNSTR)
differ, and the SPEF differs only in its ``*DATE`` line. No sign-off run was made on this copy; run 22's stands for it.
