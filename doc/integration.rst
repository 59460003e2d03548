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
(specification, section 8.6). The released views are those of run 36 for
the top and of run 31 for the lane. Run 31 built both levels from a clean
checkout and ran their sign-off, with the top's grid of section 4; run 36
rebuilt the top from its clock ECO stage on run 31's databases, with the
lanes' clock feeds of specification section 10.3, and ran the top's
sign-off and every own check again. Run 37 is the release sign-off
(``signoff run --release``) of both levels on those databases. Each figure
below names the run that made it. Run 28 built the same outline, pins, lane
partition and clock plan from the same scripts with the former top grid,
and figures that runs 31 and 36 did not measure again keep run 28's
number. Where run 28 did not measure a figure either, the figure of an
earlier run is kept with its
run number, and it was taken on the former 399.168 um outline.

1. Hand-off views
=================

``make handoff-1.1`` builds release 1.1's views from the final databases
of both levels into ``$(BUILD)/handoff/``, and ``make handoff`` builds
release 1.2's set, the same files with the top's from the ECO's database,
into ``$(BUILD)/release_1.2/handoff/`` (section 12). It runs in a make of its own, which never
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
twice. Every input pin states a max_transition of 320 ps, which the views
of run 28 carry at each corner on all 207 input pins of the top and all 92
of the lane.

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
netlist only. The resolved files carry no comments, and the reason for each
exception stands in the specification, section 6. On run 23 the resolved
functional constraints of the top gave the same worst slack at SS as the
source constraints (setup +16.39 ps, hold +25.91 ps). That comparison has
not been repeated on run 28.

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
The constraint step writes a file and is not tested on a bad input.

The release 1.1 run, ``make handoff RUN=run36`` (then the name of
``make handoff-1.1``), wrote the top's files of run 36 and ran their
checks in 138 s; the lane's files and checks were up to date from run 31's
hand-off, whose inputs had not changed. The manifest lists the 24 files and
14 passed checks, with commit e98728a and run run36. The results are listed
below.

