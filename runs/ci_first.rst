.. ============================================================================
.. ci_first.rst   First landing checks on a clean checkout
.. ============================================================================

=========================================
Run 2: landing checks on a clean checkout
=========================================

``.ci/run`` was run on a fresh clone at commit 7b318e7, with an empty HOME,
to time the landing checks and see them pass from nothing. It took 17 min 1 s
with the machine shared by other runs. Lock was not applicable there, since
that clone had no locked files beside it.

The testbench passed at both levels and the top's mutants passed their bars.
The lane's mutant check failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 690 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
           equivalent, 1 set aside)

The lane is tested through the top-level testbench, and its survivors sat in
the status read of ``lane_ctrl`` (a read counted as issued too early, a short
timeout) and in the event FIFO's flush. Checks were added to the
``lane_reset`` and ``table_rate`` runs for them (commits a200e60, c5bb6f7 and
5863dfb), each seen to fail on its own mutant. The next mutant runs gave the
figures below.

===== ================= =================
Level All, before/after Control, after
===== ================= =================
top   28 / 29 of 30     19 of 20
lane  25 / 26 of 30     16 of 20
===== ================= =================

The lane's placement checks in func and shift, the floorplan check and its
negative case, and the early sign-off of both levels (lane at 5_gplace, top
at 3_scan) passed in the same run.
