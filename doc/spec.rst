.. ============================================================================
.. spec.rst   Batting-EPM specification, floorplan and clocking
.. ============================================================================

=========================
Batting-EPM specification
=========================

Batting-EPM watches the four receive lanes of one PAM4 SerDes quad. Each
lane's DSP forwards its lane clock and four symbols a cycle, in 48-symbol
windows that it selects. The block decodes each accepted window again with a
4-state reference detector, compares the middle 32 reference decisions with
the DSP's live decisions, and turns the mismatches into error events (burst
length, spacing and a symbol-pattern index). The events cross to the core
clock and update twelve SRAM tables, three for each lane. Firmware reads and
clears the tables over the register ring and predicts the RS(544,514)
post-FEC rate from them. The switch ASIC carries 128 quads, each with one
monitor.

The block is built in ASAP7 as two levels. The lane partition ``epm_lane`` is
hardened once and placed four times. The top ``batting_epm`` holds the
tables, the lane merge and the ring. Everything seen at the ports and
registers is specified in the Batting-EPM interface document, which this
document does not repeat.

1. Units
========

The units, their clocks and their sizes are listed below. The cell counts of
each unit are the planned estimates. The measured totals of each level follow
the table.

================= ===== ========== ============================================== =====
Module            Level Clock      Function                                       Cells
================= ===== ========== ============================================== =====
``lane_capture``  lane  LCLK       40 capture flops, parity, window framing       400
``window_buffer`` lane  LCLK       one 48-symbol slot per detector, allocation    3,600
``ref_detector``  lane  LCLK       branch metrics, 4-state ACS, 8-deep register   4,300
                                   exchange, middle-32 compare (one of DETECTORS)
``error_event``   lane  LCLK       bursts, spacing, pattern index, records        1,500
``event_fifo``    lane  LCLK, CCLK 16-entry asynchronous record FIFO              1,300
``lane_ctrl``     lane  LCLK, CCLK configuration and status crossings, counters   1,900
``ring_node``     top   RCLK       ring forward, packet decode, register file     2,500
``ring_bridge``   top   RCLK, CCLK handshake for each indirect request, read of   600
                                   the saturation flags (release 1.2)
``table_engine``  top   CCLK       read-modify-write of one lane's three tables   1,800
                                   (one per lane), saturation flags (release 1.2)
``lane_merge``    top   CCLK       summary counters, snapshot, alarm              3,000
================= ===== ========== ============================================== =====

The wrappers ``sync_2ff``, ``reset_sync``, ``flush_handshake``,
``clock_gate``, ``sram_256x32`` and ``sram_256x64`` hold all synchronizers,
clock gate and SRAM macro, at both levels.

Release 1.2 adds a saturation flag for each table to ``table_engine``, and
to ``ring_bridge`` the read of all twelve at counter index 0x87. It also
changes the ID value in ``ring_node`` (section 16). The flags are 12 CCLK
flops in the top, built as scan flops on one of its existing CCLK chains.
The cell counts in this section are those of release 1.1, and the cells
that release 1.2 adds are counted by its ECO run.

The plan puts a lane at about 26,000 cells with four detectors, and the top
at about 15,000 cells of its own. DETECTORS is the only parameter that moves
the lane's size. It is set to the value from 4 to 6 whose lane cell count
comes nearest 26,000. Three are not used, because four is the least number
that keeps up with windows sent back to back (section 14).

The measured sizes of the first synthesis are listed below, before scan
replacement. The lane figures are those of the run record "Lane size and
DETECTORS choice" in ``runs/``.

=================== ====================== ====== ========== ===============
Level               Setting                Cells  Area (um2) Area a cell
=================== ====================== ====== ========== ===============
``epm_lane``        DETECTORS = 4          25,582 3,797      0.148 um2
``batting_epm``     own logic, no SRAMs    16,547 2,450      0.148 um2
=================== ====================== ====== ========== ===============

DETECTORS is therefore 4, which is 1.6% under the planned 26,000 cells, so
the planned lane size stands. The top is about 10% over its planned 15,000
cells. The area a cell is 0.148 um2 against the planned 0.12 um2, so the
outline is set from the synthesized areas (section 8.2).

The twelve tables map onto the kit's SRAM macros as follows.

================ ======== =================== =============
Table (per lane) Entries  Macro               LEF size (um)
================ ======== =================== =============
burst length     256 x 32 ``fakeram7_256x32`` 8.36 x 42.0
spacing          256 x 32 ``fakeram7_256x32`` 8.36 x 42.0
pattern          256 x 64 ``fakeram_256x64``  16.72 x 42.0
================ ======== =================== =============

The kit's SRAM simulation models OR each write into the old word. The
wrappers therefore carry a model of the project, in which a write replaces
the word. The SRAMs have typical-only timing views, so each figure in this
document that rests on them is marked as an estimate, and sign-off derates
those instances by 10%.

2. Clocks
=========

The block has six clocks and no generated clock. The SDC names below are
used in both modes and at both levels.

============== ================ ============ ======== ============ =============
SDC clock      Top port         Lane port    Period   Setup / hold Source
                                                      uncertainty
============== ================ ============ ======== ============ =============
LCLK0 to LCLK3 ``lane0_clk`` to ``lane_clk`` 903.3 ps 25 / 8 ps    lane's DSP
               ``lane3_clk``    (LCLK)
CCLK           ``core_clk``     ``core_clk`` 1000 ps  30 / 8 ps    chip PLL
RCLK           ``ring_clk``     none         10 ns    200 / 10 ps  register ring
============== ================ ============ ======== ============ =============

The lane clock is 53.125 GBd divided by 48 (1.107 GHz), recovered separately
in each lane. All six clocks are asynchronous to each other. The uncertainty
figures cover jitter and margin only. After clock tree synthesis the skew
comes from the propagated tree.

3. Modes
========

The two modes are listed below. Both are signed off at both levels.

===== ======= ===================================== =====================
Mode  scan_en Clocks                                Purpose
===== ======= ===================================== =====================
func  0       as in section 2                       operation
shift 1       every clock pin at 10 ns, uncertainty scan shift at 100 MHz
              200 / 10 ps
===== ======= ===================================== =====================

Each scan chain holds the flops of one clock domain, so no lockup latch is
needed and the clocks stay asynchronous in shift. Scan capture is timed as
the functional mode. The chains are described in the integration notes,
section 8.

4. Resets
=========

Each clock domain has an active-low reset pin (``laneN_rst_n``,
``core_rst_n``, ``ring_rst_n``). The pin is asserted asynchronously and
enters each domain at each level through a ``reset_sync``, whose two
asynchronously cleared flops are followed by two plain flops on the
destination clock. Assertion and release are then both synchronous, so no
register of a domain sees its reset one cycle before another. The plain
flops must not be merged or retimed. All other flops use synchronous reset,
because the kit's scan flops have no asynchronous reset.

A reset of one domain alone returns only that domain to its reset state. At
every crossing the far side takes a synchronized copy of the reset, and a
``flush_handshake`` joins the two sides in four phases: flush request raised,
acknowledged, dropped, and the acknowledge dropped. A side's crossing logic
is frozen from its own reset until the other side acknowledges, and only then
cleared. A toggle or pointer cleared before the other side is held would read
there as a new transfer, which is how a short core reset could make
``ring_bridge`` replay an old request. Neither side issues or accepts a
transfer until both have left the flush.

After a ring reset, a table read, write or clear that is still running in the
core domain keeps ``ring_bridge`` busy on its core side. Its result is
discarded, and a new request is held until it ends, so a request is answered
only by its result. SRAM contents are not cleared by any reset. The
effects of each reset at the ports and registers are given in the interface
document, section 9.