============== =================================================================
Check          Result on the files of run 36 (the lane's of run 31)
============== =================================================================
timing views   ``LIBERTY PASS`` on all six views. The top has 241 ports matching
               its pins, 207 input pins with a max_transition and latency on all
               six clock pins, and the lane 158 ports and 92 input pins.
top abstract   ``M7_RESERVATION PASS``, from the run's own check (section 5)
abstracts      ``SUPPLY_PINS PASS`` on both: the lane's VDD and VSS on M6 only
               (31 shapes), the top's on M9 only (80 shapes)
lane pin order ``PIN_ORDER PASS``, 50 pins in the order of section 3
constraints    ``SDC PASS`` on the four files (func and shift of each level)
============== =================================================================

The top's abstract first carried 55 more supply shapes a rail on M1 to M8,
where those straps meet the die edge, and the supply-pin check failed on
it. The abstract step keeps the M9 straps alone from commit 22bde23 on, and
the set above was built with it. The hand-off set of run 36 is the
released set. Both levels gave SIGNOFF PASS in release run 37, and no
target of the specification is open (section 11).

2. Outline and pins
===================

The outline and its parts are listed below. Coordinates are in um from the
macro's south-west corner, which is its origin in the LEF and the GDS. The
figures were read from the routed top database of run 28.

===================== ================================ =========================================
Item                  Value                            Note
===================== ================================ =========================================
outline               384.384 x 138.24 um, 53,137 um2  26 periods of the M7 reservation
lane partition n      90.72 x 83.7 um at x = 97.632 n, placed R0, n = 0 to 3
                      y = 1.62
channels              6.912 um between partitions      east margin 0.768 um
SRAM band             y = 96.24 to 138.24 um           SRAMs flush with the north edge
GDS database unit     0.25 nm                          LEF at 1 nm
===================== ================================ =========================================

The macro is characterized as delivered. Placed R0 or MY, its lane pins stay
on the south edge, but MY reverses the order of the lanes and of the pins of
each lane along that edge. Section 5 gives the x origins at which the M7
tracks of the macro fall on the chip's tracks.

The signal pins of run 28 are listed below by edge and layer, with the
positions of the pin centres. M5 pins are 0.024 um wide and 0.24 um deep,
and M6 pins 0.032 um tall and 0.24 um deep.

===== ===== ==================================================== ===== ======================================
Edge  Layer Pins                                                 Count Position
===== ===== ==================================================== ===== ======================================
south M5    ``laneN_rst_n``, ``laneN_scan_in[3:0]``,             200   under lane partition n (section 3)
            ``laneN_data[39:0]``, ``laneN_clk``,
            ``laneN_scan_out[3:0]``
north M5    ``core_rst_n``, ``core_clk``, ``snapshot``,          4     over the middle channel,
            ``alarm``                                                  x = 191.484 to 192.924 um
north M5    ``scan_en``, ``scan_in[7:0]``                        9     over lane 1's engine gap,
                                                                       x = 138.588 to 142.428 um
north M5    ``scan_out[7:0]``                                    8     over lane 2's engine gap,
                                                                       x = 236.460 to 239.820 um
west  M6    ``ring_clk``, ``ring_rst_n``, ``ring_in_data[7:0]``, 11    y = 107.28 to 116.24 um
            ``ring_in_frame``
east  M6    ``ring_out_data[7:0]``, ``ring_out_frame``           9     y = 107.92 to 115.60 um
===== ===== ==================================================== ===== ======================================

The supply pins VDD and VSS belong on the M9 straps (section 4). The lane
partition of run 28 has its 50 lane pins on M5 along its south edge at a
1.2 um pitch, its 108 core-side pins on M5 along its north edge at a
0.48 um pitch, and its supply pins on its M6 straps (15 VDD and 16 VSS).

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
side, layer and x, written by ``scripts/pin_order.py`` from the routed
lane's DEF. On the lane of run 28 the script found the 50 pins in this order
and no other pin on the south edge (``PIN_ORDER PASS``, x = 15.372 to
74.172 um), and the top database of run 28 holds the 200 pins at these
positions.

The DSP must change each data bit 250 to 450 ps after the LCLKn rising edge
at the block pin. Across the 40 bits of a lane, the pin-to-D delay less the
pin-to-CK insertion spreads by at most 40 ps at SS and FF. The
capture-spread report gives each bit. On run 28 it read 4.3 to 4.4 ps at SS
and 4.6 ps at FF on the four lanes.

4. Power
========

The macro has one supply, VDD at 0.70 V nominal (0.63 V at SS and 0.77 V at
FF), and VSS. Both rails are carried to the chip on M9 straps, 1.6 um wide,
with each rail repeating at 9.6 um, and M8 straps of the same size run under
them (specification, section 9.1). In the top's abstract of run 28 each
rail has its 40 M9 straps as pins, 1.6 um wide over the height of the
macro. Each rail also has 55 further pin shapes
where its straps on M1, M2, M5, M6 and M8 meet the edge of the macro. The
chip must connect VDD and VSS on M9 only (section 11).

The macro is fed from an assumed bump array on M9. VDD and VSS bumps stand
in a checkerboard of 38.4 um pitch with 20 um pads, each pad spanning the two
M9 straps of its rail nearest its site (specification, section 9.4). The
array holds every site whose pad lies inside the macro, 10 columns and 4
rows, centred on the macro, with the first site at x = 19.392 um and
y = 11.52 um. Its 20 VDD and 20 VSS bumps carry about 7.2 mA each at the
specification's estimate of 100 mW. The south-west and north-east corner
sites are VDD, the other two VSS. Sign-off feeds each bump
as five source points on each of its two straps, 4 um apart
(``signoff/batting_epm_bumps.toml``, written from the power-grid database of
run 32 on this outline). The chip's feed must be at least as dense, with
both rails within 33 um of every SRAM centre as here, or the drop figures
below do not hold.

The current drawn is listed below. Every figure of the whole macro rests on
the SRAM power assumed by the specification and is an estimate on
typical-only SRAM views. Sign-off counts the SRAMs twice, once with their
views' own power and once with the specification's figures (section 10).

============================= ======== ============ =====================================
Basis                         Power    Current/rail Source
============================= ======== ============ =====================================
specification's estimate      100 mW   143 mA       2.69 A/mm2 over the outline
sign-off at TT, workload      105.2 mW 150 mA       run 31
lane partition, sign-off at   9.29 mW  13.3 mA      runs 31 and 33
TT, workload
============================= ======== ============ =====================================

The specification's limit of 3% static IR drop per rail covers the path from
the M9 bumps to the cells, and the macro takes all of it. The top holds
2.5% and each lane partition 0.5%, because the two drops add. The drop in
the chip's bumps, package and grid above the M9 pins is not part of it. The
measured drops are listed below.

========= ====== ====== ====== ==========================
Level     Budget VDD    VSS    Run
========= ====== ====== ====== ==========================
top       2.5%   1.23%  1.71%  31
lane      0.5%   0.30%  0.22%  28 and 29
sum       3.0%   1.53%  1.93%
========= ====== ====== ====== ==========================

The top's drop rests on the power above, in which the SRAMs count twice on
typical-only views, so it is a pessimistic estimate. The lane's drop is that
of sign-off with ideal supplies on its M6 pins, which sign-off also reports
as an estimate. The top's worst points are the SRAM in the die's
north-west corner on VDD and the one in its north-east corner on VSS. With
one M7 pair a period and a 10 x 3 bump array, run 28 read 2.97% on VDD
(``runs/ir_grid.rst``).

5. Host-bus reservation
=======================

The M7 tracks lie at x = 0.016 + 0.064 k um across the macro. They are taken
in periods of 231 tracks from the west edge, and the middle 77 tracks of
each period are left open for the host bus. Band n spans x = 14.784 n +
4.912 to 14.784 n + 9.840 um, 4.928 um wide, over the full height of the
macro. The 384.384 um outline holds 26 periods (n = 0 to 25), so 2,002 of
its 6,006 M7 tracks are open. The top's own M7 supply pairs lie 1.728 to
3.360 um into each period, west of its band, and 10.128 to 11.760 um, east
of it and 0.288 um clear of its last track (specification, section 9.1).
M7 runs north and south, so the host bus crosses the quad from north to
south.

In the top's abstract of run 28 M7 is obstructed over the unreserved regions
only, in 27 rectangles, and the bands carry no obstruction and no pin. Every other
layer from M1 to M9 is obstructed over the whole outline. The abstract step
writes the M7 obstruction from the gaps between the floorplan's M7 routing
blockages, because an abstract writer would otherwise close the bands. On
run 28 ``scripts/m7_reservation.tcl`` found 2,002 of 6,006 tracks open in 26
bands on the routed top, with no supply, via, wire or pin of the top on
them, and the abstract obstructing only the other 4,004.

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

The latencies are listed below for the rise edge, in ps, and the fall edge
reads the same. The view columns give the min and max clock tree latency of
the timing views, which the chip's clock tree tool reads: the top's of run
36, the lane's of run 28 (run 31 built the same lane). The mean is the mean
arrival at the level's registers that sign-off measured, from which every
port budget but the lane data counts. The flat column gives the earliest
and latest late arrival at any register of the domain, both levels
together, with the constraints' driving cell on the pin. It was read by
``scripts/clock_tree.tcl`` on the routed netlists of run 36 and their
extraction, joined at the lane pins, at SS and FF, as the run's own check.

==================== ====== ======== ======== =========== ===============
Pin                  Corner View min View max Mean        Flat
==================== ====== ======== ======== =========== ===============
``core_clk``         SS     187.4    294.6    285.5 (24)  262.6 to 327.7
``core_clk``         FF     129.4    194.3    175.7 (24)  166.7 to 207.2
``core_clk``         TT     150.9    230.2    214.7 (24)  not measured
``ring_clk``         SS     202.6    325.0    298.3 (24)  269.0 to 359.6
``ring_clk``         FF     137.4    233.8    202.3 (24)  170.1 to 245.8
``ring_clk``         TT     161.3    267.3    236.0 (24)  not measured
``laneN_clk``        SS     150.7    207.2                207.3 to 233.0
``laneN_clk``        FF     91.2     133.5                117.7 to 143.4
``laneN_clk``        TT     112.5    159.1                not measured
lane ``lane_clk``    SS     150.5    207.0    201.9
lane ``lane_clk``    FF     91.0     133.2    118.9
lane ``lane_clk``    TT     112.3    158.9    148.4
lane ``core_clk``    SS     106.9    162.1    153.0
lane ``core_clk``    FF     66.6     104.2    90.9
lane ``core_clk``    TT     81.0     124.3    112.6
==================== ====== ======== ======== =========== ===============

The lane's means come from its sign-off of run 28, which run 29 repeats. The
top's means come from its sign-off run 24 on the former outline, marked
(24), because the top's later sign-off runs have no result of it in these
notes. In the flat run of run 36 the top's own CCLK flops arrive at
297.3 ps on average at SS and 181.1 ps at FF.

Each view states at its clock pins the spread of arrival at the registers
that the pin clocks, without a driving cell on the pin, so its figures lie
below the flat column, which counts the driving cell. The top's
``laneN_clk`` latency equals the lane's own within 0.3 ps. At SS the flat
CCLK tree of run 36 has 65 ps of skew and 328 ps of insertion, and at FF
41 ps and 207 ps, within the 80 and 350 ps limits; at SS the lanes' CCLK
flops arrive at 262.6 to 314.0 ps and the top's own at 284.1 to 327.2 ps. Each lane tree has 25.7 ps of skew. The flat RCLK tree has
91 ps of skew at SS and 76 ps at FF, within its 100 ps limit.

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
open while ``scan_en`` is 1, so gated flops shift too. The chains of run 28
and their lengths in flops are listed below, from the chain reports of both
levels.

================== ================================= ====== ===================================
Chain              Ports                             Clock  Length
================== ================================= ====== ===================================
0 to 3             ``scan_in[n]``, ``scan_out[n]``   CCLK   891: lane n's CCLK chain of 510,
                                                            then 381 of the top
4 and 5            ``scan_in[n]``, ``scan_out[n]``   CCLK   381
6 and 7            ``scan_in[n]``, ``scan_out[n]``   RCLK   784
lane n, 0 to 2     ``laneN_scan_in[k]``,             LCLKn  1,235
                   ``laneN_scan_out[k]``
lane n, 3          ``laneN_scan_in[3]``,             LCLKn  1,232
                   ``laneN_scan_out[3]``
================== ================================= ====== ===================================

The top's chain report counts the lane at the head of chains 0 to 3 as one
element, so it lists 382 elements for those chains, of which 381 are flops
of the top. On run 28 the scan shift simulation shifted every pattern
intact through the 5 chains of the lane (5,447 flops). On the top it shifted
every pattern intact through all 24 chains (25,642 flops) at the reported
lengths, with 891 flops on chains 0 to 3.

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
                  and a packet is taken only if its frame byte arrives at the fifth
                  rising RCLK edge after the pin rises or later. The registers
                  return to their reset values, and the reset active sets are sent
                  to the lanes.
================= ===================================================================

Table contents are unknown after power-up until firmware clears them.

10. SRAM models and estimates
=============================

The twelve tables use the kit's ``fakeram_256x64`` (four) and
``fakeram7_256x32`` (eight). The kit gives these macros a LEF and a
typical-only timing view, and no layout. In the macro's GDS they are empty
cells under their own names, placed at their instances, because the stream
step keeps them as black boxes. The chip must merge the memory layout under
those names. In the top's GDS of run 28 the SRAM instances
refer to ``fakeram_256x64`` and ``fakeram7_256x32``, and the file defines no
cell of either name. The DRC and LVS of sign-off run 24 read them as empty
cells, on the former outline.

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

The items below are open.

=== ======================================================== ======================================================
No. Item                                                     State
=== ======================================================== ======================================================
1   The SRAMs have no layout in the GDS.                     The chip merges the memory layout (section 10).
=== ======================================================== ======================================================

Run 41 closed release 1.2's last item, the slew limit of the ECO's new
nets (7 pins over 320 ps in run 40, none in run 41; section 12).

Run 36 closed the flat CCLK insertion, 354.8 ps at SS in run 31 against
350 ps: the clock ECO stage feeds each lane's clock buffer beside the CCLK
root, the two far lanes from the clock pin's net, with a repeater at the
middle of each lane wire (specification, section 10.3). The tree now reads
65 ps of skew and 328 ps of insertion at SS, and 41 ps and 207 ps at FF.

Run 31 closed the top's static drop (1.23% VDD and 1.71% VSS against
2.5%), flat hold at FF (+4.0 ps func, +2.0 ps shift), and the flat RCLK
tree (91 ps skew and 360 ps insertion at SS), which run 28 had left open.
No lane input pin of the top exceeds 320 ps at SS (worst 254 ps at
``u_lane0/cfg_data[26]``) and no SRAM clock pin exceeds 60 ps at TT (worst
53 ps), from ``scripts/macro_pin_slew.tcl`` on run 31.

