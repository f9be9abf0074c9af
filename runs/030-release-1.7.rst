==================================
Run 030: sign-off of release 1.7
==================================

Run 030 is ``make signoff`` in a clean clone of commit ae1cda8 with an empty build folder beside the specification's lock, on 8 threads for the layouts and 5 for each of the three sign-off runs, which go side by side while the own checks of both layouts run. Its final DEFs of both blocks are byte-identical to those of run 029's record runs. It started at 16:24, next to the Magic measurement of run 029, and CI ran beside it from 17:01.

The run ended at 18:40 with make exit 0, after about 2 h 16 min, most of it the three ``drc`` checks' Magic runs up to their time-out:

::

    SIGNOFF OPEN hsp (not signed off): 31 passed; open: drc; not applicable: levels, faults
    SIGNOFF OPEN hsp_100 (not signed off): 31 passed; open: drc; not applicable: levels, faults
    SIGNOFF OPEN hsp_compact (not signed off): 30 passed; open: drc; not applicable: frozen, levels, faults

Every check passed but ``drc``. Its items ``gds/wires`` and ``gds/cells`` passed, KLayout's deck found no marker, and the Magic run ended in its time-out in all three (7,832, 7,683 and 7,870 s for the check): ``error run: magic had not finished after 120 minutes (patience = 3 triples every time-out)``, the row of ``signoff/pending`` that holds it. ``lock``, ``rebuilt`` (the released views of commit 3c3c15d) and ``record`` (18 of 18, the figures of commit ae1cda8) passed, and so did ``clocks`` (sign-off mean insertion 3.135 and 3.047 ns). The command's notes still list the three equivalent mutant survivors and 976 and 983 compare points of the ``rtl`` check resting on random cycles.

Own checks
==========

Every own check and self-test of both layouts passed, the extra benches of both blocks (the main block's at both grades' periods) and their self-tests included; 55 lines of the log report a bad input failing as it should (an earlier version of this record gave 102, a count that also took in make's echo of each command; run 031). The capture figures that ``make capture-figures`` printed at the end are in ``signoff/excerpts/run-030.txt``.

================================== ====================== ======================
Check                              ``hsp``                ``hsp_compact``
================================== ====================== ======================
latest register, mean insertion    3.394 / 3.123 ns       3.314 / 3.050 ns
clock cells (clkbuf_16 / _8 / _4)  381 / 66 / 19          453 / 114 / 25
utilization at placement, final    45.2% / 49.0%          44.8% / 49.4%
SRAM hold at ff (requirement 0)    +0.126 ns              +0.063 ns
current density, worst of limit    0.878 (other nets)     0.968 (other nets)
Magic's rules, tiled (20 um)       0 markers, 91 tiles    0 markers, 91 tiles
removed library cells              none                   none
================================== ====================== ======================

The derivative's worst current-density ratio is ``net915`` on met2 (283.4 fF, 0.968 of the limit at 100 C, one edge a cycle); release 1.6's worst was 0.752.

Hand-off checks on the same build
=================================

``make views-checks views-checks-selftest`` and its compact form, and ``make integration-check integration-check-selftest`` and its compact form (``INTEGRATION_VIEWS=views``), all passed on run 030's build, after its own checks, with every bad input failing as it should (32 such lines in the log; an earlier version of this record gave 48, a count that also took in make's echo of each command). The integration figures equal those of run 029 on the same views:

=============================== ======================================= ===========================
Integration check (four copies) ``hsp``                                 ``hsp_compact``
=============================== ======================================= ===========================
functional setup at ss          +3.853 ns (80 MHz), +1.353 ns (100 MHz) +3.756 ns
functional hold at ff           +0.066 ns (``ring_in_valid``)           +0.022 ns (``rf_data[10]``)
shift, scan hold at ff          128 of 128 pins, +0.066 ns              128 of 128 pins, +0.115 ns
capture at ff, worst removal    48 of 48, +0.078 ns                     48 of 48, +0.093 ns
antenna, slew, load; diodes     0, 0, 0; 25                             0, 0, 0; 13
=============================== ======================================= ===========================

Release run
===========

``signoff run --release`` was not run: it allows nothing open, and the Magic row stands in ``signoff/pending``.

CI
==

``.ci/run`` (9 steps) passed in a fresh clone of commit 0c8c945 with an empty HOME in 1,143 s (19.1 minutes), beside this run's three Magic runs, its own checks and the Magic measurement of run 029, and again in a fresh clone of commit d28278a in 1,000 s (16.7 minutes) on a quiet machine.
