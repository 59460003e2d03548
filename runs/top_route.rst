.. ============================================================================
.. top_route.rst   Top level routed to GDS
.. ============================================================================

==============================================
Runs 12 to 15: top through routing to GDS
==============================================

Runs 12 and 13 were built on the lane's earlier views in a folder of their
own (``make BUILD=...``, six threads) to judge each change at global and
detailed routing. Runs 14 and 15 are ``make`` in ``build/`` at eight threads
on the views of the rebuilt lane. Figures are the flow's own stage reports
(``7_2_grt.rpt``, ``9_eco.rpt``) and the router's logs.

Global routing
--------------

In the first top (run 9) the band was exactly as tall as the SRAMs. The
congestion report placed 14,443 of the overflow over the SRAM columns, where
only M6 runs east to west, and a count of net bounding boxes gave 634 nets
across the middle of the band against some 430 M6 tracks::

   M4   370173   85972   23.22%   5 / 1 / 9983
   Total                          15 / 11 / 19384

A strip kept for routing between the lanes and the SRAMs (hard blockage,
no rows) adds M2, M4 and M6 tracks along the band. With it global routing
ended with no overflow (run 12)::

   Total  2749743  435875  15.85%  0 / 0 / 0

The same run built CCLK from a trunk with one tap a lane column. The hold
buffers of the tree stage fell from 4,247 to 1,229, and to 629 once the SRAM
clock pins were hung one stage above the leaves (run 14).

Detailed routing
----------------

Run 13 stopped in the first iteration of detailed routing::

   [ERROR DRT-0255] Maze Route cannot find path of net u_engine0.pattern_rdata\[11\]

All 30 failures were pins of five SRAMs. With the SRAMs flush with the
north edge at y = 94.62 um their M4 pins lay a quarter pitch off the M4
tracks. The die height is now taken in 2.16 um steps (rows and M4 pitch
both), 138.24 um, which puts every pin centre on a track. Moving the SRAM
grid's M5 straps off a mirrored SRAM's pins alone had not cured it. Run 14
routed with 0 violations in 934 s.

============== ============= =============
Figure         Run 9         Run 15
============== ============= =============
die (um)       399.2 x 126.9 399.2 x 138.2
overflow       21,714        0
router DRC     n/a           0
hold buffers   4,247         629
WNS SS (ps)    n/a           +12.2
hold FF (ps)   n/a           +5.3
============== ============= =============

The ECO stage took hold at FF from -5.8 to +5.3 ps. The top's GDS, LEF
abstract and Liberty views were written by ``make``. The full sign-off run
of the top, the flat clock skew and insertion, and the project's flat
timing scripts had not run on this layout when this record was written.