Run 28 closed the following items of the former outline. The outline is
routed, with 0 router violations after the ECO stage. Every input of the
timing views of both levels states a max_transition of 320 ps, and the top's
views give every clock pin a latency above zero with the max above the min.
The top's abstract shows the M9 straps as pins. Its flat CCLK tree read
73 ps of skew and 346 ps of insertion at SS, before the clock ECO stage put
repeaters beside the lanes' ``core_clk`` pins.

12. Release 1.2
===============

Release 1.2 changes the top's logic by an ECO on release 1.1's routed
database, and is signed off: run 41 (``make signoff``) gave SIGNOFF PASS on
the ECO's configuration with 30 checks, and run 43 SIGNOFF PASS with
``--release`` (31 checks, at 05cecaf). It adds a saturation flag for each table, read
at counter index 0x87, and the ID register reads 0x4550_4D02 (interface
document, section 10). No port, pin, pin shape, outline, supply pin or lane
view changes, and no cell of release 1.1 moves (the ``frozen`` check of run
41). In run 41 the ECO had added 644 cells and removed 103 dead ones, and
3,244 nets were routed differently (``build/batting_epm_eco/eco_patch.rpt``
and ``eco_electrical.rpt``). The ECO'd top meets setup by 10.0 ps at SS and
hold by 3.7 ps at FF in sign-off, and drops 1.23% (VDD) and 1.71% (VSS).

