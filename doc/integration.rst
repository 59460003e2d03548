.. ============================================================================
.. integration.rst   Hand-off views and chip integration rules
.. ============================================================================

=============================
Batting-EPM integration notes
=============================

Batting-EPM is delivered as one hard macro, ``batting_epm``, placed once in
each SerDes quad and 128 times on the switch ASIC. The macro is
384.384 x 138.24 um. It contains four copies of the hardened lane partition
``epm_lane`` in a row along its south edge and twelve SRAM macros of the
ASAP7 kit in a band along its north edge. It takes each lane's forwarded
clock and data from the quad's DSP on the south edge, the core clock, reset,
snapshot, alarm and test pins on the north edge, and the register ring on
the west and east edges. A third of its M7 tracks are left open for the
switch's host bus. Ports, formats and registers are given in the Batting-EPM
interface document, and the design in the Batting-EPM specification.

The outline was narrowed from 399.168 um to 384.384 um in the closure work
(specification, section 8.6). These notes describe the new outline. Figures
that only an earlier run has measured are given with that run's number from
the table of runs, and they were taken on the 399.168 um outline unless
stated.

1. Hand-off views
=================

``make handoff`` builds the views from the final databases of both levels
into ``$(BUILD)/handoff/``. It runs in a make of its own, which never
rebuilds a stage, and it stops when an input is missing or a check fails.
``RUN`` names the run in the manifest. None of the views is kept in the
repository. The folder holds the files below.

========================================== ================================================
File                                       Content
========================================== ================================================
``gds/batting_epm.gds``                    top layout with the four lanes merged in
``gds/epm_lane.gds``                       lane partition layout
``lef/batting_epm.lef``                    top abstract (section 5)
``lef/epm_lane.lef``                       lane abstract
``lib/LEVEL_ss.lib``, ``_ff``, ``_tt``     timing view of each level, functional mode
``netlist/LEVEL.v``                        final netlist, scan inserted
``spef/LEVEL_ss.spef``, ``_ff``, ``_tt``   extracted parasitics of the final layout
``sdc/LEVEL_func.sdc``, ``_shift``         constraints of each mode as sign-off reads them
``epm_lane_pin_order.txt``                 lane pin order (section 3)
``capture_spread.rpt``                     capture spread of the four lanes at SS and FF
``manifest.txt``                           sizes, SHA-256 sums, commit and run of the above
========================================== ================================================

Each text file begins with a comment line that names the script or flow
step that wrote it. The GDS files are named in the manifest only. ASAP7 has
one parasitic set, so the three SPEF files of a level hold the same
parasitics.

Each timing view is written in a session with one corner loaded and without
a driving cell on the inputs, so that the chip's own drivers are not counted
twice. From commit f1a5744 on, every input pin states a max_transition of
320 ps.

The constraint files are resolved, not copied. The source constraints take
each port budget from the mean clock arrival at the registers through a
helper of the sign-off tool, which the chip does not have. The hand-off
reads each level's source constraints in one OpenSTA session with that
level's final netlist, the three corners and their parasitics, and writes
them out again with ``write_sdc``. Each port budget then names the register
clock pin (``-reference_pin``) nearest the clock's mean arrival at all three
corners. Sign-off reads the same source constraints one corner at a time, so
it may pick another register near the mean at a given corner. The reference
pins are registers of the handed-over netlist, so the files serve that
netlist only. The resolved files carry no comments, and the reason for each exception stands in the
specification, section 6. On run 23, the resolved functional constraints of
the top gave the same worst slack at SS as the source constraints (setup
+16.39 ps, hold +25.91 ps).

The checks below are made where each view is read. The GDS is not checked
by ``make handoff``. Both levels' GDS files are judged by the DRC and LVS of
the sign-off run.

