.. ============================================================================
.. ring_node_slice.rst   Synthesis mismatch in the ring node's level writes
.. ============================================================================

============================================
RTL run: synthesis mismatch in the ring node
============================================

The first mutant run of the top (RTL of commit e0b57d1, ``signoff run
signoff/batting_epm.toml --only coverage,mutants``) stopped before drawing a
mutant, because the unmutated bench failed on the RTL as Yosys reads it:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 146 s
           error run: with no mutant on, run test=workload of batting_epm_tb
           does not pass on the RTL as Yosys reads it: BENCH FAIL 18745.0 ns:
           lane 0 counter 7 is 0x2e23, expected 0x253

The same bench passed on the RTL read by Verilator. Each top-level unit was
replaced in turn by its Yosys reading, and only ``ring_node`` changed the
result. A small bench that writes four level words and applies them showed
the cause: the write ``shadow_levels[lane][28 * address[1:0] +: 28] <= ...``
was read as a write of the whole array element, so every other word of the
lane's set was cleared. The lanes then decoded with wrong levels, about 20
times as many decision errors as expected. The netlist would have done the
same, so gate simulation and equivalence would have failed later.

The writes now use four constant slices (commit 58fcfc1). The Yosys reading
of ``ring_node`` then matched the RTL, the workload run passed, and the
mutant check ran to its end in 12 min 50 s with ``-j 4``. No other variable
part-select is written into an array element in the RTL.
