.. ============================================================================
.. lane_hold_eco.rst   Last hold miss of the lane closed by the ECO stage
.. ============================================================================

======================================================
Runs 10 and 11: the lane's last hold miss and sign-off
======================================================

After the first ECO round the lane's sign-off failed only on one hold path in
shift mode at FF, -0.44 ps, from ``g_detector[0].u_detector.branch[13]`` to
the SI pin of ``...g_branch_level[1].level[5]`` (``lane_first_pass.rst``).
The flow read the same path at +1.56 ps with the functional hold uncertainty
of 8 ps, where shift mode has 10 ps, and repair_timing had left it short of
the stage's 5 ps margin:

.. code-block:: text

   [INFO RSZ-0046] Found 10 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The ECO stage now puts a BUFx2 in front of every register input that repair
leaves below the margin (commit 22510a1). The stage was run with that
script on the lane's routed and filled database of commit c4d638c, in a
folder of its own, and then the final netlist, parasitics and GDS were
written with ``flow/final.tcl`` and ``flow/stream.py``:

.. code-block:: text

   ECO: 1 endpoints short of the hold margin buffered one by one
   ECO: 10 cells added or resized, 1070 nets rerouted with their neighbours
   Router violations: 0

The stage reports and the sign-off figures before and after are listed
below (ps).

================= ============ =========== ==========================
Figure            First round  This round  Source
================= ============ =========== ==========================
setup, SS         +34.1        +34.0       sign-off slack
hold, worst       -0.44        +2.2        sign-off slack (shift, FF)
hold FF, flow     +1.6         +4.2        9_eco report, func
router violations 0            0           detailed route
================= ============ =========== ==========================

``signoff run signoff/epm_lane.toml -D layout=<that folder> --record`` then
passed every check except the two pending rows that it closed, which were
removed, and wrote ``runs/signoff.csv``. The run that follows is recorded in
the runs table. A rebuild from a clean checkout with ``make lane`` reruns the
lane from placement with this ECO script, which was not done in this run.
