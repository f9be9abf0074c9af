=====================================================================
Run 035: sign-off of the ring crossing's mends with the ECO's split
=====================================================================

Run 035 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 010344c with an empty build folder, beside the specification's lock. Its build inputs are those of run 034 with the ECO stage's split of the nets near the current-density bound (F79, commit 2863a30), the library probe kept out of the sign-off command's benches (commit 15b0eda) and the views renewed from the new layouts. It started at 16:50 with 8 threads for the layouts and 5 for each of the three sign-off runs, and the own checks of both layouts ran beside them, as in run 034.

Verdicts
========

The run ended at 18:15 with make exit 0, after 1 h 25 min:

::

    SIGNOFF OPEN hsp (not signed off): 30 passed; open: drc; not applicable: levels, faults, record
    SIGNOFF OPEN hsp_100 (not signed off): 30 passed; open: drc; not applicable: levels, faults, record
    SIGNOFF OPEN hsp_compact (not signed off): 29 passed; open: drc; not applicable: frozen, levels, faults, record

Every check passed but ``drc``, whose Magic item failed on "magic exited with -15" after the runs were stopped (below) and stands under the ``hsp*:drc:run`` row. Its other items and KLayout's deck with the density bound passed. ``rebuilt`` passed 8 of 8 with the views of 010344c, and ``record`` was renewed (``runs/signoff.csv``, committed after the run). ``mutants`` passed: 28 of 30 and 19 of 20 in every configuration, the survivors the three equivalent ones; with the locked bench alone 93.3% and 90.0% (main block) and 93.3% and 95.0% (derivative). ``coverage``: 100% lines and 99.7% branches; the locked bench alone 99.7% and 99.0%.

=========================== ============ ============ ============
Figure                      ``hsp``      ``hsp_100``  compact
=========================== ============ ============ ============
setup at ss (func)          +2.532 ns    +0.318 ns    +1.145 ns
hold at ff                  +0.122 ns    +0.122 ns    +0.106 ns
power (tt)                  37.342 mW    42.552 mW    32.934 mW
cell area                   409,135 um2  409,135 um2  402,682 um2
placed cells                40,168       40,168       36,277
=========================== ============ ============ ============

Against release 1.8 (run 031): setup +2.792 / +0.339 / +0.896 ns, hold +0.094 / +0.094 / +0.122 ns, power 36.747 / 41.808 / 32.848 mW, area 404,455 / 404,455 / 397,596 um2.

Magic's runs
============

=================== ================== ================== ==================
                    ``hsp``            ``hsp_100``        ``hsp_compact``
=================== ================== ================== ==================
read after 57 min   78.5%              78.6%              77.9%
read at the stop    78.7% (61 min)     78.8% (60 min)     78.3% (63 min)
=================== ================== ================== ==================

The rate was about 0.3 MB a minute, as in runs 033 and 034, against about 1 MB a minute and 81.8 to 82.1% after 57 minutes in run 031. By the plan's first-hour sign these runs could not end within the 270-minute time-out, so each Magic process was stopped after its first hour, by its process id.

Own checks
==========

Every own check and self-test passed on both layouts, the extra benches of both blocks at their periods (the main block's also at 10.0 ns), ``make bench-probe`` and its self-test included; 65 lines of the own checks' section report a bad input failing as it should.

================================== ====================== ======================
Check                              ``hsp``                ``hsp_compact``
================================== ====================== ======================
latest register, mean insertion    3.395 / 3.162 ns       3.312 / 3.066 ns
utilization at placement, final    45.8% / 49.5%          45.2% / 50.0%
SRAM hold at ff (requirement 0)    +0.136 ns              +0.103 ns
current density, worst of limit    0.879 (clock nets)     0.968 (other nets)
refusal window (limit 8 ns)        6.032 ns               7.864 ns
Magic's rules, tiled (20 um)       0 markers, 91 tiles    0 markers, 91 tiles
================================== ====================== ======================

The ECO stage split 14 nets of the main block and 9 of the derivative; the main block's worst other net is now 0.828 of the current-density limit at 100 MHz (run 034: 1.075).

View and integration checks
===========================

``make views-checks views-checks-selftest`` passed on the derivative and failed on the main block's model check: the shift and capture models' late clock-to-output at ``scan_out[0]`` and ``scan_out[2]`` at ss differs from the block's own timing by +0.0110 and +0.0101 ns, over the 10 ps tolerance. The repeat, SDC and estimate checks passed, and every self-test case failed as it should. This stays a listed miss.

Both integration checks failed on run 035's views: the functional models now give ``rst_n`` a check against ``ring_clk`` (the flag that F76's fix clears directly), and the test top timed it from the ``clk`` budget at the two clocks' common edges (up to 1.27 ns short at 12.5 ns and 2.66 ns at 10.0 ns). Commit ab2003f gives those pins the block's one-core-period reset bound toward the other clock. With it, both integration checks and their self-tests pass on the same views: functional setup +1.690 ns (worst of both grades) and +3.699 ns, hold +0.209 and +0.103 ns at ff; shift 128 of 128 pins; capture 48 of 48 checks, worst removal +0.052 and +0.149 ns (``ring_rst_n``); 31 and 18 diodes.

CI
==

``.ci/run`` on commit 010344c in a fresh clone with an empty HOME and a bare PATH failed on the integration step for the reason above (10 minutes 50 s). On commit ce5d597, with the integration fix, it passed all 9 steps in 1,188 s.