The saturation flags of release 1.2 are set by the core reset, and the lane
and ring resets leave them as they are. The SRAMs keep their contents through
a core reset and hold unknown words after power-up, so a flag reads clear
only once its table has been cleared since the last core reset.

5. Pipelines
============

5.1 Lane pipeline
-----------------

The lane runs on LCLK, one beat of four symbols a cycle. The stages are
listed below.

================= ===================================================================
Stage             Operation
================= ===================================================================
``lane_capture``  Registers the 40 pins in a row of flops just inside the south edge,
                  checks parity and tracks the 12 beats of a window.
``window_buffer`` At ``start`` picks the lowest-numbered free detector and writes the
                  window into its slot at four symbols a cycle.
``ref_detector``  Reads one symbol a cycle from its slot, starting one cycle after
                  beat 0. Branch metrics are formed one stage ahead of the ACS. The
                  ACS closes in one cycle, with modulo path metrics.
``ref_detector``  Register exchange gives the decision for symbol k after step k + 8,
                  so decisions 8 to 39 are complete at step 47 and are compared with
                  the live decisions held in the slot.
``error_event``   Forms bursts and spacing per window from the 32-bit error mask and
                  writes one record per burst into ``event_fifo``.
``event_fifo``    Carries records to CCLK. Its CCLK side pushes them to the top with
                  credits.
================= ===================================================================

A detector counts as free in the cycle of its 48th read. With back-to-back
windows, window k + 4 goes to the detector of window k, and its beat 0
overwrites slot symbols 0 to 3, which were read 44 cycles earlier.

Each of the six pairwise ACS compares takes the sign of
(PM_a + BM_a) - (PM_b + BM_b) from a 4:2 compressor and one 9-bit carry
chain, in parallel with the four candidate adds. A one-hot select then picks
the winning sum, about 15 gate levels in all (section 11.2).

The levels and enables arrive from the core side as one transfer and are
loaded by each detector at the start of its next window. Until a lane clock
domain has received its set after a reset, the lane drops windows as
unconfigured.

5.2 Top pipeline
----------------

Each ``table_engine`` takes at most one record per two CCLK cycles from a
receive queue of four records and updates its lane's three SRAMs in parallel.
The read is issued in the first cycle of the slot, and the new word is
written from the SRAM's output in the second, so back-to-back records on one
address need no bypass. A firmware read, write or clear step takes a slot of
its own. The credit loop (record out and credit back, both registered at
both ends) takes four cycles, in which the engine takes two records. The
queue of four therefore keeps credits from throttling the table rate.
The testbench run ``table_rate`` offers its traffic just below the table
rate (16 records per 36 lane cycles, 98% of it) for the 1.107 GHz lane clock.
The traffic reaches the table rate at a lane period of 0.889 ns, 1.6% below
the rated 903.3 ps.

In release 1.2 the engine also keeps one saturation flag for each table. In
the write cycle of a record's slot, each flag whose table's write word is
at saturation is set (a histogram word of all ones, or a pattern word with
either half all ones). In the write cycle of a clear's last step (entry
255), the flags of the tables that the clear covers are cleared. Slots do
not overlap, so a set and a clear never fall in one cycle. The set terms
are formed from the read word beside the increment, not from the write
word, so that the path from the SRAM to the flag flops stays shorter than
the read-modify-write path (section 11.3). A histogram word written at all
ones was read at 2\ :sup:`32` - 2 or above. A pattern entry has stopped
after its update when its low word was read at 2\ :sup:`32` - 2 or above,
or when bits 31 to 5 of its high word are all ones and the low five bits
plus the addend reach 31, since the addend is below 32. ``ring_bridge`` reads the twelve flags
in the CCLK cycle in which it takes a counter read of index 0x87, and
returns them through its result register as it does any result that
completes at once.

``lane_merge`` counts all records taken by the four engines, copies the
counters to holding registers on ``snapshot``, and drives ``alarm``.
``ring_node`` forwards the ring with a fixed latency and serves the RCLK
registers in flight. Table and CCLK counter reads go through ``ring_bridge``
to CCLK, and the result waits in an RCLK register.

6. Crossings
============

Each crossing lies inside one level, so the sign-off of a level sees all of
its crossings. The crossings, their bounds and the reasons for them are listed
below.

===== ============================== =============================== ====== =================================================
Level Path                           Scheme                          Bound  Reason for the bound
===== ============================== =============================== ====== =================================================
lane  LCLK write pointer to CCLK     Gray pointer, ``sync_2ff``      0.9 ns Below the 903.3 ps in which the pointer can step
                                                                            again, so at most one bit is ever in flight.
lane  CCLK read pointer to LCLK      Gray pointer, ``sync_2ff``      0.9 ns Within one destination period (903.3 ps).
lane  ``event_fifo`` words to CCLK   qualified by the synchronized   1.0 ns A word is settled one destination period after it
                                     write pointer                          is written, before its pointer is seen.
lane  CCLK configuration to LCLK     request toggle, data held       903 ps Data settles before the synchronized toggle.
lane  LCLK status to CCLK            request and acknowledge         1.0 ns Data settles before the synchronized toggle.
                                     toggles, data held
lane  LCLK and CCLK resets, each way ``reset_sync`` of the far side  one    Reset reaches the far side's first stage within a
                                                                     period cycle of its clock.
both  flush request and acknowledge  ``flush_handshake``,            one    Level signals, each read through two flops.
                                     ``sync_2ff``                    period
top   RCLK request to CCLK           ``ring_bridge`` request toggle, 1.0 ns Data settles before the synchronized toggle.
                                     data held
top   CCLK result to RCLK            ``ring_bridge`` acknowledge     10 ns  Data settles before the synchronized toggle.
                                     toggle, data held
both  reset pins to their domain     ``reset_sync``                  one    The pin reaches its synchronizer within a cycle.
                                                                     period
===== ============================== =============================== ====== =================================================

Each bound is a ``set_max_delay -ignore_clock_latency`` with a
``set_false_path -hold`` on the same paths, and its reason stands beside it
in the SDC. No crossing uses a full false path or a clock group.
``snapshot``, ``alarm`` and the ring pins are synchronous to their clocks and
carry port budgets.

Release 1.2 adds no crossing. The saturation flags are read on CCLK, and
the request fields that select them and the result register that carries
them to RCLK are held data of ``ring_bridge``, already under the bounds
above.

7. Ports
========

The top's ports are summarized by interface below. Widths, functions and
formats are in the interface document, sections 1 and 2.

========= =========================================== ============= ===== =============================
Interface Ports                                       Edge          Clock Budget
========= =========================================== ============= ===== =============================
lane n    ``laneN_clk``, ``laneN_rst_n``,             south, under  LCLKn input 250 to 450 ps after the
          ``laneN_data``, ``laneN_scan_in``,          partition n         LCLKn edge at the pin
          ``laneN_scan_out``
core      ``core_clk``, ``core_rst_n``, ``snapshot``, north, centre CCLK  input 450 ps, output 500 ps
          ``alarm``
ring in   ``ring_clk``, ``ring_rst_n``,               west          RCLK  input 4.5 ns
          ``ring_in_data``, ``ring_in_frame``
ring out  ``ring_out_data``, ``ring_out_frame``       east          RCLK  output 4.5 ns
test      ``scan_en``, ``scan_in``, ``scan_out``      north         shift set in the shift SDC
========= =========================================== ============= ===== =============================

The lane partition has its lane clock, reset, data and lane scan pins on its
south side, and ``core_clk``, ``core_rst_n``, ``scan_en``, the ``evt_``,
``cfg_`` and ``stat_`` ports and the CCLK scan pins on its north side. All
``evt_``, ``cfg_`` and ``stat_`` signals are registered at both ends on
CCLK. Scan outputs are tied low in the RTL of both levels until the flow
stitches the chains.

