===================================================================
Run 033: the release bars on the fill fix, on a replaced machine
===================================================================

Run 033 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit f714329 with an empty build folder, beside the specification's lock. Its build inputs are those of commit 81aa145: the layouts of release 1.8 with the fill on the kit's fill layers and no placement blockage in the GDS (F73). It judged both layouts at the release bars in the three configurations side by side, 8 threads for the layouts and 5 for each sign-off run, with the own checks of both layouts beside them, as in run 031. It started at 01:56 on a quiet machine that had replaced the one of runs 029 to 032 (the same 15 cores and 47 GB; the processor reads "AMD EPYC" at about 2.0 GHz). No layout build ran beside its early checks. Once every check but ``drc`` had ended, the view checks and both integration checks ran beside the three Magic runs, then a probe of the SRAM derate row, then CI.

Verdicts
========

The run ended at 07:02 with make exit 2, after 5 h 6 min:

::

    SIGNOFF FAIL hsp (not signed off): 31 passed; failed: drc; not applicable: levels, faults
    SIGNOFF FAIL hsp_100 (not signed off): 31 passed; failed: drc; not applicable: levels, faults
    SIGNOFF FAIL hsp_compact (not signed off): 30 passed; failed: drc; not applicable: frozen, levels, faults

Every check but ``drc`` passed in all three configurations, at the release bars. ``drc`` failed on its Magic item alone: the command's Magic run of the kit's full rules ended in its time-out of 270 minutes (patience 4.5) in every configuration ("magic had not finished after 270 minutes"), and ``drc`` passed 2 of 3 items, ``gds/wires`` and ``gds/cells``. KLayout's deck, now reading the fill on the kit's layers with the density bound, found no marker. The run had no ``hsp*:drc:run`` row, so the time-out gave SIGNOFF FAIL; nothing else failed.

``lock``, ``rebuilt`` (8 of 8) and ``record`` (18 of 18) passed, and the figures lines equal run 031's in all three configurations (for example setup at ss +2.7921, +0.33924 and +0.89563 ns; hold +0.094378, +0.094378 and +0.12165 ns; power 36.747, 41.808 and 32.848 mW). The final DEFs and netlists are byte-identical to run 032's, so the figures could not move.

- Coverage with the locked bench alone, as the release counts it: 100% of lines and 99.7% of branches in every configuration.
- Mutants with the locked bench alone: the main block catches 28 of 30 (93.3%) and 18 of 20 in control (90.0%), survivors ``u_combine.cmb_zone_last`` and ``u_f_acorr.trail`` never reset, the inverted valid in ``iq_line_start`` and ``u_h_lib.ram_addr[3]`` stuck at 0 (which the main block's own bench kills in a plain run); the command set aside ``'burst_req || burst_more'`` stuck at 1 in ``u_f_lib.u_addr_gate.en`` by rule. The derivative catches 27 of 30 (90.0%) and 19 of 20 (95.0%); it counted that same mutant of ``u_f_lib`` as a survivor, though run 031 had set it aside there. The mutant is equivalent (README, section Open). The bars are 85% and 70%.
- The RTL check left 976 of 17,674 compare points (main block) and 983 of 17,554 (derivative) to 20,000 random cycles, where run 031 left 775 and 774.

Magic's runs
============

``flow/magic_watch.py`` logged each Magic process once a minute. The watcher of ``hsp`` ended before Magic started: it gave up 20 minutes after the ``drc`` folder appeared, while KLayout's deck still ran (19 minutes on the main block). A second watcher logged that process from 0.4 minutes after its start (F75, fixed in 19de241).

================== ================== ================== ==================
                   ``hsp``            ``hsp_100``        ``hsp_compact``
================== ================== ================== ==================
flattened GDS      523.9 MB           523.9 MB           490.7 MB
Magic started      02:32              02:20              02:25
read after 57 min  76.6%              76.5%              76.6%
read at time-out   84.9% (444.9 MB)   84.9% (444.6 MB)   100%, still open
peak memory        911 MB             910 MB             2,580 MB
result             time-out, 270 min  time-out, 270 min  time-out, 270 min
``drc`` check      17,832 s           17,102 s           17,380 s
================== ================== ================== ==================

In run 031 the same copies were read in 152 to 161 minutes and their rules took about 45 more. Here the main block's copy had reached 84.9% at the time-out, about where run 031 stood after 100 minutes. The derivative's copy had reached its last byte at about 267 minutes and Magic's memory was rising (1,545 MB, then 2,217 and 2,580 MB in the last three minutes), the step that in run 031 followed the last 13% of the file; its rules had not begun.

The flattened copies have the size of run 031's (523,948,464 bytes for the main block, the fill now on the kit's layers). The read advanced far slower than in run 031: the main block's copy stood at 76.5% after 57 minutes and 77.7% after 90 (``hsp_100``), where run 031 stood at 81.8 to 82.1% after 57 minutes and passed 77.7% at 27.

