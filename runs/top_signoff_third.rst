.. ============================================================================
.. top_signoff_third.rst   Lane sign-off on its rebuild; third routed top
.. ============================================================================

==========================================================
Runs 20 to 22: third routed top, and the lane signed off
==========================================================

Run 20 is ``make`` of the top in ``build/`` at eight threads, at commit
0f7b1a7, on the lane's views. It carries the fixes of run 19: a buffer of
the top's own between each south port and its lane pin (lanes six rows up,
strip 10.92 um), the ECO stage's second round, and leaf buffers for
registers on inner tree nets. Run 21 is ``signoff run
signoff/batting_epm.toml --record -j 8`` on it. Run 22 is ``make lane`` of
the lane at the same commit, whose scripts build the lane as before, and
the full ``signoff run signoff/epm_lane.toml -j 6`` on it.

Run 20, flow figures
--------------------

============ ======== ============ ============ ========= =====================
Stage        WNS (SS) Hold SS      Hold FF      Overflow  Router violations
============ ======== ============ ============ ========= =====================
7_1_cts      n/a      n/a          n/a          n/a       n/a
7_2_grt      +9.5     +17.7        -12.3        0         n/a
9_eco        +16.3    +25.0        +5.2         0         0
============ ======== ============ ============ ========= =====================

At 6_place, 196 of the 200 port buffers lay in the row under their lanes,
beside their pins. The tree stage gave two registers a leaf buffer of their
own and inserted 1,068 hold buffers. The ECO stage ran two rounds: the
first repaired slew (a pin 11.2% over its limit) and rerouted 1,194 nets,
the second took what the first left (2 cells, 122 nets), and the stage
ended at +5.2 ps of hold at FF.

Run 21, sign-off of run 20
--------------------------

SIGNOFF FAIL with 21 checks passed, among them slack (setup +16.3 ps,
hold +3.2 ps, 42 of 42 items), drc, lvs, routing, levels (the lane's run
22 judged the lane GDS that the top holds), mutants (29 of 30, 19 of 20),
coverage and bench. The port buffers pass electrical's port check, and the
CCLK port skew passes (44.8 ps against 50). The ``--record`` run wrote the
top's figures to ``signoff.csv``. The failing checks, with the tool's
lines::

   FAIL  structure  fail loop: 16 combinational loops not listed under [[allow]]:
                    (port_buffer_144, port_lane2_scan_out_0_4080), ...
                    fail drivers: 16 nets with drivers that can fight: lane0_scan_out[0], ...
   FAIL  equiv      fail loops: only in the final netlist: the loop through lane0_scan_out[0], ...
   FAIL  rtl        fail registers: 166 of 3862 registers' next states differ from the RTL:
                    act_ctrl[4], ...; fail macros: 24 of 1020 macro inputs differ ...
   ERROR power, ir, gatesim (final netlist)
                    the bench does not build: ... Wire inputs its own output, creating
                    circular logic (wire x=x)
   FAIL  electrical fail slew/func/SS: 3 pins over; worst place3700/Y 0.3271 ns (at most 0.32)
   FAIL  clocks     fail slew/func/TT: 69.519 ps (at most 60), act_err[11]$_SDFFE_PN0P_/CLK;
                    5 of 3858 pins over

Cause of the loops: for an output port, the floorplan code moved the port
to the buffer's new net and left the lane pin on the net that carries the
port's name. The written netlist then reads
``assign lane0_scan_out[0] = port_net_46`` while the lane also drives
``lane0_scan_out[0]``, which joins the two nets in every netlist tool
(the layout itself has them apart: lvs passes). Commit b68e412 moves the
lane pin instead, and a netlist written from its floorplan stage shows
``port_buffer_46`` driving ``lane0_scan_out[0]`` from ``port_net_46``. It
has not been built through routing, so the power, ir and gatesim figures
of the top stand from run 19. The rtl register mismatches appeared with
these loops and are taken to come from them; that was not shown.

Clock-pin slew fell from 100.4 ps on 3 pins (run 19) to 69.5 ps on 5 pins,
all on RCLK; those leaves have not been read yet.

The project's own checks on runs 20 and 22 (``make -k -f scripts/checks.mk
checks``):

=================== ===========================================================
Check               Result
=================== ===========================================================
flat timing         func SS: setup +16.3 ps, hold +18.0 ps; func FF: hold +4.4 ps;
                    shift SS: setup +352.6 ps, hold +16.0 ps; shift FF: hold +2.4 ps
                    (both netlists, extracted SPEF of both levels joined at the
                    lane pins), PASS
capture spread      worst lane 4.4 ps at SS, 4.6 ps at FF against 40, PASS
                    (``capture_spread.rpt`` in this folder)
SLVT share          lane 0.6%, top 0.9% against 32%, PASS
utilization         lane 58.1%, top band 50.4% against 52%, FAIL
channels            10.368 um against 12, PASS
M7 reservation      first stopped on the routed database (``invalid command
                    name "odb::dbWireShapeItr"``). Read path by path, it then
                    read 451,085 shapes of 22,042 routed nets, 647 on M7 or its
                    vias, none on the 27 bands, PASS; the abstract obstructs
                    only the 4,158 other tracks, PASS. A routed M7 wire on a
                    band (``tests/cases/checks/top_wire.def``) fails it.
clock trees, flat   SS: CCLK skew 128 ps and insertion 392 ps against 80 and 350,
                    FAIL; LCLKn 25 and 233 ps, RCLK 73 and 373 ps, within limits
clock trees, flat   FF: CCLK skew 90 ps and insertion 254 ps against 80 and 350,
                    FAIL; LCLKn 24 and 142 ps, RCLK 62 and 261 ps
scan shift          lane: 5 chains, 5,447 flops shifted at 10 ns, PASS; top: not
                    finished when these records were written
=================== ===========================================================


Run 22, the lane
----------------

SIGNOFF PASS, 27 checks passed, on the GDS that the top of run 20 holds.
Setup +34.0 ps, hold +2.2 ps, clock skew 24.9 ps, insertion 202 ps, clock
slew 33.0 ps at TT, IR drop 0.30%, power 9.29 mW at TT, mutants 26 of 30
and 16 of 20, lines 100% and branches 99.4% covered, DRC 0 with 12,404
markers in rules that stock blocks break too. Its figures equal those of
run 11, and the record check passed against ``signoff.csv``.