8. Floorplan
============

8.1 Outline and regions
-----------------------

The outline is a rectangle of 384.384 x 138.24 um (53,137 um2, 2.78:1). The
four lane partitions sit in a row along the south edge, and the SRAMs and top
logic fill a band along the north edge. A routing strip runs the full width
between the two. The regions as built by the floorplan stage are listed
below, with the specification's starting utilization and the measured one.

================ ============================= ========================================= ====== ========
Region           Size (um)                     Contents                                  Target Measured
================ ============================= ========================================= ====== ========
die              384.384 x 138.24
lane partition n 90.72 x 83.7 at x = 97.632 n  one lane, pins on the south side in the   58%    58.1%
                 and y = 1.62                  lane pin order
port buffer row  384.384 x 0.27 at y = 0.27    the top's buffers between the south
                                               ports and the lane pins
channels         3 x (6.912 x 85.32)           routing and top buffers only
east margin      0.768 x 85.32                 east of lane 3
routing strip    384.384 x 10.92 at y = 85.32  routing only, hard blockage without rows
north band       384.384 x 42.0 at y = 96.24   12 SRAMs flush with the north edge, table 52%    52.3%
                                               engines, merge, ring; rows end 0.27 um
                                               below the north edge
================ ============================= ========================================= ====== ========

All four partitions are placed R0, because a mirrored copy would reverse its
lane's pin order. The partitions stand six rows (1.62 um) above the south
edge. The first row of the core, under the partitions, holds a buffer of
the top's own for each south port other than the lane clocks, between the
port and its lane pin. The rows between it and the partitions lie within
the 1 um tap halo, where the tap stage removes rows; with the partitions
two rows up, that halo removed the buffer row and the buffers went into the
channels. Sign-off wants a buffer at every port that switches
and reads a lane pin as logic, although the lane buffers its own ports.
With the ports and the lane pins overlapping on the edge, 200 such nets
had no wire and so no parasitics (run 16 in ``runs/``); with the
partitions one row up and no buffer, 198 ports failed the electrical check
for want of a buffer (run 19). The lane clocks keep a direct net, since
each lane's tree starts at its clock pin.
The rows end one row below the north edge for the same reason as they start
one row above the south edge: a rail on the die edge, cut back to the die,
keeps half its width (M2.W.1 in run 16). The lane's utilization is its cell area over its core. The
band's utilization is the area of the top's cells and SRAMs over the core
less the partition row, the channels and the hard blockages (taps, fill and
decap left out), so the routing strip does not count. Both figures are read
from the scan-stage database by ``scripts/utilization.tcl``. The band's
52.3% is that of run 27 (section 8.2).

8.2 Sizes from the cell areas
-----------------------------

The planned sizes below take 0.12 um2 a cell and the SRAM sizes from the
kit's LEF. The band height is set by the SRAMs, which stand upright at 42.0 um,
plus their 1 um grid halo. The partition width w then follows from the 3:1
ratio with 10 um channels.

.. code-block:: text

   lane cells       26,000 x 0.12                    = 3,120 um2
   lane area        3,120 / 0.58                     = 5,379 um2
   band height      42.0 + 1.0                       = 43 um
   3:1 outline      4w + 3 x 10 = 3 (5,379 / w + 43)  ->  w = 77.1 um, h = 69.8 um
   rounded up       77.5 x 71 um, 56.7% in cells before taps
   die              4 x 77.5 + 3 x 10 = 340 um  by  71 + 43 = 114 um   (2.98:1)

   SRAMs            4 x 16.72 x 42.0 + 8 x 8.36 x 42.0  = 2,809 + 2,809 = 5,618 um2
   top cells        15,000 x 0.12                    = 1,800 um2
   band             (1,800 + 5,618) / (340 x 43)     = 50.7% before taps and buffers

The band is sized by the SRAM height, not by the top's logic, so its
planned utilization starts near 51% and reaches 52% only with hold buffers.

The floorplan stage derives the built outline from the synthesized areas by
the same arithmetic, with scan flops counted as their ``SDFH`` twins. The
lane takes 58% at a height-to-width ratio of 0.92 with a 1.08 um core margin.
The lane pitch is rounded up to the 0.432 um grid that the sites and the M5
tracks share, and the die width to whole 14.784 um M7 periods (section
12.2).

The die height holds the lane, the SRAMs and a routing strip of at least
10.8 um (section 8.3), rounded up to a multiple of 2.16 um. That step is a
whole number of 0.27 um rows and of 0.048 um M4 pitches. With the SRAMs flush
with the north edge, it puts their M4 pin centres on the M4 tracks (offset
0.012 um). At 136.62 um, a quarter pitch off, detailed routing stopped with
DRT-0255 at 30 pins of five SRAMs. At 138.24 um it ends with 0 violations
(commit 5220c3d, ``8_1_route`` log).

The band is as tall as the SRAMs (42.0 um), and the routing strip lies
outside its core, so only the die width sets the band's utilization. The
width that gives 52% follows from the measured cell areas.

.. code-block:: text

   band core needed   8,348 / 0.52                      = 16,055 um2
   band width         16,055 / 41.73                    = 384.7 um
   26 M7 periods      384.384 x 41.73 = 16,040 um2      -> 52.0%
   25 M7 periods      369.6 x 41.73   = 15,423 um2      -> 54.1%, outside one point
   27 M7 periods      399.168 x 41.73 = 16,657 um2      -> 50.1%, outside one point

The figures of 4,194 um2 (lane) and 2,730 um2 (top, own cells) are measured
on the scan-stage databases and include the scan flops. The lane row fits in
26 periods with channels of 6.912 um, a lane pitch of 97.632 um, which keeps
the lane partition as it is.

.. code-block:: text

   lane core        4,194 / 0.58                             = 7,232 um2
   lane die         88.6 x 81.6 + 2 x 1.08, snapped          = 90.72 x 83.7 um
   lane core area   88.56 x 81.54                            = 7,221 um2 (58.1%)
   lane pitch       90.72 + 6.912, on the 0.432 um grid      = 97.632 um (channel 6.912 um)
   lane row         3 x 97.632 + 90.72                       = 383.616 um
   die width        up to 26 M7 periods of 14.784 um         = 384.384 um
   die height       1.62 + 83.7 + 42.0 + 10.8 = 138.12,
                    up to 2.16 um                            = 138.24 um (2.78:1)
   strip            138.24 - 42.0 - 83.7 - 1.62              = 10.92 um, hard blockage, no rows

   band core        384.384 x (42.0 - 0.27)                  = 16,040 um2
   cells and SRAMs  2,770 + 5,618                            = 8,388 um2
   band             8,388 / 16,040                           = 52.3%

The band figure is that of ``make check-utilization-batting_epm`` on the
scan stage of run 27 (8,387.9 of 16,039.8 um2). The planned and built
figures compare as follows.

============================= ============== ====================
Figure                        Planned        Built (measured)
============================= ============== ====================
area a cell                   0.12 um2       0.148 um2
lane cell area, scan included 3,120 um2      4,194 um2
top cell area, scan included  1,800 um2      2,770 um2
DETECTORS                     4              4
lane partition                77.5 x 71 um   90.72 x 83.7 um
channels                      10 um          6.912 um
strip under the SRAMs         1 um halo      10.92 um, full width
die                           340 x 114 um   384.384 x 138.24 um
band utilization              52%            52.3%
============================= ============== ====================

8.3 North band
--------------

Each lane's three SRAMs and its ``table_engine`` sit directly above that
lane, so the event, configuration and status buses run straight north across
the routing strip. The SRAMs keep R0 or MY, so their M4 pins face west or
east. The order within each column, from the partition's west edge, is given
below.

