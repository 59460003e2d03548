.. ============================================================================
.. closure.rst   Closure of the 384.384 um outline, runs 27 and 28
.. ============================================================================

=====================================================
Closure: the 26-period outline and the flat CCLK tree
=====================================================

Run 27 built the top on the 384.384 x 138.24 um outline through detailed
routing and ran the ECO stage on it while that stage was being rewritten.
Its figures decided the changes below; none of them is a sign-off figure.
Run 28 is the closure run, ``make signoff SIGNOFF_ARGS=--record`` from a
fresh clone with an empty build folder.

Run 27: outline and placement
-----------------------------

Commit f1a5744, stages 1 to 6 with ``make BUILD=<own folder> LANE_MAKE=``
on the lane views of run 26, eight threads. The tree stage ran with the
lane clock buffer of cd2ce98 already in ``flow/cts.tcl``, but without that
commit's rule that keeps one lane's buffer from serving as another lane's
node.

========================================== ======================== ========================
Figure                                     399.168 um (run 23)      384.384 um (run 27)
========================================== ======================== ========================
band utilization, scan stage               50.4%                    52.3% (8,387.9 of 16,039.8 um2)
channels                                   10.368 um                6.912 um
placement WNS at SS                        n/a                      -0.6 ps
global-route overflow                      0                        0
detailed-route violations                  0                        0
========================================== ======================== ========================

A review of the floorplan and grid databases, worked case by case, found
three faults (design review rows S5, M8 and M9). S5: at the 5.424 um M5
pitch a VSS strap ended 0.007 um from 13 M5 pins. The grid stage now moves
the pair along its tracks until no VSS strap stands in line with an M5 pin
(0.912 um west here, no strap within 60 nm of any of the 221 signal pins).
The same stage now gives the top its supply pins on M9, which the hand-off
abstract needs.

Run 27: the CCLK tree once routed
---------------------------------

The tree stage balanced the four columns within 6.0 ps on placement
parasitics (``Trunk balanced: 0 263.4, 1 263.4, 2 263.2, 3 257.4 ps``). On
the extraction of the routed database, at SS, the arrivals at the top's own
CCLK flops read as follows (a scratch OpenROAD session on ``8_2_fill`` and its SPEF, not kept).

====== ====== ================== ===================================
Column Flops  Arrival (ps)       Path of the latest flop
====== ====== ================== ===================================
0      431    298.9 to 317.5     delay cell 129 to 176 ps
1      1,158  294.5 to 328.3     no delay cell
2      234    320.9 to 380.7     delay cell 136 to 200 ps, leaf 281 to 369 ps
3      465    296.2 to 308.9     delay cell 136 to 173 ps
====== ====== ================== ===================================

Two causes stand out. The delay cell that placement gave column 2 took
64 ps with its wire, and column 2 came out the latest. And one node of
column 2 left its twelve leaves an edge of up to 104 ps at TT, so that a
leaf took 88 ps. The SRAM clock pins, each on a buffer of its own now, lay
within their columns (301.9 to 334.9 ps), where in run 23 two SRAM wires on
one node had delayed its leaves by up to 109 ps.

Fixes (commits 2d4d0b0 and ed8f313):

- The tree stage leaves the taps at the trunk's size and adds no delay
  cells. The ECO stage balances the columns on each round's extraction, by
  delay cells between tap and tree root and by the root's size. Sizing the
  tap itself moved a column by 5 ps at most, because the tap drives its
  root over a short net (``cclk_tap_0`` from BUFx2 to BUFx24: 188.0 to
  197.4 ps at the root).
- The TT clock-slew step also reads the inputs of the tree's own buffers
  and steps up the driver of any over 54 ps, and these go in ahead of the
  balance.
- Each lane's ``core_clk`` has a BUFx12f of its own, which the ECO moves to
  the node that centres the lane's flops on the top's span.

The lane's CCLK latency, taken from its routed netlist and its SPEF at SS
with the slew at ``core_clk`` swept, was 126.8 to 157.7 ps at 5 ps and 148.8
to 178.8 ps at 160 ps, against 100.3 to 120.0 ps in its timing view. The
view had been written from an extraction made in the same session, which
read the lane's CCLK registers 18 ps early (``evt_data[0]``: 113.3 against
131.5 ps from the written SPEF of the same database). The views are now
written from the SPEF that the ECO stage writes, and state the measured
spread as the clock latency.