The twelve flag flops are scan flops on the top's CCLK chains. In runs 40
and 41 three chains got longer, as listed below, and the other chains kept
the lengths of section 8. The scan shift simulation shifted every pattern
intact through all 24 chains (25,654 flops) in run 41.

================== ============ ============ ===================================
Chain              Release 1.1  Release 1.2  Flops added
================== ============ ============ ===================================
``scan_in[1]``     382          388          lanes 0 and 1 (six flags)
``scan_in[4]``     381          384          lane 2 (three flags)
``scan_in[5]``     381          384          lane 3 (three flags)
================== ============ ============ ===================================

The lengths count elements of the top's chain report, in which the lane at
the head of chain 1 counts as one, so chain 1 holds 510 + 387 = 897 flops.

The views that change are those of the top: its GDS, netlist, SPEF, timing
views, abstract and resolved constraints. The lane's views are those of
release 1.1. ``make handoff RUN=NAME`` builds release 1.2's hand-off set
from the ECO's database and the frozen lane into
``$(BUILD)/release_1.2/handoff/``, and its manifest names the release and
the database of each level; ``make handoff-1.1 RUN=NAME`` builds release
1.1's set into ``$(BUILD)/handoff/``. ``make handoff RUN=run43`` built release 1.2's set
(24 files, 14 checks passed) in 3 min 57 s.

