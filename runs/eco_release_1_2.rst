.. ============================================================================
.. eco_release_1_2.rst   Release 1.2 functional ECO: runs 38 to 43
.. ============================================================================

=======================================================
Release 1.2 functional ECO: runs 38 to 43
=======================================================

Release 1.2 adds a saturation flag for each table, read at counter index
0x87, and changes the ID to 0x4550_4D02 (interface document, sections 6.2,
7.3 and 10). It is made as an ECO on release 1.1's routed top. Run 38 is
``make signoff`` on one empty build folder on a new machine: both frozen
levels from RTL to GDS and sign-off, the ECO stage on the rebuilt top's
final database, the ECO's sign-off with ``--record`` and every own check on
the ECO'd top. Run 39 is ``signoff run --release`` of the lane on run 38's
database. Run 40 rebuilt the ECO stage with the fixes of run 38's faults
and ran the ECO's sign-off, which left the slew limit open. Run 41 is
``make signoff`` with the final ECO scripts on run 38's build folder, and
runs 42 and 43 are ``signoff run --release`` of the lane and of the ECO's
configuration on run 41's databases.

The patch
---------

``eco/rtl.patch`` changes four files of the frozen RTL. ``table_engine``
gains three flags, set in a record's write cycle from terms of the read word
(specification, section 5.2), cleared by the last step of a clear of their
table, and set by the core reset. ``ring_bridge`` returns the twelve flags at
index 0x87 in its at-once result, ``ring_node`` carries the new ID and the
top wires the flags across. ``eco/tb.patch`` and ``eco/model.patch`` add the
flags to the bench's model and to the reference model, with checks in the
existing runs (the bench holds its limit of twelve runs). Make applies the
patches to a copy under ``build/batting_epm_eco/src``, and the copy is
synthesized with the frozen ``flow/synth.tcl``: 17,364 cells against the
frozen 17,162.

ABC maps the patched netlist differently far from the change. A structural
comparison of the two synthesized netlists found about 2,350 registers
whose gate cones differ, the write decode of ``u_ring.act_err`` among them.
The changed registers are therefore proved, not compared:
``flow/eco_registers.tcl`` reads both RTLs at Yosys's generic level and
proves every register equal with ``equiv_simple`` and ``equiv_induct``.
What stays unproved is the change:

.. code-block:: text

   changed u_bridge.result_data[0] ... u_bridge.result_data[11]
   changed u_ring.read_word[0], u_ring.read_word[1]
   new     saturated[0] ... saturated[11]
   renamed u_ring.shadow_ctrl[0][4] u_ring.shadow_ctrl[1][0]  (12 such pairs)

Synthesis names the ``shadow_ctrl`` array differently in the two netlists,
so a match by name would have wired the new ID logic to the wrong flops;
the proof pairs that array by function and the cone copy uses the pairs.

The ECO stage
-------------

``flow/eco_patch.tcl`` reads release 1.1's final database and, through
``flow/eco_cones.py``, copies each changed register's cone from the patched
netlist. A cone stops at nets that already exist with the same function:
outputs of unchanged registers, ports, lane and SRAM outputs, and the nets
at input pins of unchanged registers, lanes and SRAMs. The sweep then
removes the gates that the changed registers no longer read. The twelve
flags are SDFHx1 scan flops, each placed after the nearest flop of its
engine on a CCLK chain and clocked from that flop's leaf of the tree. The
57 SRAM read-data nets that the flags tap get a buffer each, so that the
read-modify-write path does not see the new load. New cells are placed
with every start cell locked. ``flow/eco_rounds.tcl`` routes in the frozen
ECO stage's rounds (``flow/eco.tcl``), extracts and times the new paths.

Figures of run 38, from ``build/batting_epm_eco/eco_patch.rpt``:

.. code-block:: text

   Cells added: 607     (530 copied gates, 12 SDFHx1, 57 read taps, 8 hold buffers)
   Cells removed: 103   (dead gates of the old result_data and read_word cones)
   ECO: start cells moved or changed 0, removed 103; cells added 607
   Nets whose wires were taken off: 3378, with those of 1150 start cells beside new cells
   ECO round 1: 0 router violations
   Nets whose routing differs from the start: 3728

Sign-off's ``frozen`` check of run 38 counted 607 cells added, 103 removed,
0 moved, 0 resized and 3,217 nets rerouted, within the goals set before the
run (0 moved, at most 700 added and 9,700 rerouted).

