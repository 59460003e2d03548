.. ============================================================================
.. top_first_pass.rst   Top level through clock trees, global routing stopped
.. ============================================================================

=======================================================
Runs 7 to 9: top to clock trees, global routing stopped
=======================================================

The top was built with ``make top`` at commit c4d638c on the placed and then
the routed lane's views. Its die is 399.168 x 126.9 um, with the four lanes
of 90.72 x 83.7 um on a 101.088 um pitch (channels 10.368 um) and the twelve
SRAMs flush with the north edge. The stage reports give the figures below.

============ ======= ========= ========= ========= ============
Stage        Cells   WNS SS    Hold SS   Hold FF   Hold buffers
============ ======= ========= ========= ========= ============
6_place      17,855  -1.0      +27.1     -12.6     n/a
7_1_cts      22,445  +10.6     +24.3     -15.4     4,303
============ ======= ========= ========= ========= ============

The first placement missed setup by 82.7 ps on the table engine's
read-modify-write path, from the burst SRAM's ``rd_out`` through a ripple of
about 13 AND cells in the saturating increment to ``wd_in``. Synthesis was
given a 550 ps target for the top, which left -1.0 ps after placement.

The clock trees were built with stock settings. CCLK came out with about
160 ps of skew at SS (latency 181 to 342 ps) against the specification's
80 ps, and RCLK with about 112 ps against 100 ps. Hold at FF then needed
4,303 buffers, 4,247 after the lanes' ``core_clk`` pins were hung on the
tree by their latency from the lane's timing view.

Global routing did not converge after more than 50 extra iterations and was
stopped. A test of 5 iterations showed 21,714 overflow (M4 8,400, M2 5,965,
M6 4,931). Much of it lies over the lanes, where the top has no M1 to M6
capacity of its own, while M7 carries 0.26% of its resources. The next run
builds the designed CCLK trunk along the band to each lane column, which
removes most hold buffers, and routes the lanes' event, configuration and
status buses on M5 to M7 above the channels. Neither is done, so the top has
no GDS and no sign-off run.