Probe: the fill or the machine
==============================

The flattened copy of ``hsp`` was written again by KLayout with all layers (A, the same 523,948,464 bytes as the command's copy) and without the five fill layers (B, 508,354,928 bytes), and Magic read both side by side from 03:30, with the kit's start-up file and a script of our own that reads the copy and then runs ``drc(full)``, each logged by ``flow/magic_watch.py``, in a scratch folder outside the checkout. Both stood at the same byte offset minute by minute, to within 0.2 MB (387.8 MB after 11.1 minutes, 391.5 and 391.6 MB after 20.1, 397.3 and 397.5 MB after 39.1), and copy A at the offsets of the command's run at the same minutes. The two were stopped after 39 minutes. A scan of copy A's records puts all 243,649 fill boundaries between 96.9% and 99.9% of the file, so the slow part of the read, from 73% on, holds no fill record at all: the slowdown against run 031 comes from the machine. What the fill costs at the end of the read, where run 031 skipped it as unknown layers, was not measured, since no run on this machine reaches it within a session.

The sign-off checks before ``drc`` took longer as well: for the main block ``coverage`` ended 1,498 s after the run's start against 968 s in run 031, ``lvs`` 1,541 against 981 s and ``mutants`` 2,818 against 1,619 s.

Release 1.8's release runs, started and stopped
===============================================

Release 1.8's layouts were rebuilt in a clean clone of its release commit f3b2f1b with an empty build folder (03:25 to 03:36, beside run 033's Magic runs and own checks): both blocks' final DEFs and netlists are byte-identical to run 033's, which run 032 had shown byte-identical to run 031's; the GDS differ only in the fill's layers. ``make release-runs`` then started its three release runs at 03:36 and was stopped at 03:42, in their early checks, once the probe had shown the read rate of this machine: Magic would have started about 04:00 and timed out about 08:30, after the session. So the release bars of release 1.8 are not run.

Own checks, hand-off checks, probes and CI
==========================================

Every own check and self-test of both layouts passed, the extra benches of both blocks and their self-tests included, with 59 lines of bad inputs failing as they should: run 031's 55, and the layer check's and the tiled Magic check's unread-layer cases of both blocks. Their lines equal run 031's but for those of the new layer check (``gds_layers: PASS every shape is on a layer of the kit``, 56 layers with shapes on the main block). The tiled Magic check found no marker in the 91 tiles of either layout, now reading the fill; on this machine it took about 51 minutes on the main block and 45 on the derivative (4 workers, beside the sign-off runs), against about 12 in run 031. The capture figures equal run 031's line for line.

``make views-checks views-checks-selftest``, ``make compact-views-checks compact-views-checks-selftest``, ``make integration-check integration-check-selftest INTEGRATION_VIEWS=views`` and ``make compact-integration-check compact-integration-check-selftest INTEGRATION_VIEWS=views`` ran one after the other beside the Magic runs (03:08 to 03:16) and passed. Their ``PASS`` lines and the 32 lines of bad inputs failing as they should are the same, line for line, as those of run 031, so every integration figure stands: functional setup at ss +3.853 ns (80 MHz), +1.353 ns (100 MHz) and +3.756 ns; hold at ff +0.066 ns and +0.022 ns; shift 128 of 128; capture 48 of 48, removal +0.078 and +0.093 ns; no antenna, slew or load violation (25 and 13 diodes).

The SRAM derate row was tried again on this run's main layout: a copy of ``constraints/hsp_func.sdc`` that adds the fast early check derate of 0.61 on the SRAM in the fast role, in a copy of ``signoff/hsp.toml`` that differs only in that path, ``--only sdc``: ``sdc`` fails 32 of 33, "sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 39%", as before.

``.ci/run`` (9 steps) passed in a fresh clone of commit 3050408 with an empty HOME and a bare PATH in 1,787 s beside the Magic runs and the own checks, and in a fresh clone of commit 1dc985b in 1,616 s (26.9 minutes) beside the three Magic runs alone. Both are over the 20 minutes that CI is held to; on the machine of run 031 it took 830 to 1,084 s, and the CI of the last landing 665 s.

Excerpts
========

``signoff/excerpts/run-033.txt`` (written by ``flow/run_excerpts.sh``) holds the three reports' check lines, notes and figures, the end of each Magic log with the watch logs, the own checks, the capture figures and the hand-off checks.