============ ================ ========== =========== ==============================
Item         x in column (um) Width (um) Orientation Faces
============ ================ ========== =========== ==============================
pattern SRAM 0 to 16.72       16.72      MY          engine gap (pins east)
engine gap   16.72 to 69.0    52.28                  ``table_engine``, hold buffers
burst SRAM   69.0 to 77.36    8.36       R0          engine gap (pins west)
pin channel  77.36 to 82.36   5.0                    spacing SRAM's hold buffers
spacing SRAM 82.36 to 90.72   8.36       R0          pin channel (pins west)
============ ================ ========== =========== ==============================

On a leaf clock, an SRAM input driven from a flop needs about five hold
buffers to meet the SRAM's 50 ps hold at all corners (section 11.3). The
SRAM clock pins are therefore taken one stage above the leaves (section
10.3), and the engine gap and the pin channel hold the few buffers that
remain. The engine gap lies over the centre of its partition, where the
lane's north pins are. ``ring_node`` and ``ring_bridge`` sit in lane 0's
engine gap, at the west end of the band. The ring output is driven from there over a buffered route to
the east pins. The band over the middle channel holds the CCLK root and the
snapshot and alarm registers, beside the core pins. It is only 6.912 um
wide between the SRAMs of lanes 1 and 2, so the rest of ``lane_merge`` is
placed in the engine gaps of those two lanes, about 40 um away.

Over an SRAM column only M6 runs east and west, and about 630 nets cross the
middle of the band against some 430 M6 tracks. A routing strip of 10.92 um
is therefore kept between the partition row and the SRAMs, over the full
width of the die, and adds M2, M4 and M6 tracks along the band. It is a hard
placement blockage and has no rows. Without it, global routing of the
126.9 um outline ended a three-iteration test with 19,384 overflow. With it,
global routing of the top ends with an overflow of 0 (commit 5220c3d,
``7_2_grt`` log).

8.4 Pins
--------

The pin sides and layers are listed below. The SRAMs at both ends of the band
obstruct M1 to M4 up to the die edge, so the west and east pins use M6.

=============== ===== ===== =============================================
Pins            Edge  Layer Placement
=============== ===== ===== =============================================
top lane n pins south M5    at the x of partition n's pins
core pins       north M5    over the middle channel
test pins       north M5    over the engine gaps of lanes 1 and 2
ring in pins    west  M6    within the band height
ring out pins   east  M6    within the band height
lane south row  south M5    1.2 um pitch, centred on the partition
lane north row  north M5    0.48 um pitch, ``core_clk`` between the event
                            group (west) and the configuration and status
                            group (east)
=============== ===== ===== =============================================

The lane's south row runs west to east as ``lane_rst_n``, ``lane_scan_in``
(bit 0 first), ``lane_data[0]`` to ``lane_data[19]``, ``lane_clk``,
``lane_data[20]`` to ``lane_data[39]`` and ``lane_scan_out``. The lane clock
pin thus stands at the centre of the 40 data pins. This sequence is published
as the lane pin order. In the built lane the 50 pins lie at
x = 15.372 + 1.2 i um (i = 0 to 49), so ``lane_clk`` (i = 25) is at
45.372 um. Each top lane pin takes the x of the lane pin that it feeds.

8.5 Placement blockages
-----------------------

The blockages are listed below.

=========================== ==== =========================================
Area                        Kind Reason
=========================== ==== =========================================
routing strip, full width   hard Kept for routing along the band, no rows.
channels between partitions soft Kept for routing and the top's buffers.
pin channel of each column  soft Kept for the spacing SRAM's hold buffers.
SRAM halo, 1 um             hard Grid halo of the macros.
=========================== ==== =========================================

8.6 Outline at RTL freeze
-------------------------

The RTL is frozen at the commit that carries this section, and the outline
is fixed with it. The outline comes from the synthesized and placed areas of
that RTL (section 8.2), as listed below.

============== ========================= =============================================
Figure         Value                     Set by
============== ========================= =============================================
die            384.384 x 138.24 um       width and height below
die area       53,137 um2, 2.78:1
lane partition 90.72 x 83.7 um           4,194 um2 of cells with scan at 58%
die width      384.384 um, 26 M7 periods band core of 16,055 um2 for 52%, lane row of
                                         383.616 um with 6.912 um channels
die height     138.24 um                 six rows, lane, 42.0 um SRAMs and the
                                         10.8 um strip,
                                         up to 2.16 um steps
============== ========================= =============================================

The outline was first frozen at 399.168 x 138.24 um (55,181 um2, 27
periods, 10.368 um channels), set by the lane row. The utilization report
of that outline read 50.4% for the band (``scripts/utilization.tcl`` on the
scan stage of run 23), outside the 52% within one point. The die was
therefore narrowed by one M7 period, with the channels from 10.368 to
6.912 um, and the lane partition, the RTL, the die height and the order of
the floorplan stayed as they were. The new outline reads 52.3% (run 27).

A later change to the RTL needs a written reason from a report, a review or
a failing test.

9. Power grid
=============

9.1 Grid
--------

The grid of each level is listed below. Widths and pitches are in um, and a
pitch is that of one VDD and VSS pair.

===== ============== ============================================ ===== ======
Level Layer          Use                                          Width Pitch
===== ============== ============================================ ===== ======
lane  M1, M2         rails along the rows                         0.018 0.54
lane  M5             straps                                       0.12  5.4
lane  M6             straps, which are also the supply pins       0.288 5.4
top   M1, M2, M6     as in the lane, in the band and the channels
top   M5             straps, 18 pairs a lane column, one pair in  0.12  5.616
                     the middle of each SRAM pin channel
top   M5             straps over the SRAMs from 2.0 um inside the 0.12  5.4
                     macro's west edge, joined to their M4 supply
                     bars
top   M7             two pairs in each M7 period, one each side   0.544 14.784
                     of the reserved band, joined to the lanes'
                     M6 pins
top   M8             straps                                       1.6   9.6
top   M9             straps, supply pins and bump landing         1.6   9.6
===== ============== ============================================ ===== ======

The top's M5 pitch is the lane pitch divided by 18 (97.632 / 18), so the
straps repeat with the lane columns. Rows in a channel that no M5 strap
crosses are left unconnected. The routing strip has no rows and so no rails.

The offset of the SRAM straps counts from the macro's west edge in either
orientation. At 0.3 um the last strap over a mirrored pattern SRAM lay over
its pins, so the straps start 2.0 um inside each SRAM. Straps that the grid
generator runs past the die edge are cut back to it, because the global
router fails on a shape outside its grid.

The M7 pairs are requested at offsets of 2.0 and 10.4 um in each 14.784 um
period. In the built grid the first pair's VSS strap lies 1.728 to 2.272 um
and its VDD strap 2.816 to 3.360 um into each period, west of the reserved
band at 4.912 to 9.840 um (section 12.2). The second pair lies 10.128 to
10.672 um and 11.216 to 11.760 um into the period, east of the band. The
vias from M8 down to M6 therefore stay off the band. On the 384.384 um
outline the grid stage adds one further VDD strap, at 383.232 to 383.776 um
south of the SRAM row. ``scripts/m7_reservation.tcl`` finds no supply strap,
via, wire or pin of the placed top of run 32 on a reserved track.

The second pair was added because an SRAM's current otherwise crossed up to
11 um of M6 from the nearest M7 strap to the M5 straps over the macro. The
north-east SRAM (375.26 to 383.62 um) had no M7 strap of either rail over
it. That lateral M6 path was the largest part of the top's drop in run 32
(``runs/ir_grid.rst``).

9.2 Power estimate
------------------

