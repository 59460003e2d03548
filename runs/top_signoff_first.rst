.. ============================================================================
.. top_signoff_first.rst   First full sign-off run of the top
.. ============================================================================

=====================================
Run 16: first full sign-off of the top
=====================================

``signoff run signoff/batting_epm.toml -j 10`` ran in 13 min on the routed
top of run 15 (commit 5220c3d, layout in ``build/batting_epm``) and on the
lane's views from the clean ``make lane`` at f429259. It ended with
SIGNOFF FAIL: 19 checks passed (among them bench, mutants, coverage,
crossings, slack, constrained, sdc, gatesim, power, placement, structure and
grid). Setup slack was +12.2 ps and hold slack +3.3 ps. The failing checks
and their first lines follow, each with the cause as read from the report.

=========== ======================================================= ==========================================
Check       Tool's line                                             Cause and next step
=========== ======================================================= ==========================================
parasitics  200 of 20337 loaded nets have no or partial              Top ports that meet only a lane pin
            parasitics: lane0_clk, lane0_data[0] ...                 overlap it and carry no wire. Give them a
                                                                    short routed stub.
routing,    3 shorts: VDD to ring_in_data[0] on M6 at 0.062         The west and east ring pins on M6 lie on
lvs         109.072 um, VSS to ring_in_frame ...                    M6 supply straps. Place them between the
                                                                    straps.
drc         8 of M2.W.1 at y = 138.24 (north edge)                  Rails cut at the die's north edge.
ir          drop/VDD 2.5287 % (at most 2.5)                         Bump points over the band; 0.03 points
                                                                    over, at a CCLK leaf buffer.
clocks      slew 207.39 ps (at most 60) at TT, 1568 of 3858 pins    RCLK leaves; its stock tree needs a slew
                                                                    limit and smaller clusters.
electrical  5 pins over slew, worst 0.3318 ns (at most 0.32)        Placement buffers; repair at the ECO.
equiv, rtl  4 macro inputs differ: u_laneN/core_scan_in;            Top chains reach the lanes' core scan
            252 registers differ (u_ring.shadow_levels)             inputs, and the shadow level registers
                                                                    need the scan_en = 0 hold in the
                                                                    comparison; not yet diagnosed in full.
levels      epm_lane: no run of its own has judged this GDS         The lane's sign-off must be rerun on the
                                                                    rebuilt lane.
record      runs/signoff.csv has no row for batting_epm             A ``--record`` run once the top passes.
=========== ======================================================= ==========================================

The causes in the last column are read from the reports and have not been
tried. The project's own flat timing, capture spread, flat clock and scan
shift scripts were not run on this layout.