Run 27: ECO rounds on the new stage
-----------------------------------

Round 1 (eco.tcl of 2f3c975) sized the taps and delay cells and moved all
four lanes to the half-trunk nodes. It routed in a session of its own with
0 violations, where run 25's same-session route had stopped on DRT-1231.
Round 2 measured the result (``9_eco_2_edit`` log): setup +6.5 ps at SS,
hold -1.2 ps at FF, column centres 301.4 to 318.7 ps (19.4 ps apart,
against 41.4 ps before round 1), and ``scan_out[0]`` at 602 ps of slew,
175 um from the last flop of its chain, which the edit session's
repair_design, seeing no wires, did not mend. With the balance and port
repeaters of ed8f313, an edit of the same database put the columns within
9.0 ps (318.7 to 327.7 ps), gave ``scan_out[0]`` two repeaters, and left the
top's flops and SRAM clock pins spanning 290.3 to 347.0 ps, the spread
within a column now being the larger part.

Run 28: closure run
-------------------

``make signoff SIGNOFF_ARGS=--record`` was started at 09:33 from a fresh
clone of 2d4d0b0 with an empty build folder, eight threads a stage. The
clone was brought forward to ed8f313, a165a14, 94a4321 and d27a2f0 while it
ran. Each of these changed only ``flow/eco.tcl`` (and documents), and each
was pulled before the lane's ECO stage had begun, except d27a2f0 (below),
so the stages before the ECO hash the same under every one of them. Two
lines of the run's log come from a sub-make of an earlier attempt that had
been stopped and had lost its folder; they are not part of this run.
Pulling d27a2f0 while the lane's ECO ran left that stage's stamp on the
older script, which a later ``make lane`` then rebuilt.

The lane's stages 1 to 8 ran in 2 h 6 min in all on a machine shared with
run 27's ECO (wall times per stage in the table below). The lane's ECO
stopped in its second round: its detailed route named a pin without an
access point (``DRT-1231`` at ``done_decisions[63]$_DFF_P_/SE``), and the
access step did not find the cell, because the router gives the name with
its brackets escaped, as the database holds it. None of the round's 10
added or resized cells lay within 2 um of that flop, so the pin lost its
access without a changed neighbour. d27a2f0 looks the name up as given;
run on the stopped round's database, the step then took off the wires of
141 nets within 2 um of the flop. The run's second step rebuilt the lane's
ECO with it.

``make signoff`` then started the lane's sign-off beside that rebuild, and
sign-off judged files that did not yet exist (every layout check ERROR).
That failed target then stopped the ``-j 2`` make from starting anything
more, so the top's build never began once the lane's ECO had finished, and
the third step judged the top on missing files as well (``SIGNOFF FAIL
batting_epm``, every layout check ERROR; bench, coverage, mutants and
design passed). The four-state check passed in that step. The Makefile now
makes each sign-off run wait for its level's views and runs each step with
``-k`` (commits after d27a2f0, not in this run).

The lane's ECO, rebuilt in the second step, ran three rounds, each routed
in a session of its own with 0 router violations. Round 2's route named the
same pin without an access point, the access step took off the wires of 141
nets around it, and the second attempt routed clean. The stage ends at
setup +33.8 ps at SS and hold +4.0 ps at FF (``9_eco`` report), against
+34.0 and +2.2 ps in run 22. Its views, sign-off, the top and the own
checks of this run were not reached in this session. ``make lane`` on the
same build folder, started at the session's end, began the lane's ECO once
more: that stage had started under the ``eco.tcl`` of 94a4321, and d27a2f0
was pulled while it ran, so its stamp no longer matched. Its results, and
those of the lane sign-off queued behind it, are not in this record.

========================= ========== ==========================================
Lane stage (run 28)       Wall time  Note
========================= ========== ==========================================
1_synth                   61 s
2_floorplan               25 s
3_scan                    29 s
4_pdn                     60 s
5_gplace                  264 s
6_place                   99 s
7_1_cts                   236 s
7_2_grt                   130 s
8_1_route                 2,906 s    shared with run 27's ECO and a CI run
8_2_fill                  36 s
9_eco                     stopped     access step fault, rebuilt in step 2
========================= ========== ==========================================