The power estimate below sets the bump array. It is taken at the typical
corner (0.70 V, 25 C), where static IR drop is judged. A flop costs 1.0 fJ a
cycle at its clock pin (``DFFHQNx1`` internal energy of about 0.75 fJ plus
0.49 fF at 0.70 V), and its share of the tree as much again. A logic cell
costs about 0.8 fJ a toggle (0.3 fJ internal, 2 fF of load), at 0.15 toggles
a cycle. A fifth of the cells are assumed to be flops.

======================== ====== ===== ========== ========= ==========
Part                     Cells  Flops Energy     Clock     Power (mW)
                                      (pJ/cycle)
======================== ====== ===== ========== ========= ==========
lane (each)              26,000 5,200 13.5       1.107 GHz 15.0
four lanes                                                 59.9
top logic                15,000 3,000 7.8        1.0 GHz   7.8
SRAMs (4 x 3 + 8 x 2 mW)                                   28.0
leakage                                                    0.1
total (rounded up)                                         100
======================== ====== ===== ========== ========= ==========

The SRAM figures of 3 mW per 256x64 and 2 mW per 256x32 at CCLK are
estimates, and so is everything that rests on them here. At 0.70 V the
total is 143 mA on each rail, or 2.69 A/mm2 over the 384.384 x 138.24 um die
(53,137 um2).

The lane's sign-off run at commit c4d638c measured 9.29 mW at TT on the
workload, against the 15.0 mW estimated here. The top's sign-off of the
closure run (run 31) measured 105.2 mW at TT on the present outline. Its sign-off run 24 on the former outline
(``runs/top_signoff_fourth.rst``) measured 104.8 mW at TT: the four lanes
at 9.29 mW each, 33.9 mW of the SRAMs' own Liberty power, the 28 mW above
for the same SRAMs, and 5.8 mW in the top's own cells. Sign-off adds the
specification's SRAM figures to the SRAM views' own power, so the SRAMs
count twice in that figure, and 71.0 mW remains without the Liberty share.
The SRAM views are typical-only, and every power figure of the top is
therefore an estimate on the pessimistic side, kept as sign-off gives it.
The bump array and the top's IR-drop budget rest on the 100 mW estimate.

9.3 IR-drop budget
------------------

The static IR-drop limit is 3% per rail. Because the drops of the two levels
add, it is split as 2.5% for the top and 0.5% for a partition. The top
carries the four lanes' current and 28 mW of SRAM power, while a partition is
fed along its whole M6 grid. The top's share is allotted as follows.

========================================================== ===== =========
Part of the path                                           Share at 0.70 V
========================================================== ===== =========
M9 and M8 spreading from the bumps                         1.0%  7.0 mV
V8, V7 and V6 stacks, M7 straps, M6 spans to the lane pins 0.5%  3.5 mV
top grid on M5, M2 and M1 to its cells and SRAM bars       0.5%  3.5 mV
margin                                                     0.5%  3.5 mV
lane partition, from its M6 pins to its cells              0.5%  3.5 mV
========================================================== ===== =========

The lane's sign-off run at commit c4d638c measured a static drop of 0.30% on
VDD and 0.22% on VSS, within its 0.5%. Sign-off reports both as estimates.
The top's sign-off run 24 measured 2.25% on VDD and 2.09% on VSS against its
2.5% on the former outline. On the present outline run 28 measured 2.97% on
VDD and 2.11% on VSS, the VDD figure over the top's share at the SRAM in the
die's north-east corner. With the second M7 pair of section 9.1 and the
bump array of section 9.4, run 31 measured 1.23% on VDD (north-west SRAM)
and 1.71% on VSS (north-east SRAM). The top's drop is drawn from the power figures of section 9.2, in
which the SRAMs count twice on typical-only views, so it is an estimate on
the pessimistic side.

9.4 Bumps
---------

The top is fed from an assumed bump array on M9, with VDD and VSS bumps in a
checkerboard of pitch p, so that each rail has one bump per 2p2 of die. At
the 0.40 ohm a square that sign-off uses for M8 and M9, their straps form a
sheet of 0.40 x 9.6 / 1.6 = 2.4 ohm a square for each rail, M8 carrying
current east and west and M9 north and south. A bump's
cell of area A is treated as a disc of radius b = sqrt(A / pi), loaded
evenly with current density J and fed at a contact of radius a.

.. code-block:: text

   drop = (R J / 2) (b2 ln(b / a) - (b2 - a2) / 2)

   R = 2.4 ohm/sq, J = 2.69e-6 A/um2
   p = 38.4 um:  A = 2,949 um2, b = 30.6 um, a = 7 um   ->  3.0 mV = 0.43%
   p = 50 um:    A = 5,000 um2, b = 39.9 um, a = 7 um   ->  6.5 mV = 0.92%
   built array:  A = 2,657 um2, b = 29.1 um, a = 7 um   ->  2.6 mV = 0.37%

The bump pitch is therefore 38.4 um (four M9 strap pitches), which keeps the
spreading drop within its 1.0% with room for the model's error. A 50 um
pitch would leave almost none. Each pad is 20 um wide and spans the two
straps of its rail nearest its site, so that 20 um of both straps lie under
it. These two strap lengths, 9.6 um apart, act as a contact of about 7 um
radius.

On the 384.384 x 138.24 um die the array holds every site whose pad lies
inside the die, 10 columns and 4 rows, centred on the die (first site at
x = 19.392 um, y = 11.52 um). Its 40 sites give 20 VDD and 20 VSS bumps,
about 7.2 mA a bump, or one bump of each rail per 2,657 um2 against the
2p2 = 2,949 um2 of the model above. Counted as the die height over the
pitch, the array had 3 rows, with 15 bumps a rail and 30.72 um of die
beyond its outer rows, and the north-east corner had no VDD bump within
50 um (run 28 read 2.97% there). For the IR-drop check each bump
is a set of source points on its rail's two M9 straps, 4 um apart over the
pad's height. ``flow/bumps.tcl`` writes these points from the straps of the
power-grid database into ``signoff/batting_epm_bumps.toml``. The committed
points were written from the power-grid database of run 32, on the present
outline. The array is an assumption of this
design, and the chip's feed must be at least as dense (integration notes,
section 4).

10. Clock trees
===============

10.1 Targets
------------

The limits and design targets of each tree are listed below. Insertion is
measured from the clock pin of the top, through both levels.

===== =============== ========== ================ ===========
Clock Insertion limit Skew limit Insertion target Skew target
===== =============== ========== ================ ===========
LCLKn 595 ps          100 ps     about 200 ps     40 ps
CCLK  350 ps          80 ps      280 ps           50 ps
RCLK  595 ps          100 ps     250 ps           50 ps
===== =============== ========== ================ ===========

The measured trees are listed below, from ``scripts/clock_tree.tcl`` on the
routed and extracted netlists of both levels, flat, in run 36: the top
rebuilt from its clock ECO stage at 3cd1280 on the databases of the closure
run (run 31), the lane unchanged. Insertion is the latest register or SRAM
clock pin, and skew the spread of all of them.

===== ===================== ===================== ======================
Clock Insertion SS / FF     Skew SS / FF          State
===== ===================== ===================== ======================
LCLKn 233 / 143 ps          26 / 26 ps            within limits
CCLK  328 / 207 ps          65 / 41 ps            within limits
RCLK  360 / 246 ps          91 / 76 ps            within limits
===== ===================== ===================== ======================

The CCLK figures at SS are set by the top's own flops and SRAM clock pins
(284 to 328 ps); the lanes' CCLK flops arrive at 263 to 314 ps. In run 31
the lanes' flops were the latest (354.8 ps): lanes 1 and 2 hung one trunk
stage below the root, and lanes 0 and 3 drove 177 um of wire to a repeater
beside the pin. The clock ECO stage now sets each lane's feed (section
10.3). The RCLK register ``u_bridge.push_set[5]``, 55 um from its leaf in
run 28 (115 ps of skew), is moved to a leaf 4.2 um away by the same stage.

