=========================
Run 009: release 1.0
=========================

Release 1.0 was rebuilt from a clean checkout of commit eeb9e44 with an empty build folder, on 8 threads: ``make signoff`` (synthesis, the layout to GDS, the hand-off views, the full sign-off run and the project's own checks with their self-tests) took 17.6 minutes. ``make integration-check``, ``make views-checks`` with its self-tests, the integration check's self-test and the floorplan check were then run on the same build, and the sign-off command was run once more with ``--release``.

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 909 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsp: 31 passed; not applicable: frozen, levels, faults

The record check compared all 18 recorded figures of run 008 and found them equal, so the layout of the clean rebuild is that of run 008, and the released views equal those that it built. Every own check passed on it, with the figures of run 008 (clock insertion 3.166 ns at the latest register and 2.944 ns mean at ss, port skew 0.055 ns, 1.95:1, 3,394,751 um2, SRAM hold +0.227 ns against a zero requirement, scan shift through all eight chains, four-state reset), and each self-test failed on its bad input. The ECO stage changed nothing, and global routing ended one track over the adjusted capacity, as in run 008.

With ``--release`` (``signoff run signoff/hsp.toml --release -j 8``) the sign-off command applied its release bars and found nothing open:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsp: 31 passed; not applicable: frozen, levels, faults

The project's own row in ``signoff/pending`` (the sign-off command's reading of an early check derate on the SRAM's negative hold times) names no check of the command, so it does not hold the release; the own SRAM hold check stands in for it and passed.

The hand-off checks passed on the release build: the hand-off SDCs time the final netlist to the project SDCs' worst slacks, the timing models stay within 10 ps of the block's own timing (the reset rows listed apart), the views repeat byte for byte, the SRAM estimate changes no model figure, and the integration check of four copies passed with no router violation, every pin on its track and reached, and every port budget met at ss and ff. Each of their self-tests failed on its bad input, and the floorplan check passed.

Not run: Magic's full rule deck, scan timing at the copies' pins in the integration top, and any chip-level antenna, clock-tree or drop analysis.