================ ====================================== ==========================================================
View             Check                                  Passes when
================ ====================================== ==========================================================
timing views     ``scripts/check_liberty.tcl``, in      the view reads without a message, every port of the
                 OpenSTA with the level's netlist       netlist has a pin of the same direction, every input has
                 linked on the kit's cells of the same  a max_transition, and every clock pin carries min and max
                 corner (the top with the lane's view)  clock tree latency above zero, the max not below the min
top abstract     ``make check-m7-abstract`` on the      only the unreserved M7 tracks are obstructed (section 5)
                 flow's abstract, which the copy
                 matches below its first line
abstracts        ``scripts/supply_pins.py``             VDD and VSS pins lie on M9 (top) or M6 (lane) only
lane pin order   ``scripts/pin_order.py`` on the        the south edge holds the 50 pins in the order of
                 routed lane's DEF                      section 3 and nothing else
constraints      ``scripts/handoff_sdc.tcl``            the written file holds the level's clocks
================ ====================================== ==========================================================

``make handoff-negative`` shows the timing-view, supply-pin and pin-order
checks failing on bad inputs, and the manifest refusing a failed check log.
The constraint step writes a file and is not tested on a bad input. On the
build of run 23, with the lane of run 26, ``make handoff`` wrote every
view and stopped on two checks. The timing views of both levels have no
max_transition, and the top's view gives the lane clock pins a latency of
zero and ``core_clk`` a max latency below its min. The top abstract has no
supply pin on M9. Both stand in section 11.

2. Outline and pins
===================

The outline and its parts are listed below. Coordinates are in um from the
macro's south-west corner, which is its origin in the LEF and the GDS.

===================== ================================ =========================================
Item                  Value                            Note
===================== ================================ =========================================
outline               384.384 x 138.24 um, 53,137 um2  26 periods of the M7 reservation
lane partition n      90.72 x 83.7 um at x = 97.632 n, placed R0, n = 0 to 3
                      y = 1.62
channels              6.912 um between partitions      east margin 0.768 um
SRAM band             y = 96.24 to 138.24 um           SRAMs flush with the north edge
GDS database unit     0.25 nm                          LEF at 1 nm (run 23)
===================== ================================ =========================================

The macro is characterized as delivered. Placed R0 or MY, its lane pins stay
on the south edge, but MY reverses the order of the lanes and of the pins of
each lane along that edge. Section 5 gives the x origins at which the M7
tracks of the macro fall on the chip's tracks.

The signal pins are listed below by edge and layer. M5 pins are 0.024 um
wide and 0.24 um deep, and M6 pins 0.032 um tall and 0.24 um deep.

===== ===== ==================================================== ===== ======================================
Edge  Layer Pins                                                 Count Position
===== ===== ==================================================== ===== ======================================
south M5    ``laneN_rst_n``, ``laneN_scan_in[3:0]``,             200   under lane partition n (section 3)
            ``laneN_data[39:0]``, ``laneN_clk``,
            ``laneN_scan_out[3:0]``
north M5    ``core_clk``, ``core_rst_n``, ``snapshot``,          4     over the middle channel,
            ``alarm``                                                  x = 191.484 to 192.924 um (run 27)
north M5    ``scan_en``, ``scan_in[7:0]``                        9     over lane 1's engine gap,
                                                                       x = 138.588 to 142.428 um (run 27)
north M5    ``scan_out[7:0]``                                    8     over lane 2's engine gap,
                                                                       x = 236.448 to 239.832 um (run 27)
west  M6    ``ring_clk``, ``ring_rst_n``, ``ring_in_data[7:0]``, 11    y = 107.28 to 116.24 um (run 23)
            ``ring_in_frame``
east  M6    ``ring_out_data[7:0]``, ``ring_out_frame``           9     y = 107.92 to 115.60 um (run 23)
===== ===== ==================================================== ===== ======================================

The supply pins VDD and VSS belong on the M9 straps (section 4). The lane
partition has its 50 lane pins on M5 along its south edge at a 1.2 um pitch,
its 108 core-side pins on M5 along its north edge at a 0.48 um pitch, and
its supply pins on its M6 straps.

3. Lane pin order
=================

Each lane's pins run west to east along the south edge in the DSP's bit
order (specification, section 8.4). The order and the positions within the
lane partition are listed below. The pins stand 1.2 um apart, so pin i lies
at x = 15.372 + 1.2 i um.

== ======================= ==================
i  Pin                     x in the lane (um)
== ======================= ==================
0  ``lane_rst_n``          15.372
1  ``lane_scan_in[0]``     16.572
4  ``lane_scan_in[3]``     20.172
5  ``lane_data[0]``        21.372
24 ``lane_data[19]``       44.172
25 ``lane_clk``            45.372
26 ``lane_data[20]``       46.572
45 ``lane_data[39]``       69.372
46 ``lane_scan_out[0]``    70.572
49 ``lane_scan_out[3]``    74.172
== ======================= ==================

Bits between the rows shown follow in ascending order. On the macro, the pin
of lane n that feeds lane pin i lies at x = 97.632 n + 15.372 + 1.2 i um, so
``laneN_clk`` is at x = 97.632 n + 45.372 um. All four partitions are placed
R0 and share one order. ``epm_lane_pin_order.txt`` gives every pin with its
side, layer and x, written from the routed lane's DEF. The lane of run 26
matches the order.

The DSP must change each data bit 250 to 450 ps after the LCLKn rising edge
at the block pin. Across the 40 bits of a lane, the pin-to-D delay less the
pin-to-CK insertion spreads by at most 40 ps at SS and FF. The capture-spread
report gives each bit, and it read 4.3 to 4.4 ps at SS and 4.5 to 4.6 ps at
FF on the four lanes (run 23 with the lane of run 22).

4. Power
========

The macro has one supply, VDD at 0.70 V nominal (0.63 V at SS and 0.77 V at
FF), and VSS. Both rails are carried to the chip on M9 straps, 1.6 um wide,
with each rail repeating at 9.6 um, and M8 straps of the same size run under
them (specification, section 9.1). The abstract of run 23 does not yet show
the M9 straps as pins (section 11).

The macro is fed from an assumed bump array on M9. VDD and VSS bumps stand
in a checkerboard of 38.4 um pitch with 20 um pads, each pad spanning the two
M9 straps of its rail nearest its site (specification, section 9.4). On the
new outline the array has 10 columns and 3 rows, centred on the macro, with
the first site at x = 19.392 um and y = 30.72 um. Its 15 VDD and 15 VSS
bumps carry about 9.5 mA each. The chip's feed must be at least as dense, or
the drop figures below do not hold.

The current drawn is listed below. Every figure rests on the SRAM power
assumed by the specification and is an estimate.

============================= ======== ============ ============================
Basis                         Power    Current/rail Source
============================= ======== ============ ============================
specification's estimate      100 mW   143 mA       2.69 A/mm2 over the outline
sign-off at TT, workload      104.8 mW 150 mA       run 24
sign-off less SRAM Liberty    71.0 mW  101 mA       run 24
============================= ======== ============ ============================

The specification's limit of 3% static IR drop per rail covers the path from
the M9 bumps to the cells, and the macro takes all of it. The top holds
2.5% and each lane partition 0.5%, because the two drops add. The drop in
the chip's bumps, package and grid above the M9 pins is not part of it. The
measured drops are listed below.

========= ====== ====== ====== ======
Level     Budget VDD    VSS    Run
========= ====== ====== ====== ======
top       2.5%   2.25%  2.09%  24
lane      0.5%   0.30%  0.22%  22
sum       3.0%   2.55%  2.31%
========= ====== ====== ====== ======

Both drops are estimates on the pessimistic side (section 10).

5. Host-bus reservation
=======================

The M7 tracks lie at x = 0.016 + 0.064 k um across the macro. They are taken
in periods of 231 tracks from the west edge, and the middle 77 tracks of
each period are left open for the host bus. Band n spans x = 14.784 n +
4.912 to 14.784 n + 9.840 um, 4.928 um wide, over the full height of the
macro. The 384.384 um outline holds 26 periods (n = 0 to 25), so 2,002 of
its 6,006 M7 tracks are open. The top's own M7 supply pair lies 1.728 to
3.360 um into each period, west of its band (specification, section 9.1).
M7 runs north and south, so the host bus crosses the quad from north to
south.

In the top's abstract M7 is obstructed over the unreserved regions only, in
27 rectangles, and the bands carry no obstruction and no pin. Every other
layer from M1 to M9 is obstructed over the whole outline. The abstract step
writes the M7 obstruction from the gaps between the floorplan's M7 routing
blockages, because an abstract writer would otherwise close the bands. On
the former outline the check read 2,079 of 6,237 tracks open in 27 bands,
with the abstract obstructing only the other 4,158 (run 23).

The following rules apply to the chip.

- The host bus stays on M7 across the whole macro. M6 and M8 are obstructed
  everywhere over it, so its layer changes lie outside the outline.
- The macro's M7 tracks must be chip tracks. On a chip grid of the same
  offset and pitch, a macro placed R0 needs its x origin at a multiple of
  0.064 um.
- The outline is a whole number of periods, so the pattern maps onto itself
  when the macro is mirrored about a north-south axis. The mirrored tracks
  move by half a pitch, and a macro placed MY needs its x origin at an odd
  multiple of 0.032 um.
- Inside a band the host bus runs between the top's M6 wiring and its M8
  straps, and beside top M7 wires at each band edge. Chip extraction with
  the macro's GDS, not its abstract, shows that coupling.

6. Clocks and latencies
=======================

The clock pins and what the chip's clock plan must deliver at each are
listed below. The uncertainty covers jitter and margin only. All six clocks
are asynchronous to each other.

============= ===== ================== ================= ==================================================
Pin           Clock Source, frequency  Setup / hold      The chip delivers
                                       uncertainty
============= ===== ================== ================= ==================================================
``laneN_clk`` LCLKn lane N's DSP,      25 / 8 ps         the DSP's forwarded clock, routed with its 40 data
                    1.107 GHz                            bits so that the data window of section 3 holds at
                                                         the pins, and balanced against no other clock
``core_clk``  CCLK  chip PLL, 1.0 GHz  30 / 8 ps         a branch of the chip's balanced CCLK tree, early by
                                                         the macro's mean register arrival
``ring_clk``  RCLK  register ring,     200 / 10 ps       the ring clock of the quad chain
                    100 MHz
============= ===== ================== ================= ==================================================

In scan shift every clock pin runs at up to 100 MHz with the RCLK
uncertainty.

The latencies are listed below for the rise edge, in ps. The view columns
give the min and max clock tree latency of the timing views, which the chip's
clock tree tool reads. The mean is the mean arrival at the level's registers
that sign-off measured, from which every port budget but the lane data
counts. The flat column gives the earliest and latest late arrival at any
register of the domain, both levels together, with the constraints' driving
cell on the pin (run 23 with the lane of run 22). The views are those of run
23 (top) and run 22 (lane), the means those of run 24 (top) and run 22
(lane).

==================== ====== ======== ======== ===== ===============
Pin                  Corner View min View max Mean  Flat
==================== ====== ======== ======== ===== ===============
``core_clk``         SS     108.3    201.1    285.5 264.1 to 391.3
``core_clk``         FF     63.2     47.2     175.7 164.5 to 258.7
``core_clk``         TT     79.4     59.3     214.7 not measured
``ring_clk``         SS     114.2    131.4    298.3 299.5 to 349.1
``ring_clk``         FF     70.3     79.0     202.3 200.0 to 241.1
``ring_clk``         TT     86.0     97.8     236.0 not measured
``laneN_clk``        SS     0        0                207.6 to 232.6
``laneN_clk``        FF     0        0                118.2 to 142.4
``laneN_clk``        TT     0        0                not measured
lane ``lane_clk``    SS     124.8    163.9    202.0
lane ``lane_clk``    FF     75.7     95.3     118.9
lane ``lane_clk``    TT     93.3     120.2    148.4
lane ``core_clk``    SS     100.3    120.0    148.7
lane ``core_clk``    FF     60.8     68.6     87.0
lane ``core_clk``    TT     74.9     86.9     108.5
==================== ====== ======== ======== ===== ===============

The top has no LCLK register of its own, and its view states a latency of
zero on the lane clock pins. Its ``core_clk`` latency is lower than the mean
at every corner, with the max below the min at FF and TT. Until the
views are corrected (section 11), the chip's CCLK tree must be balanced
against the sign-off mean (285.5 ps at SS) rather than against the view.
The flat CCLK tree is also outside its limits, with 127 ps of skew and
391 ps of insertion at SS against 80 and 350 ps (run 23).

The lane data are timed from LCLKn at the block pin, so the DSP's skew
budget ends at the pins. ``snapshot`` is one CCLK cycle long and must reach
all 128 quads in the same cycle. A direct wire from one quad's ring output
to the next quad's ring input cannot close on the ring budgets alone,
because each quad keeps 5.5 ns of the 10 ns period for itself. The
quad-to-quad path is closed with the timing views, which give the real
arrival times, or with a chip register between the quads. Each quad passes a
ring byte on after 4 RCLK cycles (interface document, section 7.1), and a
register of the chip adds to that.

7. Port budgets
===============

The budgets of the top's ports are listed below in ps, each as max / min
delay outside the macro. The lane data count
from the LCLKn edge at the pin. Every other budget counts from the mean
clock arrival at the registers of its clock (section 6). The constraints
drive every input with a ``BUFx4_ASAP7_75t_R``, load every output with
10 fF, and hold every pin to 320 ps of transition.

=========================================== ===== ==================== ====================
Ports                                       Clock Functional           Shift
=========================================== ===== ==================== ====================
``laneN_data``                              LCLKn in 450 / 250, at pin in 4000 / 1000
``laneN_scan_in``                           LCLKn in 450 / 250         in 4000 / 1000
``laneN_scan_out``                          LCLKn out 400 / 0          out 4000 / 0
``snapshot``                                CCLK  in 450 / 0           in 4000 / 1000
``alarm``                                   CCLK  out 500 / 0          out 4000 / 0
``scan_in[5:0]``                            CCLK  in 400 / 20          in 4000 / 1000
``scan_out[5:0]``                           CCLK  out 400 / 0          out 4000 / 0
``ring_in_data``, ``ring_in_frame``         RCLK  in 4500 / 0          in 4000 / 1000
``ring_out_data``, ``ring_out_frame``       RCLK  out 4500 / 0         out 4000 / 0
``scan_in[7:6]``                            RCLK  in 4000 / 20         in 4000 / 1000
``scan_out[7:6]``                           RCLK  out 4000 / 0         out 4000 / 0
``scan_en``                                 none  held at 0            in 4000 / 1000 on CCLK
                                                                       and RCLK
=========================================== ===== ==================== ====================

Each reset pin reaches only its own synchronizer and is bounded in both
modes by a maximum delay of one period of its clock, without a hold check:
903 ps for ``laneN_rst_n``, 1000 ps for ``core_rst_n`` and 10000 ps for
``ring_rst_n``.

The lane partition's budgets are listed below in the same form. Its core
side faces the top's table engine, which takes 400 ps of each 970 ps CCLK
path (specification, section 11.4).

============================================ ===== ==================== ====================
Ports                                        Clock Functional           Shift
============================================ ===== ==================== ====================
``lane_data``                                LCLK  in 450 / 250, at pin in 4000 / 1000
``lane_scan_in``                             LCLK  in 450 / 250         in 4000 / 1000
``lane_scan_out``                            LCLK  out 400 / 0          out 4000 / 0
``evt_credit``, ``cfg_*``, ``stat_req``,     CCLK  in 400 / 20          in 4000 / 1000
``stat_addr``, ``core_scan_in``
``evt_valid``, ``evt_data``, ``stat_valid``, CCLK  out 400 / 0          out 4000 / 0
``stat_abort``, ``stat_data``,
``core_scan_out``
============================================ ===== ==================== ====================

8. Scan
=======

Each scan chain holds the flops of one clock domain, so it needs no lockup
latch, and the clocks may stay asynchronous to each other in shift. In shift
mode ``scan_en`` is 1 and every clock pin runs at up to 100 MHz. Clock gates
open while ``scan_en`` is 1, so gated flops shift too. The chains and their
lengths in flops are listed below (top chains of run 23, lane chains of run
22).

================== ================================= ====== ===================================
Chain              Ports                             Clock  Length
================== ================================= ====== ===================================
0 to 3             ``scan_in[n]``, ``scan_out[n]``   CCLK   892: lane n's CCLK chain of 510,
                                                            then 382 of the top
4 and 5            ``scan_in[n]``, ``scan_out[n]``   CCLK   381
6 and 7            ``scan_in[n]``, ``scan_out[n]``   RCLK   784
lane n, 0 to 2     ``laneN_scan_in[k]``,             LCLKn  1,235
                   ``laneN_scan_out[k]``
lane n, 3          ``laneN_scan_in[3]``,             LCLKn  1,232
                   ``laneN_scan_out[3]``
================== ================================= ====== ===================================

The scan flops (``SDFH``) shift through an inverting output, so a chain
inverts its data when its length is odd. The tester drives every input 1 to
4 ns after the clock edge and samples every output 4 ns before the next edge
(section 7). The asynchronous stages of the reset synchronizers are on no
chain, no chain ends on the first stage of a synchronizer, and the reset
pins are free in shift.

9. Resets
=========

Each clock domain has an active-low reset pin, asserted asynchronously and
released through a synchronizer in each domain at each level. A pin must
stay low for at least two cycles of its clock with the clock running. At
power-up all reset pins must be low together for at least 40 ns (four RCLK
cycles) with every clock running. The domains need no reset order. What a
reset of one domain alone does at the ports is listed below (interface
document, section 9).

================= ===================================================================
Pin low           Effect at the ports
================= ===================================================================
``laneN_rst_n``   ``laneN_data`` is ignored, and windows in progress and lane N's
                  queued records are lost. A status read of lane N over the ring
                  aborts. After release, lane N drops windows as unconfigured until
                  the core side has sent its active set again, without firmware
                  action, and the sticky lane-reset bit stays set.
``core_rst_n``    ``alarm`` falls and ``snapshot`` is ignored. Records in flight are
                  lost, table contents are kept, and an open ring request completes
                  with an abort. After release the active sets and thresholds are
                  sent again from the ring.
``ring_rst_n``    ``ring_out_data`` and ``ring_out_frame`` drop the bytes in flight,
                  and packets are dropped until 4 RCLK cycles after the pin rises.
                  The registers return to their reset values, and the reset active
                  sets are sent to the lanes.
================= ===================================================================

Table contents are unknown after power-up until firmware clears them.

10. SRAM models and estimates
=============================

The twelve tables use the kit's ``fakeram_256x64`` (four) and
``fakeram7_256x32`` (eight). The kit gives these macros a LEF and a
typical-only timing view, and no layout. In the macro's GDS they are empty
cells under their own names, placed at their instances, because the stream
step keeps them as black boxes. The chip must merge the memory layout under
those names. The DRC and LVS of sign-off run 24 read them as empty cells.

Each figure that rests on the SRAM views is an estimate, as follows.

- Timing through an SRAM uses its typical view at every corner, with a 10%
  derate in the constraints.
- Sign-off adds the specification's 3 mW per ``fakeram_256x64`` and 2 mW per
  ``fakeram7_256x32`` on top of the 2.82 mW that each SRAM view already
  states, so the power and IR-drop figures of section 4 count the SRAMs
  twice. They are pessimistic estimates on typical-only views.
- The kit's simulation models OR each write into the old word. The macro's
  SRAM wrappers carry a model in which a write replaces the word, and a
  chip simulation with the kit's models will not match the macro.

11. Open items
==============

The items below are open at the time of these notes.

=== ======================================================== ======================================================
No. Item                                                     State
=== ======================================================== ======================================================
1   The 384.384 um outline has not been routed or signed     Every run figure above comes from the 399.168 um
    off.                                                     outline and is refreshed by the closure run.
2   The timing views of runs 22 and 23 state no max          The abstract step writes 320 ps on every input from
    transition on their inputs.                              commit f1a5744 on.
3   The top's timing view gives ``laneN_clk`` a latency of   Seen by ``make handoff`` on run 23. The cause is not
    zero, and ``core_clk`` a max latency below its min at    found. The chip uses the sign-off mean (section 6).
    FF (47.2 against 63.2 ps), TT, and SS on the fall edge.
4   The top's abstract has no supply pin on M9. VDD and VSS  Seen by ``make handoff`` on run 23. The abstract must
    are pins only where straps meet the die edge, on M1,     show the M9 straps as VDD and VSS pins.
    M2, M5, M6 and M8, and M9 is obstructed everywhere.
5   Flat CCLK skew 127 ps and insertion 391 ps at SS         Open in sign-off's pending list.
    against 80 and 350 ps (run 23).
6   25 lane input pins above 320 ps of transition at SS      The top's constraints hold every pin to 320 ps from
    (run 23, worst 472 ps).                                  commit f1a5744 on.
7   SRAM clock pins at up to 214 ps of transition at TT      Each SRAM clock has a buffer of its own from commit
    (run 23).                                                f1a5744 on.
8   The SRAMs have no layout in the GDS.                     The chip merges the memory layout (section 10).
=== ======================================================== ======================================================