13. Release 1.3
===============

Release 1.3 recovers power and area on release 1.2's routed databases, at
both levels, and is signed off: SIGNOFF PASS epm_lane_power (run 47; run 58
with ``--release``) and SIGNOFF PASS batting_epm_power (run 59; run 60 with
``--release``). It changes no port, pin, pin shape, pin order, outline,
supply pin, function or ID, and no start cell moves (``frozen``, 7 of 7 at
both levels). At the lane, cells are removed or resized in place. At the
top, cells are removed or resized in place too, and 22 hold buffers are
added. The lane's abstract keeps its pins and outline and gains only the
RVT implant layers in its obstructions, since some of its clock tree
buffers become RVT cells; the top's database carries that abstract.

Every view changes: the GDS, netlists, SPEF and timing views of both
levels, and the top's abstract and resolved constraints. The chip must
take the lane's and the top's views of the same release together.
``make handoff RUN=NAME`` builds release 1.3's hand-off set into
``$(BUILD)/release_1.3/handoff/``, and ``make handoff-1.2 RUN=NAME``
builds release 1.2's set into ``$(BUILD)/release_1.2/handoff/``.

Power at TT on the workload, as sign-off reads it, is listed below.

=============================== ============= =============
Figure                          Release 1.2   Release 1.3
=============================== ============= =============
Lane (run 42, run 47)           9.286 mW      9.050 mW
Top's own cells (run 41, 59)    6.186 mW      5.318 mW
Top, clock network              2.953 mW      2.078 mW
Top, registers                  3.070 mW      3.091 mW
Top, combinational              0.163 mW      0.149 mW
Top in all, SRAMs counted twice 105.19 mW     103.37 mW
Lane cell area                  4,653.5 um2   4,495.7 um2
Top cell area                   3,396.0 um2   3,200.4 um2
=============================== ============= =============