10.2 Lane clock
---------------

The LCLK tree of each partition has its root at the lane clock pin, in the
middle of the 40 data pins. Each capture flop is placed directly north of its
pin, and the 40 flops hang on one or two leaf buffers within 45 ps of the
tree's mean arrival (5% of the period, the sign-off rule for registers on
port paths). All data inputs have the same buffer and wire length, so the
capture spread, the spread of pin-to-D delay less pin-to-CK insertion across
the 40 bits, is designed to 20 ps. It must stay within 40 ps at SS and FF.

The DSP's data changes 250 ps after the LCLK edge at the pin at the
earliest, and each bit is captured on the next edge. Hold is checked on the
launching edge itself, with 5% OCV (late on the clock, early on the data),
8 ps uncertainty and the scan flop's hold time of 3.4 ps at SS (section
11.1). For insertion L at a capture flop and pin-to-D delay d:

.. code-block:: text

   250 + 0.95 d  >=  1.05 L + 3.4 + 8
   L - d  <=  250 - 3.4 - 8 - 0.05 (L + d)
          <=  227 ps                        (L + d about 220 ps)
   mean (L - d)  <=  227 - 20 / 2  =  217 ps, about 215 ps

The mean allows for half the designed capture spread. Note that SS binds
here and not FF, because the DSP's delay is fixed while the insertion scales
with the corner. Where the tree comes out longer, all data inputs get the
same delay chain, which keeps the spread. Setup has over 500 ps of slack on
these inputs (section 11.4).

In the built lane the tree came out longer than this. The clock-tree stage
hangs the 40 capture flops on two leaf buffers (``BUFx8``), one for each half
of the row, which brings their insertion to 234.5 to 237.7 ps. It then gives
every data input the same chain of delay cells (``BUFx2``), one element at a
time, until the worst capture flop has 20 ps of hold slack at SS and FF. The
chain came out two cells long, with a worst capture hold slack of 38.1 ps.
These figures are the flow's own measurement at the tree stage, with
placement parasitics, not sign-off figures. The capture-spread report on the
lane netlist with the placement wire estimate gives a spread of 2.7 ps at SS
and 2.2 ps at FF.

10.3 Core clock
---------------

CCLK leaves the north pin on a trunk of ``BUFx12f`` buffers placed 21 um
below the north edge (y = 117.24 um). A root between the middle columns
feeds one buffer between each pair of columns, and each of these feeds a tap
over the centre of a lane. The tree builder then grows one tree from each
tap (``clock_tree_synthesis -clk_nets``), which serves that column's engine,
its SRAMs and the lane's ``core_clk`` pin.

The columns are balanced on the routed extraction, not at placement. On the
399.168 um outline the column means were balanced within 3.2 ps at the tree
stage by delay cells ahead of the taps and by tap sizes, and came out up to
46 ps apart once routed (run 23). On the 384.384 um outline the same balance
(6.0 ps at the tree stage) came apart by 41 ps (run 27). There the delay
cell that placement gave column 2 took 64 ps with its wire, and column 2
came out the latest, with a node whose twelve leaves each took up to 88 ps.
The tree stage therefore leaves every tap at the trunk's size, without delay
cells, and the ECO stage balances the columns on each round's extraction:

- A clock buffer whose input edge exceeds 54 ps at TT has its driver
  stepped up, at the nodes of the tree as at its leaves.
- Each column's tap and delay elements are sized so that the span of
  arrivals at its flops and SRAM clock pins is centred on that of the
  latest column at its fastest sizes. Sizing keeps every net and its
  extraction, so the arrivals are those of the routed wires.
- Each lane's ``core_clk`` pin is driven by a ``BUFx12f`` of its own. The
  ECO stage moves the buffer to the tree node whose arrival centres the
  lane's CCLK flops on the top's span. The lane's own latency is taken from
  its routed netlist and extraction as a function of the slew at
  ``core_clk`` (127 to 158 ps at a 5 ps edge, 148 to 179 ps at 160 ps, SS).
  The lane's timing view stated 100 to 120 ps when it was written from an
  extraction made in the same session, and the view now states the latency
  measured on the written extraction.
- The clock ECO stage, after it, moves every lane buffer beside the CCLK
  root, since the trunk offers no node between the root and a trunk stage
  (62 ps). A lane whose pin lies over 100 um from the root (lanes 0 and 3,
  177 um) is fed from the clock pin's net ahead of the root, the others (79
  and 81 um) from the root's output, and each lane wire gets a ``BUFx12f``
  repeater at its middle. On run 36 the lane pins read 121 to 142 ps at SS
  with 45 to 89 ps of slew (run 31, before its clock ECO stage: 157 to
  175 ps, with up to 270 ps of slew). Run 35 built four such feeds on
  copies of run 31 (``runs/closure_third.rst``).

The SRAM clock pins are left off the tree while it is built. They are then
hung on the buffer one stage above the nearest leaves, each through a
``BUFx12f`` of its own placed beside that buffer, because the SRAM inputs
need 50 ps of hold. Hung on the node directly with their wires, two SRAM
pins had slowed that node's leaves by up to 109 ps and read 214 ps of slew
at TT (run 23). Paths from flops into the SRAMs lose the earlier edge at
setup, and paths out of the SRAMs gain it. The table's read-modify-write path
runs from SRAM to SRAM and does not move.

The flat arrivals by group are given in ``runs/closure.rst`` (run 28),
``runs/closure_second.rst`` (run 31) and ``runs/closure_third.rst`` (runs
35 and 36), from ``scripts/clock_tree.tcl`` on the routed and extracted top
and lanes at SS and FF.

10.4 Ring clock
---------------

RCLK exists in the top only. Its tree is rooted at the ``ring_clk`` pin on
the west edge and serves ``ring_node`` and the RCLK side of ``ring_bridge``
at the west end of the band. The east ring outputs are reached by a buffered
data route, not by the tree.

11. Budgets
===========

11.1 Library figures
--------------------

The budgets rest on the kit's figures below, read from the LVT Liberty at SS
(0.63 V, 100 C) at 20 ps input and clock slews, worst of rise, fall and the
conditions of each arc. The SRAM figures come from their typical-only views
and are estimates.

=================== ================= ===== ======
Cell                Clock to output   Setup Hold
=================== ================= ===== ======
``SDFHx1`` (D)      63 ps at 1.44 fF, 24 ps 3.4 ps
                    73 ps at 2.88 fF
``DFFHQNx1`` (D)    62 ps at 1.44 fF, 12 ps 18 ps
                    71 ps at 2.88 fF
``fakeram7_256x32`` 218 ps            50 ps 50 ps
``fakeram_256x64``  218 ps            50 ps 50 ps
=================== ================= ===== ======

The flow turns each ``DFFHQN`` flop into its ``SDFH`` twin for scan, so the
budgets use the ``SDFHx1`` figures. With the 10% derate the SRAM's clock to output is 240 ps.

11.2 ACS recursion
------------------

The ACS loop closes in one LCLK cycle, from a path-metric flop back to the
same bank of flops. Launch and capture share the tree down to the last
levels, about 100 ps of which are not common.

.. code-block:: text

   period                                   903.3 ps
   less setup uncertainty                  - 25
   less SDFHx1 setup                       - 24
   less local skew                         - 20
   less OCV on 100 ps of uncommon clock    - 10
                                           = 824.3 ps
   data path derated 5%                    / 1.05  = 785 ps
   less SDFHx1 clock to output             - 73
   left for logic                          = 712 ps, about 715 ps

