.. ============================================================================
.. top_signoff_second.rst   Second full sign-off of the top and its fixes
.. ============================================================================

============================================
Runs 18 and 19: the top after run 16's fixes
============================================

Run 18 is ``make`` of the top in ``build/`` at eight threads, at commit
d27cce2, on the lane's views from a ``make lane`` of this checkout. It took
the fixes of run 16's findings: the lane scan inputs tied in the RTL
(522dfd1), the shadow level registers (b253ebd), the floorplan of 4ee261e
(lanes one row up, rows clear of the north edge, ring pins between the M6
straps, bumps written again) and the tree settings of f2cb190
(``top_clock_tree.rst``). Run 19 is the full ``signoff run
signoff/batting_epm.toml -j 7`` on that layout, copied to a folder of its
own (``-D layout=...``).

Run 18, flow figures
--------------------

============ ======== ============ ============ ========= =====================
Stage        WNS (SS) Hold SS      Hold FF      Overflow  Router violations
============ ======== ============ ============ ========= =====================
7_1_cts      +10.4    -15.2        -29.3        n/a       n/a
7_2_grt      +9.8     +21.0        +2.2         0         n/a
8_1_route    n/a      n/a          n/a          0         0 (1,902 s)
9_eco        +15.1    +11.6        -6.7         0         0
============ ======== ============ ============ ========= =====================

The tree stage inserted 1,169 hold buffers. The ECO round repaired 22 slew
violations (the stage now also runs for a pin within 10% of its limit) and
rerouted 2,380 nets; after extraction one scan path missed hold by 6.7 ps
at FF (``u_bridge.u_push_sync.stage1`` to ``cfg_addr[1]/SI``).

Run 19, sign-off
----------------

SIGNOFF FAIL with 25 checks passed, among them equiv, rtl, parasitics,
routing, lvs, drc, ir, grid, power (67.7 mW), gatesim, crossings, mutants
and coverage. Against run 16, the parasitics, routing, lvs, drc, ir, equiv
and rtl failures are gone. The failing checks, with the tool's lines::

   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 2 pins over; worst place3726/Y 0.3228 ns (at most 0.32)
         fail port_buffers: 198 ports meet logic with no buffer or pad between:
              lane0_data[0], lane0_data[10], ... and 193 more
   FAIL  slack        38 of 42 items passed
         fail hold/shift/FF: -0.008664 ns (at least 0),
              u_bridge.u_push_sync.stage1$_DFF_P_/QN to cfg_addr[1]$_DFFE_PP_/SI
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/CCLK: 0.051162 ns (at most 0.05),
              u_engine2.pattern_addr[4]$_DFFE_PP_/CLK at 0.3337, mean 0.2826
         fail slew/func/TT: 100.41 ps (at most 60), u_engine2.u_pattern.ce$_SDFF_PN0_/CLK;
              3 of 3858 pins over
   FAIL  levels       fail epm_lane: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for batting_epm

Figures: setup slack +15.1 ps, hold slack -8.7 ps, synth_cells 17,146,
cell area 3,158 um2, wire length 259,000 um, power 67.7 mW at TT.

Causes and fixes
----------------

* port_buffers: sign-off reads a lane pin as logic, and the lane's own
  input buffers lie inside it. Commit 4dd424d gives each such port a buffer
  of the top's own in the row under its lane.
* hold at FF: the path left by the ECO round's rerouting. Commit b8e7e63
  lets the ECO stage run a second round on a real miss.
* clock slew: ``u_engine2.u_pattern.ce`` hung by the tree builder on a
  buffer that also drives leaf buffers, 44 um away. Commit 0f7b1a7 gives
  such a register a leaf buffer of its own.
* port skew: one register of engine 2, placed at the column edge, is
  clocked from column 3's tree 51.2 ps after the mean; not addressed.
* electrical slew: two placement buffers over by 0.9% and 0.03%; the ECO
  round's repair_design had run at a 10% margin and left them.
* levels: the lane's sign-off had not been rerun on the rebuilt lane.
* record: the top's row is written by a ``--record`` run.
