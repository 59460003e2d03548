.. ============================================================================
.. integration.rst   Hand-off views and chip integration rules
.. ============================================================================

=============================
Batting-EPM integration notes
=============================

Batting-EPM is delivered as one hard macro, ``batting_epm``, placed once per
quad, 128 times on the switch ASIC. The macro is 399.168 x 138.24 um
(55,181 um2), an outline fixed at RTL freeze. It contains four copies of the
hardened lane partition ``epm_lane`` (90.72 x 83.7 um) and twelve SRAM
macros of the ASAP7 kit. The macro takes its lane inputs from the quad's DSP
on the south edge, its core clock and test pins on the north edge, and the
register ring on the west and east edges. A third of its M7 tracks are left open for the switch's host bus.
Ports, formats and registers are given in the Batting-EPM interface document,
and the design in the Batting-EPM specification.

1. Views
========

The views handed over are listed below. The Makefile builds them from a clean
checkout. None of them is kept in the repository.

===================== ========= ============================================
View                  Levels    Content
===================== ========= ============================================
GDS                   top       full layout, lanes and SRAMs merged
LEF abstract          top, lane outline, pins and obstructions (section 2)
Liberty               top, lane SS, FF and TT, one file a corner
netlist               top, lane final Verilog, scan inserted
SPEF                  top, lane parasitics of the final layout
SDC                   top, lane ``func`` and ``shift`` modes
lane pin order        lane      pin, bit, field and position (section 3)
capture-spread report lane      spread of each lane at SS and FF (section 3)
scan chain report     top, lane each chain's ports, clock and length
===================== ========= ============================================

Each Liberty view is written in a session with one corner loaded, because
with several corners the fast view takes the slow clock-to-output and hides
hold misses. The views are written from an SDC without a driving cell, so
that the chip's buffers are not counted twice. Arcs that pass through
the SRAMs rest on their typical-only views and are estimates. ASAP7 has one
parasitic set, so one SPEF serves all corners.

2. Abstracts
============

The top's abstract is described layer by layer below.

======== =================================================================
Layer    Content of the top's abstract
======== =================================================================
M1 to M4 obstruction over the whole outline
M5       signal pins on the north and south edges, obstruction elsewhere
M6       signal pins on the west and east edges, obstruction elsewhere
M7       obstruction over the unreserved regions only, reserved bands open
M8       obstruction over the whole outline
M9       VDD and VSS pins on the supply straps, obstruction between them
======== =================================================================

The lane's abstract obstructs M1 to M6 over its outline and carries its
signal pins on M5 and its supply pins on M6. The top routes over the lanes on
M7, so the lane abstract shows nothing above M6.

An abstract writer turns each routing blockage into an obstruction. Written
that way, the top's M7 obstruction would cover the reserved bands and close
the very tracks that the host bus needs. The abstract step therefore
replaces the top's M7 obstruction with rectangles over the gaps between the
bands only (specification, section 12.2). ``scripts/m7_reservation.tcl``
fails if an M7 obstruction or pin of the abstract reaches a band or leaves
an unreserved track open. The top's abstract of commit 5220c3d has been
written, and that check has not yet run on it.

3. Lane pin order
=================

Each lane's 40 data pins follow ascending bit order from west to east along
the south edge, with the lane clock pin in the middle. The bit assignment is
in the interface document, section 3, and the full row, reset and scan pins
included, in the specification, section 8.4. The pins are on M5 at a 1.2 um
pitch, on the M5 tracks. The partitions stand at a 101.088 um pitch, and
the built positions on the macro's south edge are as follows.

.. code-block:: text

   pin i of lane n's row (i = 0 to 49)   x = 101.088 n + 15.372 + 1.2 i um
   laneN_clk (i = 25)                    x = 101.088 n + 45.372 um

All four partitions are placed R0, so all lanes have the same order. The
handed-over lane pin order gives every position.

The DSP must change each data bit 250 to 450 ps after LCLKn rises at the
block pin (specification, section 7). The block keeps its capture spread
within 40 ps at SS and FF, which the capture-spread report shows for each
lane.

4. Power
========

The macro has one supply, VDD at 0.70 V nominal, and VSS. Both are brought
out as the M9 straps, 1.6 um wide, with each rail repeating at 9.6 um. The
static IR-drop limit of 3% per rail is shared as 2.5% for the top and 0.5%
for a lane partition. Drop above the M9 pins, in the chip's bumps and
package, is outside that share.

The top's IR-drop figure assumes bumps in a checkerboard of 38.4 um pitch,
with 20 um pads, each spanning the two M9 straps of its rail nearest its
site (specification, section 9.4). Over the 399.168 x 138.24 um macro this
gives 10 columns and 3 rows, 15 VDD and 15 VSS bumps, centred on the macro.
Their feed points are listed in ``signoff/batting_epm_bumps.toml``. The
chip's feed must be at least as dense, or the figure does not hold.

The power estimate of about 100 mW, 143 mA a rail, rests on estimated SRAM
power. The lane's sign-off run measured 9.29 mW at TT for one lane, against
the 15.0 mW estimated. No measured power of the top is recorded yet, so the
estimate stands for the macro.