At about 35 ps a gate level in LVT at SS, the 15 levels of section 5.1 take
about 520 ps and leave about 190 ps. A loop of 23 levels would take about
800 ps and miss (design review, row R7).

11.3 Table read-modify-write
----------------------------

The read word leaves the SRAM and the new word returns to the same SRAM in
one CCLK cycle. Launch and capture are the same clock pin, so no skew
enters.

.. code-block:: text

   period less setup uncertainty            1000 - 30  = 970 ps
   less SRAM clock to output (derated)     - 240
   less SRAM setup                         - 50
                                           = 680 ps
   data path derated 5%                    / 1.05  = 648 ps

The 648 ps hold the wires, the 32-bit increment or add, the saturation and
stop selects and the write mux, about 14 levels or 490 ps. These figures rest
on the SRAMs' typical views and are estimates.

The saturation flags of release 1.2 capture at an SDFH flop, whose setup of
about 24 ps replaces the SRAM's 50 ps, so their budget is
(970 - 240 - 24) / 1.05 = 672 ps. Their set terms are a 31- or 27-input AND
of the read word beside a 5-bit add, one OR and the flag's set and clear
mux, about 7 levels or 250 ps, and they leave the increment off this path. On this path the SRAM's own
output delay covers the 50 ps hold. The address, enables and the firmware
and clear legs of the write data come from flops and need the hold buffers of
section 8.3.

11.4 Port paths
---------------

The lane data inputs are timed from the LCLK edge at the pin, with
L = 200 ps and d = 20 ps as design values.

.. code-block:: text

   setup slack  =  903.3 + 0.95 L - 24 - 25 - (450 + 1.05 d)  =  573 ps
   hold slack   =  250 + 0.95 d - (1.05 L + 3.4 + 8)          =  48 ps

These are planned figures. The built lane has L of 234.5 to 237.7 ps at the
capture flops and two delay cells in every d, and its measured hold slack is
given in section 10.2.

The partition's CCLK ports are registered at both ends. Of the 970 ps left
after uncertainty, the top takes 400 ps on each side (clock to output, about
60 um of buffered route and setup), and the lane keeps 570 ps between its
north pins and its registers. The lane's SDC carries these 400 ps as the
input and output delays of its CCLK ports.

12. Layers
==========

12.1 Layer plan
---------------

The layers of each level are listed below. In this kit M1, M3, M5, M7 and M9
run north and south, and M2, M4, M6 and M8 east and west.

===== ================= ==================================================
Level Layers            Use
===== ================= ==================================================
lane  M1 to M6          signals and clock
lane  M1, M2, M5, M6    supply, with M6 supply pins
top   M1 to M6          signals and clock
top   M7                signals on two thirds of the tracks, supply straps
top   M7 reserved third the switch's host bus, nothing of the top
top   M8, M9            supply, with M9 supply pins
===== ================= ==================================================

12.2 Reserved M7 tracks
-----------------------

The M7 tracks lie at x = 0.016 + 0.064 k um across the die. They are taken
in periods of 231 tracks counted from the west edge, and the middle 77 tracks
of each period are reserved for the host bus. Reserved band n therefore spans
x = 14.784 n + 4.912 to 14.784 n + 9.840 um, 4.928 um wide, for the whole
height of the die. The 384.384 um die has 6,006 tracks, which is 26
periods (n = 0 to 25), and so 2,002 reserved tracks, exactly one third. M7
runs north and south in this kit, so the host bus crosses the quad from north
to south. ``scripts/m7_reservation.tcl`` measured 27 bands of 77 tracks,
every 14.784 um, and 2,079 of 6,237 tracks reserved on the routed top of
run 23, at the former 399.168 um outline.

Three rules keep the reserved tracks free for the host bus:

- While the top is routed, M7 routing blockages cover the reserved bands, so
  that no wire, via or fill of the top lands on them.
- The top's M7 supply straps lie only in the unreserved regions, so the via
  stacks from M8 down to M6 stay off the reserved tracks.
- In the top's LEF abstract, M7 is obstructed over the unreserved regions
  only. The reserved bands carry no obstruction and no pin shape.

Note that an abstract writer turns the routing blockages into obstructions,
which would close the very tracks that the host bus needs. The abstract step
therefore replaces the M7 obstruction of the written LEF with rectangles
that cover only the gaps between the M7 routing blockages of the floorplan.
``scripts/m7_reservation.tcl`` fails if fewer than a third of the tracks are
reserved, if the bands are unevenly spaced, or if any M7 supply shape, via,
wire or pin of the top lands on a band. Given the abstract, it also fails if
an M7 obstruction or pin of the abstract reaches a band or an unreserved
track is left open. That part has not yet run on the top's abstract of
commit 5220c3d.

13. Vt mix
==========

The threshold flavours are used as follows.

==== ====================================== =============== =========
Vt   Use                                    Limit           Target
==== ====================================== =============== =========
LVT  base, flops, clock buffers, ties
RVT  clock tree buffers, release 1.3
SLVT only where a path needs it, mainly the 32% of cells at under 25%
     ACS loop                               each level
==== ====================================== =============== =========

RVT cells are kept out of mapping and repair, so that repair can only step
from LVT up to SLVT. Release 1.3's recovery takes clock tree buffers from
LVT to RVT in place where the clock checks allow it (section 17). The SLVT share is measured at each level after placement
and after routing. The lane measured 0.6% after global routing and 0.4% after
the ECO stage at commit c4d638c.

14. Throughput
==============

A detector checks 32 symbols of each 48-symbol window and is busy for 48
cycles. A DSP sending windows back to back starts one every 12 cycles, so
four detectors carry it without a drop, and a lane checks 32 symbols per 12
cycles, 2.667 a cycle. Three detectors would check only 2.0.

The testbench measures the figure on its sustained workload, with
back-to-back windows on all four lanes. It prints
``FIGURE lane_checked_per_cycle X``, the least over the four lanes of symbols
checked per lane cycle, counted from the tenth window's compare to the last.
A count from the first window would read low over a finite run. The top's
limits hold the figure (``bench_lane_checked_per_cycle``) to at least 2.665.

15. Sign-off
============

The installed ``signoff`` command is the project's sign-off, run on both
levels in both modes. The levels are listed below.

=============== ============================ ========================= ===================================
Level           Configuration                Design                    Limits
=============== ============================ ========================= ===================================
``epm_lane``    ``signoff/epm_lane.toml``    ``designs/epm_lane.json`` ``signoff/epm_lane.limits.toml``
``batting_epm`` ``signoff/batting_epm.toml`` ``design.json``           ``signoff/batting_epm.limits.toml``
=============== ============================ ========================= ===================================

The lane is run whole first, and then the top, which uses the lane's
abstract and timing views and needs the lane's passing run on the same GDS
and RTL. The corners are listed below. ASAP7 has one parasitic set, and the
SRAMs' typical views serve all corners with a 10% derate.

====== ============= ===========================================
Corner Supply, temp. Checks
====== ============= ===========================================
SS     0.63 V, 100 C setup, hold, slew, capacitance, with 5% OCV
FF     0.77 V, 0 C   hold, with 5% OCV
TT     0.70 V, 25 C  power on the workload, static IR drop
====== ============= ===========================================

CI runs ``signoff run --only lock,design,bench`` and ``signoff run --early``
on each level at each landing. ``make signoff`` rebuilds both levels from a
clean checkout and runs the whole command. Targets that the command does not
measure (capture spread, scan shift through each chain, four-state reset
simulation, flat timing across the hierarchy and the floorplan targets) are
covered by scripts of the project.

