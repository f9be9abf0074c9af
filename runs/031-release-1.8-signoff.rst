========================================================
Run 031: sign-off of release 1.7's layouts at patience 4.5
========================================================

Run 031 is ``make signoff`` in a clean clone of commit a14c2e5 with an empty build folder beside the specification's lock. That commit changes only ``patience``, from 2 to 4.5, in the three sign-off configurations, and the reason text of the Magic row in ``signoff/pending``; its build inputs are those of commit ae1cda8 (release 1.7). The run used 8 threads for the layouts and 5 for each of the three sign-off runs, which went side by side while the own checks of both layouts ran, as in run 030. It started at 20:32 on a quiet machine; no layout build ran beside it. Once every check but ``drc`` had ended in all three runs and the own checks had ended (21:37), the view checks and integration checks ran beside the three Magic runs one after the other, and then CI.

Its final DEFs and netlists of both blocks are byte-identical to those of run 030, and its final GDS agree with run 030's record by record but for the dates of writing (``make same-layout REF_BUILD=...``, added after the run, on run 030's and run 031's build folders).

Verdicts
========

The run ended at 00:15 with make exit 0, after 3 h 43 min:

::

    SIGNOFF PASS hsp: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hsp_100: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hsp_compact: 31 passed; not applicable: frozen, levels, faults

Every check passed. ``drc`` passed with 3 of 3 items in each configuration: ``gds/wires``, ``gds/cells``, and the Magic run of the kit's full rules, which ended within its time-out (270 minutes at patience 4.5) with "No errors found." KLayout's deck found no marker. The command noted under ``drc``: "nothing fails under the pending row hsp*:drc:run in signoff 1.6d: remove the row if its fault is mended". ``lock``, ``rebuilt`` (8 of 8) and ``record`` (18 of 18) passed: every figure equals run 030's (for example setup at ss +2.7921, +0.33924 and +0.89563 ns; hold +0.094378, +0.094378 and +0.12165 ns; power 36.747, 41.808 and 32.848 mW). ``clocks`` passed.

Magic's runs
============

``flow/magic_watch.py`` logged each Magic process of the ``drc`` checks once a minute (``/proc``: resident and peak memory, CPU time, and the read position in the flattened GDS). The read ends when Magic closes the file; the rule check follows.

================== ================== ================== ==================
                   ``hsp``            ``hsp_100``        ``hsp_compact``
================== ================== ================== ==================
flattened GDS      523.9 MB           523.9 MB           490.7 MB
read               160 to 161 min     156 to 157 min     151 to 152 min
rules              about 45 min       about 46 min       about 45 min
Magic process      about 206 min      about 203 min      about 197 min
``drc`` check      12,720 s (212 min) 12,762 s (213 min) 12,205 s (203 min)
peak memory        3,327 MB           3,327 MB           3,185 MB
result             No errors found    No errors found    No errors found
================== ================== ================== ==================

The read advances fast to about 73% in the first minute, then at about 1 MB a minute, and the last 13% come in one step near its end, as in run 029. The main block's layout of release 1.7 took 206 minutes against release 1.6's 211 (run 029, a busier machine), and the derivative's 197. The longest ``drc`` check ended 213 minutes after its start, 57 minutes inside the time-out.

The watcher of the ``hsp`` run found Magic before Magic had opened the flattened GDS, took the closed file for the end of the read and logged "read ended at 0.0 min" in its state column and last line. Its per-minute read positions are right, and the read end above is taken from them (last line "reading" at 160.0 min). The watcher now waits until it has seen the file open (commit 264a00f).

Magic's read of the flattened layout names six layers that its input style does not know, in all three runs: ``68/28``, ``69/28``, ``70/28``, ``71/28`` and ``72/28`` (the metal fill, 375,643 shapes in the derivative's fill cell) and ``14/0`` (the placement blockages of the DEF, 8 shapes in the derivative). Magic skips those shapes, and so does KLayout's deck. The flow's stream-out map puts the fill on the metals' own layer numbers with datatype 28, where the kit's fill layers are ``36/28`` (met1), ``41/28``, ``34/28``, ``51/28`` and ``59/28``; this is finding F73.

Probe: a copy of this run's main-block GDS with the five fill layers moved to the kit's fill layers (KLayout, in a scratch folder), run through the tiled check (``flow/magic_tiles.py`` with the settings of ``make check-magic-tiles``, 4 workers, 11.7 minutes beside the Magic runs): Magic now reads the fill (no unknown layer but ``14/0``), and no marker of Magic's full rules falls in any of the 91 tiles. The sign-off command's run, KLayout's deck and the density bound were not run on the moved fill. The same tiled check on the unchanged GDS took 12.5 minutes and found no marker.

Own checks
==========

Every own check and self-test of both layouts passed, the extra benches of both blocks and their self-tests included. 55 lines of the log report a bad input failing as it should. Run 030's record gave 102 such lines (and 48 for the hand-off checks): those counts also took in make's echo of each command, which holds the same words; run 030's log holds 55 and 32 such lines, as this run's does. The counts of earlier records were not recounted and may hold the same echoes. The figures equal run 030's:

================================== ====================== ======================
Check                              ``hsp``                ``hsp_compact``
================================== ====================== ======================
latest register, mean insertion    3.394 / 3.123 ns       3.314 / 3.050 ns
utilization at placement, final    45.2% / 49.0%          44.8% / 49.4%
SRAM hold at ff (requirement 0)    +0.126 ns              +0.063 ns
current density, worst of limit    0.878 (other nets)     0.968 (other nets)
Magic's rules, tiled (20 um)       0 markers, 91 tiles    0 markers, 91 tiles
removed library cells              none                   none
================================== ====================== ======================

Hand-off checks on the same build
=================================

``make views-checks views-checks-selftest``, ``make compact-views-checks compact-views-checks-selftest``, ``make integration-check integration-check-selftest INTEGRATION_VIEWS=views`` and ``make compact-integration-check compact-integration-check-selftest INTEGRATION_VIEWS=views`` ran one after the other beside the Magic runs (21:38 to 21:50) and all passed, with 32 lines of bad inputs failing as they should. The integration figures equal run 030's: functional setup at ss +3.853 ns (80 MHz), +1.353 ns (100 MHz) and +3.756 ns; hold at ff +0.066 ns (``ring_in_valid``) and +0.022 ns (``rf_data[10]``); shift 128 of 128 pins, hold +0.066 and +0.115 ns; capture 48 of 48, worst removal +0.078 and +0.093 ns; no antenna, slew or load violation (25 and 13 diodes).

CI
==

``.ci/run`` (9 steps) passed in a fresh clone of commit 264a00f with an empty HOME in 1,084 s (18.1 minutes), beside the three Magic runs.

Excerpts
========

``signoff/excerpts/run-031.txt`` holds the three reports' check lines, notes and figures, the end of each Magic log with the watch logs, the own checks, the capture figures and the hand-off checks.