The top in all counts each lane with its own run's power, and the SRAMs'
power as their views state it and again as ``power.macro_mw``, so it stays
an estimate as in section 9. Timing is no lower than release 1.2's at any
level: lane setup +36.0 ps and hold +2.7 ps (run 47), top setup +11.2 ps
and hold +3.9 ps (shift mode at FF; run 59), flat setup +11.2 ps and hold
+4.4 ps func and +2.4 ps shift at FF (run 55's own checks).

14. Release 1.4
===============

Release 1.4 is a functional ECO of both levels on release 1.3's routed
databases. It changes no port, pin, pin order, outline, supply pin or ID.
An APPLY that meets its own target's send is sent after it (interface
document, section 7.2), and status word 8 counts every lost record. The
lane's ECO adds six scan flops and removes eight, so lane clock chains
``lane_scan_in[1]`` and ``[2]`` change length (1,240 and 1,228 flops in run 65
against 1,235), and the top takes the mended lane's views. The top's ECO
takes the five ``push_take`` flops out of ring clock chain ``scan_in[6]``
(784 to 779 flops). Both levels are signed off (runs 66 and 67), and
release 1.4 is the released design: lane setup +12.7 ps and hold +3.0 ps,
top setup +10.6 ps and hold +3.6 ps, flat setup +10.6 ps and hold +3.7 ps
func and +2.7 ps shift at FF (run 67's own checks), top power 103.33 mW.
``make handoff RUN=run67`` built release 1.4's set in
``build/release_1.4/handoff/`` (24 files, 14 checks, every one PASS).

Releases 1.1 to 1.3 carry both faults. There, an APPLY whose write falls in
the ring cycle in which its own target's queued send starts (behind another
APPLY, or in the resend after a core or ring reset) is lost while
ACT_LEVELS, ACT_CTRL and the delivered bit read the new set; firmware should
write each APPLY again once STATUS shows every delivered bit set. Status
word 8 can under-count lost records when a lane carries windows of 15 or 16
bursts back to back while its event FIFO cannot drain, as during a clear of
its tables; firmware should clear a lane's tables while it carries no
overload traffic, or treat word 8 as a lower bound.
