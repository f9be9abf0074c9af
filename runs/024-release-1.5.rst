===============================================
Runs 024 and 025: sign-off and release of 1.5
===============================================

Run 024 is ``make signoff`` in a clean clone of commit 2f487ac with an empty build folder, beside the specification's lock, on 8 threads. It synthesized and laid out both blocks again, wrote their hand-off views, ran the sign-off command in the three configurations and then every own check with its self-test on both layouts, the extra benches of both blocks included (the main block's at 12.5 and 10.0 ns). It ended with exit 0 after 2,585 s.

::

    SIGNOFF PASS hsp: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hsp_100: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hsp_compact: 31 passed; not applicable: frozen, levels, faults

``lock`` passed, ``rebuilt`` passed 6 of 6 items in each configuration (the abstracts, the functional models and the new shift models equal a fresh build), and ``record`` passed 18 of 18 items in each: every figure equals the rows that run 021 wrote, so ``runs/signoff.csv`` stays. The layouts are those of release 1.4: the synthesized netlists (sha256 e422df80... and c67b3846...) and both final DEFs are byte-identical to the ones of the release 1.4 build (runs 021 and 022).

Run 025 is ``signoff run --release`` of the three configurations on that build, side by side at 5 threads each (1,078 to 1,133 s):

::

    SIGNOFF PASS hsp: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hsp_100: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hsp_compact: 31 passed; not applicable: frozen, levels, faults

Nothing was open. At a release the command counts the design's own bench alone for coverage and mutants, so the main block's ``ram_addr[3]`` mutant, which only the extra bench catches, counts as a survivor there (28 of 30 and 18 of 20, within the bars), while the ordinary runs of run 024 count 28 of 30 and 19 of 20 with the three equivalent survivors. ``signoff/excerpts/run-024.txt`` and ``run-025-release.txt`` hold the lines.

Own checks and extra benches
============================

Every own check and self-test passed on both layouts (62 bad inputs failed as they should). Figures that match release 1.4:

================================== ====================== ======================
Check                              ``hsp``                ``hsp_compact``
================================== ====================== ======================
latest register, mean insertion    3.192 / 2.962 ns       3.276 / 2.993 ns
utilization at placement, final    45.7% / 50.5%          44.9% / 49.6%
SRAM hold at ff (requirement 0)    +0.203 ns              +0.099 ns
extra bench                        5 runs at 12.5 ns and  6 runs at 12.5 ns
                                   5 at 10.0 ns passed    passed
extra-bench self-test              2 of 2 cases           2 of 2 cases
================================== ====================== ======================

Hand-off checks on the same build
=================================

``make views-checks views-checks-selftest``, ``make compact-views-checks compact-views-checks-selftest``, ``make integration-check integration-check-selftest`` and ``make compact-integration-check compact-integration-check-selftest`` (``INTEGRATION_VIEWS=views``, 4 threads) all passed on the build of run 024, with every bad input failing as it should.

=============================================== ============================== ==============================
Check                                           ``hsp``                        ``hsp_compact``
=============================================== ============================== ==============================
repeated build of the views                     24 files equal                 18 files equal
models against the block, largest difference    8.2 ps (shift, ss, early       6.3 ps (shift, ss, late
                                                ``scan_out[1]``)               ``scan_out[7]``)
figures that change with the SRAM at typical    none                           none
integration, functional, 80 MHz (setup ss,      +3.973 / +0.202 ns             +3.746 / +0.024 ns
hold ff)
integration, functional, 100 MHz                +1.473 / +0.202 ns
integration, shift (scan pins timed, worst      128 of 128, +0.108 ns          128 of 128, +0.098 ns
hold at ff)
top nets: antenna, slew and load violations     0, 0, 0                        0, 0, 0
=============================================== ============================== ==============================

The integration figures equal those of run 023, taken from the same committed views.