The lane's first full sign-off run, at commit c4d638c, passed every check
but three: one hold path in shift mode at FF (-0.28 ps), the mutant
score (25 of 30 caught against 85%) and the missing run record. Among its
figures are setup +31.9 ps at SS, clock skew 24.8 ps and insertion 202 ps,
static IR drop 0.30% on VDD and 0.22% on VSS (estimate) and 9.29 mW at TT.
After a hold ECO the lane's run 11 (commit fcffa0e) gave SIGNOFF PASS. The
top is routed to GDS at commit 5220c3d with no router violations, and its
first full sign-off run (run 16) ended with SIGNOFF FAIL on ten checks.
Later runs signed off both levels: the top in run 24, both levels of
release 1.0 in run 31, of release 1.1 in run 36, and release 1.2's ECO in
run 41 (runs table).

16. Release 1.2
===============

Release 1.2 is a functional ECO on the routed top of release 1.1. It adds
the saturation flags and their read at counter index 0x87, and changes the
ID value to 0x4550_4D02 (interface document, sections 6.2, 7.3 and 10). The
lane partition does not change, and the top uses the lane views of release
1.1 as they are.

The RTL, testbench, model and flow scripts of release 1.1 stay frozen, so
make still rebuilds its databases. The RTL change is a patch in ``eco/``,
which make applies to a copy of the sources under the build folder, and the
copy is synthesized with the frozen synthesis script. The ECO is a script
on the routed database of release 1.1's top (run 36's, which make rebuilds
from the frozen scripts). Release 1.2 has a sign-off configuration of its
own, with the top's limits, a ``[frozen]`` table for what the ECO must
leave as it was, and targets of its own.

The ECO run gives the cells that the ECO adds, the chain that takes the flag
flops and its new length, and the slack of the new paths. The CCLK paths run
from the SRAM outputs through the set logic to the flags and from the flags
to the result register of ``ring_bridge``, with setup and hold checks. The
path from the held request word to that register is part of the RCLK to CCLK
crossing, which has a maximum delay and no hold check (section 6). In run 41
the ECO had added 644 cells, among them the 12 flag flops on CCLK chains 1,
4 and 5 (388, 384 and 384 elements), 21 slew buffers beside drivers and 20
repeaters towards far loads, and its new paths met setup by 49.9 ps at SS
and hold by 19.4 ps at FF. Its sign-off gave SIGNOFF PASS (30 checks), so
release 1.2 is signed off; the release run is run 43.

The starting utilization of release 1.2 is that of the patched netlist: its
synthesis goes through the frozen floorplan and scan scripts on the
released outline, and the utilization check reads that scan stage, 52.4%
in run 41 against release 1.1's 52.3%. The ECO's layout does not start from
that stage but from release 1.1's final database.

17. Release 1.3
===============

Release 1.3 recovers power and area on release 1.2's routed databases at
both levels. The function, the RTL, the bench and the outline are release
1.2's, and so are the ports, pins and pin order. Each level's recovery is a
script on its routed database that removes or resizes cells in place and
reroutes only the nets that it touches. The top's recovery reads the
recovered lane's views. Each level has a sign-off configuration of its own,
with its limits, a ``[frozen]`` table whose start is release 1.2's final
database, and goals for power, cell area and the size of the change.

Power is not bought with margin. The setup and hold slack of each level and
of the flat design must stay no lower than release 1.2's (lane +33.8 ps
setup and +2.0 ps hold, top +10.0 ps and +3.7 ps, flat +10.0 ps setup and
+3.7 ps func and +2.0 ps shift hold at FF), and every slew, capacitance,
clock tree, capture spread and IR figure must stay within its limit. A
change is kept only where the endpoints that it reaches keep their slack or
stay 5 ps (setup) and 2 ps (hold) above the start's worst, where clock-pin
slew stays under 59 ps at SS and each clock's sink arrivals stay within the
start's window. The 59 ps follow from the SS to TT ratio of the clock-pin
slew, at least 1.19 on both levels, which keeps the TT figure under 50 ps
against the 60 ps limit where a change moves a pin; a pin already above
that in release 1.2 (the top's worst, 56.1 ps at TT at
``u_ring.delivered[0]``) may not get worse by more than the rerouting
changes it. The lane's registers at its ports, their clocks
and the logic between them and the ports keep their cells, so that the
lane's timing views keep their arcs.

The changes are judged on release 1.2's extraction. After routing, the
top's recovery is followed by a timing stage on its own extraction, in
routed rounds: every driver over its capacitance limit, or of a pin within
4.5 ps of the 320 ps slew limit (the room of release 1.2's worst pin), goes
back to its start master where the recovery stepped it down, or one size
up; every endpoint below the start's worst setup (+10.0 ps) plus 0.5 ps has
the cells of its worst path sized up; and every endpoint below the start's
worst hold (+3.7 ps) plus 2 ps gets a BUFx2 hold buffer in front of its pin.
The top's database then takes the recovered lane's abstract, which
obstructs the RVT implant layers as well.

The power at TT on the workload lies mostly in the registers' clock pins
and the clock networks (section 9.2). Leakage is 0.5% of the lane's power
and 0.6% of the top's own cells, so flavour changes pay through internal
power alone. The aim is 5% off the standard-cell power of each level. The
lane's first recovery reached 2.5% (run 45), limited by the registers'
4.36 mW, which the smallest scan flop already sets, by the clock wires' and
pins' switching power, and by the hold slack that register and logic
flavour changes would spend.

The top's recovery took its own cells from 6.186 mW to 5.318 mW at TT on
the workload (14.0% less, run 59), mostly in its clock network (2.953 to
2.078 mW), and its cell area from 3,396.0 to 3,200.4 um2. The lane's took
9.286 mW to 9.050 mW (2.5% less, run 47) and 4,653.5 to 4,495.7 um2.

18. Release 1.4
===============

Release 1.4 mends two faults of the function on release 1.3's routed
databases, as a functional ECO of both levels. The ports, pins, pin order
and outline are release 1.3's. The RTL change is a patch on release 1.2's
patched copy (``eco/release_1_4/rtl.patch``), so that the RTL and scripts of
every earlier release still rebuild it.

The ring bridge drives ``push_take`` from ``push_start`` instead of from a
register. The ring node therefore clears a target's pending bit in the
cycle in which the bridge captures that target's set. An APPLY in that
cycle sets the bit again, and the earlier send's completion, which finds
the bit set, leaves the delivered bit clear. The new set then goes out in a
send of its own (interface document, section 7.2). ``push_take`` is formed
from registers of the ring clock alone, so no loop or crossing is added.

``error_event`` passes the number of records lost in a lane cycle (0 to 5:
at most four bursts beyond the twelfth, and one record that meets a full
FIFO) to ``lane_ctrl`` on a 3-bit count, which adds it to status word 8.
Nothing waits to be counted, so word 8 counts every lost record however
long the overload lasts. The 6-bit backlog and its register go.

Each level's ECO copies the changed registers' fan-in cones from the
patched RTL's synthesis into the routed database, adds the new registers
as scan flops on a chain and clock leaf of their own clock, takes the
registers that the patched design no longer has out of their chains, and
removes the logic that fed only them. No start cell moves. The routing
rounds and the electrical round of release 1.2's ECO then route the
changed nets and repair the new paths. The top's ECO reads the mended
lane's views, and its lane master takes the mended lane's abstract.
The top's ECO then moves each register clock pin that its route leaves
above 57 ps of clock slew at TT to the nearest ungated leaf of the same
clock, and routes the two leaves again (one pin in run 67:
``u_ring.delivered[0]``, 75.1 ps before and 49.7 ps worst after, against
the 60 ps limit). Both levels are signed off: lane setup +12.7 ps and hold
+3.0 ps at 9.040 mW (run 66), top setup +10.6 ps and hold +3.6 ps at
103.33 mW (run 67).
