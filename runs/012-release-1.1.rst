=========================
Run 012: release 1.1
=========================

Release 1.1 was rebuilt from a clean checkout of commit 0ebe098 with an empty build folder, on 8 threads. ``make signoff`` synthesized the 1.1 RTL, rebuilt the release 1.0 layout from its netlist, ran the metal-only ECO, built the hand-off views, and ran the full sign-off and the own checks with their self-tests, in 19.1 minutes. ``make views-checks`` with its self-tests, ``make integration-check`` with its self-test and the floorplan check on the start were then run on the same build, and the sign-off command was run once more with ``--release``.

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  frozen       9 of 9 items passed, 230 s
    PASS  rtl          7 of 7 items passed, 770 s
    PASS  drc          3 of 3 items passed, 974 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsp: 32 passed; not applicable: levels, faults

Every figure of the report equals run 011's but the RTL simulation's wall time, and the final DEF is byte-identical to run 011's, so the release build is the layout of run 011. The released views equal those that it built. ``frozen`` gave 0 cells added, removed, resized and moved and 53 nets rerouted, with met5, via4 and the base layers unchanged. Setup slack at ss is +0.451 ns in func and +1.948 ns in shift, and hold slack at ff is +0.120 ns in both modes.

Every own check passed with the figures of run 011 (clock insertion 3.165 ns at the latest register and 2.944 ns mean at ss, port skew 0.055 ns, 1.95:1, 3,394,751 um2, 46.8% at placement and 49.9% final, SRAM hold +0.227 ns against a zero requirement, scan shift through all eight chains of the ECO netlist, four-state reset), and each self-test failed on its bad input. The hand-off checks passed as in run 011, and the integration check of four copies passed with every budget met (worst setup +3.020 ns at ss, worst hold +0.131 ns at ff).

With ``--release`` (``signoff run signoff/hsp.toml --release -j 8``) the sign-off command applied its release bars and found nothing open:

::

    PASS  frozen       9 of 9 items passed, 190 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsp: 32 passed; not applicable: levels, faults

``signoff/excerpts/run-012-release.txt`` holds that run's verdict lines. The project's own row in ``signoff/pending`` names no check of the command, so it does not hold the release, and the own SRAM hold check stands in for it and passed.

Not run: Magic's full rule deck, scan timing at the copies' pins in the integration top, and any chip-level antenna, clock-tree or drop analysis.
