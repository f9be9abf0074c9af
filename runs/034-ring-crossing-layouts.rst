=========================================================
Run 034: first layouts of the ring crossing's mends
=========================================================

Run 034 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit bc5cbf3 with an empty build folder, beside the specification's lock. That commit holds the mends of F76 to F78 in the RTL of both blocks, the new tests of the extra benches and the views renewed from the same layouts. Both layouts are new runs of the unchanged flow from the new RTL, on the outlines and pins of release 1.1. The run started at 14:52, with 8 threads for the layouts and 5 for each of the three sign-off runs, and its final DEFs and netlists are byte-identical to those of the working folder's build of the same commit.

Verdicts
========

The run ended at 16:09 with make exit 2, after 1 h 17 min, because the three Magic runs were stopped (below) and because of two failures that the following commits mend:

::

    SIGNOFF FAIL hsp (not signed off): 29 passed; failed: mutants; open: drc; not applicable: levels, faults, record
    SIGNOFF FAIL hsp_100 (not signed off): 29 passed; failed: mutants; open: drc; not applicable: levels, faults, record
    SIGNOFF FAIL hsp_compact (not signed off): 28 passed; failed: mutants; open: drc; not applicable: frozen, levels, faults, record

- ``mutants`` could not build the extra benches: "Can't find definition of 'u_h_lib' in dotted scope/variable: 'dut.u_h_lib'". The sign-off command builds its mutants from the flattened design, and the benches' new probe of the libraries' start-set deferral read ``dut.u_h_lib.start_defer``. ``coverage`` and ``bench``, which build from the RTL, passed. Commit 15b0eda compiles the probe only with ``HSP_LIBRARY_PROBE`` and runs the one test that needs it, ``start_behind_ring``, as an own test (``make bench-probe``). A ``--only mutants,coverage`` run of ``hsp`` then passed on that commit.
- ``make check-em`` (own check) failed on the main block at 100 MHz, on two signal nets over the current-density bound (F79): ``_00800_`` at 1.075 of the limit (401.5 fF, line-buffer address bit 7 to the four line-buffer macros behind a ``clkinv_16``) and ``scan_out_gated_6`` at 1.065 (307.7 fF, behind a ``buf_12`` far from its pin). The derivative passed at 0.994. Commit 2863a30 splits such nets in the ECO stage.

Every other check passed in all three configurations, among them ``rebuilt`` (8 of 8, the views of bc5cbf3), ``crossings`` (11 of 11 with the flag's two stages under the core reset's entry), ``slack``, ``clocks``, ``gatesim``, ``rtl``, ``lvs`` and ``equiv``. ``record`` was renewed by ``--record`` and so not judged.

Magic's runs
============

The command's Magic runs of the kit's full rules read the flattened copies at about a third of the rate of run 031, as on the machine of run 033 (F74), and stood below 80% after an hour (plan, section Verification):

================== ================== ================== ==================
                   ``hsp``            ``hsp_100``        ``hsp_compact``
================== ================== ================== ==================
flattened GDS      526.7 MB           526.7 MB           492.8 MB
read after 39 min  77.7%              77.5%              77.2%
read at the stop   78.9% (59 min)     78.9% (62 min)     78.2% (56 min)
rate at the stop   0.33 MB a minute   0.33 MB a minute   0.3 MB a minute
================== ================== ================== ==================

Run 031 had read 81.8 to 82.1% after 57 minutes at about 1 MB a minute, and had passed 77.7% at 27 minutes. At this rate the main block's read would end after about 190 minutes and its rules would need far more than the 80 minutes left within the 270-minute time-out, so the three Magic processes were stopped at 16:08, by their process ids, and the ``drc`` check failed on "magic exited with -15", under the ``hsp*:drc:run`` row of ``signoff/pending``. KLayout's deck with the density bound found no marker in the same check.

Own checks
==========

Every own check and self-test passed but ``check-em`` of the main block, with 59 bad-input lines failing as they should. Among them the new refusal window (``make check-refusal-window``, main block): 6.032 ns to the status byte's register, 5.592 ns to the request toggle, within 8.0 ns. The clock insertion: latest register 3.393 ns (main) and 3.311 ns (derivative), under 3.5 ns. The tiled Magic check found no marker in the 91 tiles of the main block (14.7 minutes with 4 workers, beside a layout build).

Probes after the run
====================

- The current-density failure was first tried with routes at twice the minimum width, in the working folder:

  - a double-width rule on the 143 signal nets over 150 fF at the fast corner, assigned in the ECO stage: 64 antenna violations after the ECO route, and with the global route's antenna repair added there, none, but 3 slew violations;
  - the same rule on the 531 nets over 120 fF of the placement estimate, assigned before global routing: 31 minutes to route, and 8 antenna violations after the ECO route;
  - the rule on the 14 nets that the check's own bound puts over 0.85 of the limit, routed again in the ECO stage with the antenna repair: a clean ECO, but ``make check-em`` found 1.151 on ``_00800_`` and 1.369 on ``scan_out_gated_6``, because the wire next to each driver kept the minimum width and carried the whole charge.

  None of these was committed. The split of commit 2863a30 replaced them (run 035).