The wires of the start cells next to new cells are taken off as well: on a
development copy without that halo, detailed routing stopped on a pin
without an access point (DRT-1231) after 27 minutes. One round routed with
0 violations, and no new path needed a second.

Scan chains, elements of the top's chain report:

.. code-block:: text

   core_clk   scan_in[1]     382   388
   core_clk   scan_in[4]     381   384
   core_clk   scan_in[5]     381   384

Timing before and after
-----------------------

The table compares release 1.1's final database (run 38's rebuild, its
stage report) with the ECO's, on the extraction of each, in ps.

================================ ============ ============
Figure                           Release 1.1  Release 1.2
================================ ============ ============
setup WNS at SS                  +12.9        +9.2
hold WNS at SS                   +15.3        +15.7
hold WNS at FF                   +5.3         +2.8
new paths, setup at SS           n/a          +46.7
new paths, hold at FF            n/a          +9.9
================================ ============ ============

The worst setup path moved from lane 1's spacing table (+12.9 ps, SRAM
``rd_out[0]`` to ``wd_in``) to lane 2's pattern table (+9.2 ps, from
``u_engine2.u_pattern.u_macro/rd_out[50]``, a read-data pin that now drives
five loads, one of them a read tap, through the increment to ``wd_in[52]``).
That path is not among the worst paths of the start's report, so its slack
before the ECO was not read, and the 3.7 ps loss is not split between the
new load and the rerouted wires.

Run 38: ``make signoff``
------------------------

Run 38 ran ``make signoff`` on an empty build folder on a new machine, with
the frozen stages at the content of 540e509 and the ECO stage as committed
in 4cc0508. Its wall time was 4 h 52 min in all; the lane build took
2 h 03 min (1 h 45 min of it before the top could start). Wall times vary
with the machine. The frozen levels came out as in release 1.1:

.. code-block:: text

   SIGNOFF PASS epm_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS batting_epm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   CLOCK_TREE PASS: ss, skew/insertion CCLK 65/328 ps, ... RCLK 91/360 ps
   FLAT_TIMING PASS: func ss, setup WNS 12.9 ps TNS 0.0 ps, hold WNS 18.1 ps TNS 0.0 ps

``record`` passed on both frozen levels (18 of 18 figures within 2%), so
the rebuild gives release 1.1's figures. Run 39, ``signoff run --release``
of the lane on run 38's database, gave ``SIGNOFF PASS epm_lane: 28
passed`` in 1,594 s.

The ECO's sign-off, run with ``--record``, failed:

.. code-block:: text

   FAIL  electrical   1 of 13 items passed
         fail slew/func/SS: 150 pins over; worst hold3830/A 0.768 ns (at most 0.32)
         fail capacitance/func/SS: 2 pins over; worst saturated[9]$_SDFF_PN1_/QN 52.85 fF (at most 46.08)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 230.4 ps (at most 60), saturated[10]$_SDFF_PN1_/CLK; 6 of 3870 pins over
   FAIL  equiv        4 of 6 items passed
         fail registers: 89 of 3876 registers' next states differ from the synthesised netlist
         fail macros: 3 of 1020 macro inputs differ: u_engine3.u_spacing.u_macro/wd_in[9], ...
   FAIL  gatesim      15 of 24 items passed
         fail final/test=workload: lane 3 table 0 entry 0 is 0x200, expected 0x0
   ERROR power, ir    the workload fails on the final netlist
   PASS  frozen 6 of 6, goals 5 of 5, drc, lvs, bench, mutants, coverage, slack 42 of 42
   SIGNOFF FAIL batting_epm_eco (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir, clocks, electrical

The own checks on the ECO'd top passed flat timing (setup +9.2 ps at SS,
hold +2.8 ps func and +2.0 ps shift at FF), capture spread, macro pin slew,
SLVT share, channels, M7 reservation, scan shift (24 chains, 25,654 flops)
and the four-state check. They failed the flat CCLK tree (118 ps skew,
382 ps insertion at SS) and utilization (56.2% on the patch stage).

Diagnosis
---------

- Function. In the start, ``u_engine3.op_wdata_held[9]`` drives a chain
  of hold buffers (``hold3830``, ``hold3625``) that feeds both the next
  scan input and, through ``hold3831``, a functional inverter. The stitch
  moved the head of that chain onto the new flop's output, so lane 3's
  write data bit 9 took the flag's value: the final netlist has
  ``hold3830 (.A(eco_net_12))`` where the start has ``.A(_02819_)``. The
  bench on the final netlist shows it at once (entry 0 reads 0x200).
  Fix: a new flop joins the chain only after a flop whose output reaches
  the next scan input without a buffer, and only that scan input moves.