5. Host-bus reservation
=======================

The top leaves the middle 77 of each 231 M7 tracks open, 27 bands of
4.928 um across the 399.168 um outline, each band the full height of the
macro. That is 2,079 of the macro's 6,237 M7 tracks. The top's own M7 supply
pair lies 1.728 to 3.360 um into each 14.784 um period, west of its band,
and one further pair lies at 395.264 to 396.896 um, east of the last band.
The pattern and its coordinates are given in the specification, section
12.2. M7 runs north and south in this kit, so the host bus crosses the quad
from north to south. The following rules apply to the chip.

- The host bus must stay on M7 across the whole macro. M6 and M8 are
  obstructed everywhere over it, so layer changes must lie outside the
  outline.
- The macro's M7 tracks lie at 0.016 + 0.064 k um from its west edge, and
  they must be chip tracks. On a chip grid of the same offset and pitch, the
  x origin of a macro placed R0 must be a multiple of 0.064 um.
- The pattern holds a whole number of periods, so it maps onto itself when
  the macro is mirrored about a north-south axis. The die width is a whole
  number of track pitches, so the mirrored tracks move by half a pitch, and
  a macro placed MY needs its x origin at an odd multiple of 0.032 um.
- Inside the bands the host bus runs between the top's M6 wiring and its M8
  supply straps, and beside top M7 wires at each band edge. Chip-level
  extraction with the macro's GDS, not its abstract, shows that coupling.

6. Clocks and latencies
=======================

The clock pins and what the chip provides for each are listed below. The
insertion figures are design targets, and the limits bind. The lane's
sign-off run measured 202 ps of LCLK insertion and 24.8 ps of skew. At the
top, CCLK runs on a balanced trunk with one tap a lane column
(specification, section 10.3). Its mean arrival at the top's flops is about
295 ps at SS at the tree stage, with placement parasitics. The routed
figures of both top trees come from sign-off and are not yet recorded.

============= ===== ================= ================ =============================
Pin           Clock Source            Insertion target Chip provides
                                      (limit)
============= ===== ================= ================ =============================
``laneN_clk`` LCLKn the lane's DSP    200 ps (595 ps)  forwarded clock, not balanced
``core_clk``  CCLK  chip PLL, 1.0 GHz 280 ps (350 ps)  balanced tree, sink latency
                                                       from the Liberty view
``ring_clk``  RCLK  ring, 100 MHz     250 ps (595 ps)  ring clock
============= ===== ================= ================ =============================

The lane data are timed from LCLKn at the block pin, so the DSP's skew budget
ends at the pins. All other port budgets count from the mean clock arrival at
the block's registers, as the Liberty views show. ``snapshot`` has 450 ps
of input delay and ``alarm`` 500 ps of output delay on CCLK. ``snapshot`` is
one CCLK cycle long and must reach all 128 quads in the same cycle.

The ring pins have 4.5 ns of input and of output delay on RCLK. Note that a
direct wire from one quad's ring output to the next quad's ring input cannot
be closed on these budgets alone, because 5.5 ns inside each of the two
quads already exceeds the 10 ns period. The quad-to-quad path is therefore
closed with the Liberty views, which give the real arrival times, or with a
chip register between the quads. Each quad passes a ring byte on after the
fixed latency given in the interface document, section 7.1. A register stage
of the chip adds to it.

7. Resets
=========

Each clock domain has an active-low reset pin, ``laneN_rst_n``,
``core_rst_n`` and ``ring_rst_n``. A pin may fall at any time and is
synchronized inside the macro for both assertion and release. It must stay
low for the time given in the interface document, section 9, with its clock
running. The domains need no reset order. A lane reset after a DSP relock
needs no firmware action, because the core side sends the active
configuration to the lane again. Table contents are kept through all
resets and are unknown after power-up until firmware clears them.

The asynchronous stages of the reset synchronizers are not on a scan chain.
The reset pins are free in shift mode.

8. Scan
=======

Each scan chain holds the flops of one clock domain, so it needs no lockup
latch, and the clocks may stay asynchronous to each other in shift. The
chains are listed below.

====== =============================================== ========== ======================================
Group  Ports                                           Clock      Chains
====== =============================================== ========== ======================================
lane n ``laneN_scan_in[3:0]``, ``laneN_scan_out[3:0]`` LCLKn      four, passed through to the lane's
                                                                  ``lane_scan_in`` and ``lane_scan_out``
top    ``scan_in[7:0]``, ``scan_out[7:0]``             CCLK, RCLK eight; lane n's CCLK chain heads
                                                                  top chain n (n = 0 to 3)
====== =============================================== ========== ======================================

In shift mode ``scan_en`` is 1 and all clock pins run at up to 100 MHz. In
functional mode ``scan_en`` must be held at 0. Clock gates open while
``scan_en`` is 1, so gated flops shift too. The scan flops (``SDFH``) shift
through an inverting output, so the data at a chain's output is inverted
once for each flop. The scan chain report gives each chain's clock, length
and ports, from which the chain's polarity follows. No chain ends on the
first stage of a synchronizer.
