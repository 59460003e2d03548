.. ============================================================================
.. detectors.rst   Lane size at the first synthesis and the DETECTORS choice
.. ============================================================================

==============================
Lane size and DETECTORS choice
==============================

The lane's only sizing parameter is DETECTORS, accepted from 3 to 6. Three
detectors check only 2.0 symbols a cycle, so the value is taken from 4 to 6,
whichever synthesizes nearest the planned 26,000 lane cells.

The lane was synthesized with the project's synthesis script for each value,
at RTL commit 4426f56, with ``SYNTH_PARAMS=DETECTORS=N`` and
``yosys -c flow/synth.tcl`` (LVT, SS Liberty, flat). The results are listed
below, before scan replacement.

=========== ======= ======== ====== ========== ==============
DETECTORS   Cells   Area     Flops  Clock      Symbols a
                    (um2)           gates      cycle
=========== ======= ======== ====== ========== ==============
4           25,582  3,797    5,447  59         2.667
5           30,043  4,462    6,340  72         2.667
6           34,422  5,139    7,233  85         2.667
=========== ======= ======== ====== ========== ==============

Each detector adds about 4,420 cells, close to the plan's 4,300. Four
detectors come nearest 26,000 (1.6% under), so DETECTORS is 4, its default in
the RTL. The throughput column is the design's: with back-to-back windows a
detector is free again in the cycle of its 48th read, so a fifth or sixth
detector adds no throughput. The lane's planned size of 26,000 cells stands.

The cell area is 0.148 um2 a cell, against the plan's first estimate of
0.12 um2, so the partition outline is set from the synthesized area and not
from the estimate.