- Clock-pin slew and the flat CCLK tree. Each flag flop took the clock
  leaf of its chain neighbour, up to the far side of the engine, and its
  clock wire read 230 ps of slew at TT. Fix: the leaf whose buffer is
  nearest the new flop.
- Slew and capacitance. The copied gates hang on existing nets across the
  engines, and the flag flops drive the bridge across the die, while the
  timing rounds repair only setup and hold of the new endpoints. Fix: a
  round of its own, ``flow/eco_electrical.tcl``, puts a BUFx4f beside the
  driver of every net over a limit, with all loads behind it for a new
  driver and only the new loads for a start driver, so that no start cell
  changes. On run 38's ECO database it found 28 such nets.
- Names. Four ``u_ring.shadow_ctrl`` flops and eight unnamed flops of the
  start have no partner in the patched synthesis, which names them
  differently, and ``equiv`` and ``rtl`` list the registers behind them as
  unproved. This fault is not fixed.
- Utilization. The own check reads the start's scan stage as the starting
  figure; the ECO has none, and its patch stage holds the clock tree and
  the repair cells of the routed start. This is not settled.

Run 40: the ECO stage with the fixes
------------------------------------

Run 40 rebuilt the ECO stage on run 38's build folder with the stitch and
clock-leaf fixes (06e1b46) and the slew round, whose first attempt stopped
on the timing rounds' dont_touch marks (fixed in the commit after
06e1b46). Every new flop now joins its chain after a flop with a direct
scan hop. The slew round buffered 21 nets. ``make signoff-eco
ECO_SIGNOFF_ARGS=--record`` and ``make eco-checks`` then ran side by side.

.. code-block:: text

   ECO: 603 cells added, 103 removed, 3372 nets to route
   ECO round 1: new paths at ss, setup -7.1 ps, hold 53.8 ps
   ECO round 2: 1 new endpoints short of setup
   ECO round 2: new paths at ss, setup 49.9 ps, hold 53.8 ps
   ECO round e: before repair 127 slew and 0 capacitance misses at SS
   ECO round e: 21 nets over a limit, 21 buffered, 0 left
   ECO round e: 0 router violations
   ECO round e: 7 slew and 0 capacitance misses at ss
   ECO round e: start cells moved or changed 0

The flags' new clock leaves made one new path 7.1 ps short of setup after
the first round, and the second round mended it. Sign-off of the ECO:

.. code-block:: text

   PASS  frozen, equiv, rtl, gatesim, bench, coverage, clocks, power, ir, slack 42 of 42, lvs
         fail slew/func/SS: 7 pins over; worst eco_20/C 0.5739 ns (at most 0.32), eco_308/C 0.4941 ns
   SIGNOFF FAIL batting_epm_eco (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir, clocks; open: electrical

The six failed checks failed only on pending rows of run 38 under which
nothing failed any more ("nothing fails under the pending row ...: remove
the row"); the rows are removed, and slew is the one open check. Sign-off
counted 624 cells added, 103 removed, 0 moved, 0 resized and 3,220 nets
rerouted, within the goals; mutants 29 of 30 and 19 of 20, coverage 100%
and 99.6%, power 105.2 mW at TT (an estimate, as release 1.1's). The run
took 2,117 s and wrote the ECO's rows of ``runs/signoff.csv``.

Own checks on the ECO'd top: ``CLOCK_TREE PASS: ss, skew/insertion CCLK
67/332 ps``, ``FF 43/210 ps``; flat timing setup +10.0 ps at SS, hold
+3.0 ps func and +2.0 ps shift at FF; capture spread 4.4 and 4.6 ps; macro
pin slew worst 254 ps; SRAM clock pins 53 ps; SLVT 0.7%; channels
6.912 um; M7 reservation; scan shift of 24 chains and 25,654 flops; the
four-state check. Utilization reads 56.2% on the patch stage and fails.

Timing before and after, run 40:

================================ ============ ============
Figure                           Release 1.1  Release 1.2
================================ ============ ============
setup WNS at SS (stage report)   +12.9        +10.0
hold WNS at FF (stage report)    +5.3         +2.5
new paths, setup at SS           n/a          +49.9
new paths, hold at FF            n/a          +19.4
================================ ============ ============

Run 41: ``make signoff`` with the final ECO scripts
---------------------------------------------------

Three changes went in before run 41 (22d9f8b):

- Slew. In run 40 the buffer beside each driver still drove the whole
  wire, and the seven pins over 320 ps were loads 160 to 210 um from it.
  The slew round now also puts a BUFx4f every 80 um on the straight line
  from the driver to each load farther away, each driving that load
  alone. On run 40's ECO database the round found the same 21 nets and
  added 20 such repeaters; ``make eco-layout`` rebuilt ``9_1_eco.odb``
  and the views in 1,041 s plus 3 min:

  .. code-block:: text

     ECO round e: before repair 127 slew and 0 capacitance misses at SS
     ECO round e: 21 nets over a limit, 21 buffered, 20 repeaters towards far loads, 0 left
     ECO round e: 41 cells added or resized, 62 nets to route
     ECO round e: 0 router violations
     ECO round e: 0 slew and 0 capacitance misses at ss
     ECO round e: 0 slew and 0 capacitance misses at ff
     ECO round e: start cells moved or changed 0

- Utilization. The figure is a starting one, read from a scan stage
  (specification, section 8). The patched synthesis now goes through the
  frozen floorplan and scan scripts into ``build/batting_epm_eco/3_scan.odb``,
  which only the utilization check reads; the ECO's layout still starts
  from release 1.1's final database. It reads 52.4% (8,410.7 of
  16,039.8 um2) against release 1.1's 52.3% (8,387.9 um2).
- Design review C6. The ring bridge's unit bench, patched by
  ``eco/unit.patch`` and run by ``make eco-unit-test`` in CI, reads index
  0x87 sixteen times (each flag alone, all, none, random sets, every lane
  and table field) and checks the flag word and that no engine operation
  and no status read started. It failed on the frozen bridge (0x87 reads
  0) and on a copy that starts a status read for 0x87, 16 FAIL lines each.

Run 41 ran ``make signoff ECO_SIGNOFF_ARGS=--record`` at a4178c9 on run
38's build folder, where every frozen stage and the ECO stage were up to
date by content, so make rebuilt no database and ran every sign-off and own
check. It took 5,922 s (1 h 39 min) on this machine; wall times vary with
the machine.

.. code-block:: text

   signoff step lane build: 1 s, status 0
   SIGNOFF PASS epm_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff step lane sign-off beside top build: 1669 s, status 0
   SIGNOFF PASS batting_epm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff step top sign-off beside own checks and the ECO: 1956 s, status 0
   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS batting_epm_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff step ECO sign-off beside its own checks: 2296 s, status 0

The frozen top passed ``record`` (18 of 18 figures), so it still gives
release 1.1's figures. The ECO's ``record`` wrote its 16 figures to
``runs/signoff.csv`` (05cecaf). Figures of the ECO's sign-off:

.. code-block:: text

   frozen: cells added 644, removed 103, resized 0, moved 0; nets rerouted 3,244
   goals: cells_moved 0 (at most 0), cells_added 644 (at most 700), nets_rerouted 3244 (at most 9700)
   slack: setup +10.0 ps func SS (u_engine2.u_pattern.u_macro/rd_out[50] to wd_in[52]); hold +3.7 ps FF
   electrical: slew 0 pins over, worst eco_355/A2 315.5 ps at SS; capacitance worst eco_21/Y 17.5 fF of 23.0
   clocks: clock-pin slew 56.1 ps at TT, CCLK port skew 5.8 ps at SS
   ir: VDD 1.23%, VSS 1.71%; power 105.2 mW at TT (estimate)
   mutants 29 of 30 and 19 of 20; coverage 100% lines, 99.6% branches

The own checks of step 4 passed, but the SLVT, channel and M7 checks of the
ECO'd top read ``3_scan.odb`` in place of the final database: the checks
take the newest stage database by date, and the release folder's two links
were made in the same second. The link of the scan stage is now dated back
(0752f55), and ``make eco-checks`` ran again on run 41's databases beside
runs 42 and 43:

.. code-block:: text

   FLAT_TIMING PASS: func ss, setup WNS 10.0 ps TNS 0.0 ps, hold WNS 17.2 ps TNS 0.0 ps
   FLAT_TIMING PASS: func ff, hold WNS 3.7 ps TNS 0.0 ps
   FLAT_TIMING PASS: shift ff, hold WNS 2.0 ps TNS 0.0 ps
   CAPTURE_SPREAD PASS: ss, worst lane 4.4 ps; ff, worst lane 4.6 ps, limit 40.0 ps
   CLOCK_TREE PASS: ss, skew/insertion CCLK 67/332 ps, LCLK0-3 26/233 ps, RCLK 95/367 ps
   CLOCK_TREE PASS: ff, skew/insertion CCLK 43/210 ps, LCLK0-3 26/143 ps, RCLK 79/252 ps
   MACRO_PIN_SLEW PASS: ss, 0 of 1012 macro input pins above 320 ps, worst u_lane0/cfg_data[26] at 254 ps
   MACRO_PIN_SLEW PASS: tt, 0 of 12 SRAM clock pins above 60 ps, worst 53 ps
   SLVT_SHARE PASS: batting_epm, 156 of 23133 standard cells SLVT, 0.7%, limit 32%
   UTILIZATION PASS: batting_epm, 52.4% (8410.7 of 16039.8 um2), target 52% within 1 point
   CHANNELS PASS: u_lane0-u_lane1 6.912 um, u_lane1-u_lane2 6.912 um, u_lane2-u_lane3 6.912 um
   M7_RESERVATION PASS: batting_epm, 2002 of 6006 M7 tracks reserved in 26 bands (layout and abstract)
   SCAN_SHIFT PASS: batting_epm, 24 chains, 25654 flops shifted at 10 ns with scan_en 1, every pattern intact
   XCHECK PASS (patched RTL and bench)

The layout checks now read ``9_9_eco.odb``, the link to the ECO's final
database, and ``make eco-checks`` ended with status 0 in 1,689 s.

Timing before and after, run 41:

================================ ============ ============
Figure                           Release 1.1  Release 1.2
================================ ============ ============
setup WNS at SS (sign-off)       +12.9        +10.0
hold WNS (sign-off, FF)          +4.6         +3.7
flat setup WNS at SS             +12.9        +10.0
flat hold WNS at FF, func        +4.0         +3.7
new paths, setup at SS           n/a          +49.9
new paths, hold at FF            n/a          +19.4
================================ ============ ============

Runs 42 and 43: release runs
----------------------------

Both ran at 05cecaf on run 41's databases, side by side with the repeat
of ``make eco-checks``, each with its own ``--out`` under
``build/signoff_release/``:

.. code-block:: text

   run 42: SIGNOFF PASS epm_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (1,649 s)
   run 43: SIGNOFF PASS batting_epm_eco: 31 passed; not applicable: antenna, rebuilt, faults                    (2,245 s)
   run 43: PASS record 18 of 18 items passed; frozen: cells added 644, removed 103, resized 0, moved 0, nets rerouted 3244

Run 43's ``record`` compared the ECO's figures with the rows that run 41
wrote, 18 of 18 within their bars. Release 1.2 is the top of run 41's ECO
database with the lane of run 38, both built by ``make signoff`` at the
content of the release commit.

``make handoff RUN=run43`` then built release 1.2's hand-off set in
``build/release_1.2/handoff/`` in 3 min 57 s: 24 files, 14 checks passed,
commit 05cecaf, and the manifest's note ``release 1.2: top from the ECO
database build/batting_epm_eco/final.odb, lane from the frozen
build/epm_lane``.

Still open
----------

- Nothing of the ECO's targets. The worst slew pin, ``eco_355/A2``, has
  4.5 ps to spare at SS.

Weaknesses
----------

- The changed registers come from a proof on the generic netlists; its
  pairing of the ``shadow_ctrl`` array by function rests on the proof's
  pairs, and eight unnamed flops cannot be paired at all. Sign-off's
  ``equiv`` and ``rtl`` prove the whole ECO'd netlist, which covers them.
- The ECO takes the wires off the nets of 1,150 start cells beside new
  cells, so 3,244 nets were rerouted for 644 cells.
- Run 41 rebuilt no database: the frozen levels' databases are run 38's,
  from an empty folder, and the ECO stage's are those of run 40 with the
  slew round rebuilt by ``make eco-layout`` just before run 41 at the
  content of 22d9f8b. A ``make signoff`` on an empty folder with the final
  ECO scripts was not run.
- The whole-chip bench still cannot see a table slot lost to a read of
  0x87 (design review C6); the unit bench of the ring bridge covers it.
