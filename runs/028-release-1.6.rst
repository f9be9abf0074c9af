==================================
Run 028: sign-off of release 1.6
==================================

Run 028 is ``make signoff`` twice, each in a clean clone with an empty build folder beside the specification's lock, on 8 threads for the layouts and 5 for each of the three sign-off runs, which go side by side while the own checks of both layouts run. Both builds gave byte-identical final DEFs of both blocks, equal to those of run 027.

- Run 028a, at commit 151fe51, gave the three sign-off verdicts below. Its own checks failed on the current-density check of the main block, whose rule of that commit took the scan enable tree at the core clock's rate (1.075 at ``net2371``), and on the derivative's clock insertion.
- Run 028b, at commit ac25e08, which judges the test input trees at the tester's rate, gave the own checks and the hand-off checks below. Its sign-off runs did not end: it ran beside run 028a and a CI run, the machine ran out of memory, and the kernel ended the router's checker in the derivative's ``routing`` check and the process of the ``hsp_100`` run. The rest was stopped. Only the own checks, which had ended, and the hand-off checks are taken from it. The sign-off inputs of the two commits are the same but for ``signoff/pending``.

Run 028a ended with make exit 2 after 8,362 s, on the two own checks above; the sign-off runs took 7,508 to 8,132 s, most of it the ``drc`` check's Magic run up to its time-out.

::

    SIGNOFF OPEN hsp (not signed off): 31 passed; open: drc; not applicable: levels, faults
    SIGNOFF OPEN hsp_100 (not signed off): 31 passed; open: drc; not applicable: levels, faults
    SIGNOFF OPEN hsp_compact (not signed off): 30 passed; open: drc; not applicable: frozen, levels, faults

Every check passed but ``drc``. Its items ``gds/wires`` and ``gds/cells`` (the GDS against the database) passed, KLayout's deck wrote a marker database without a marker (``drc/main.lyrdb``, read by us, since the item that judges the run covers both decks), and the Magic run ended in its time-out in all three: ``error run: magic had not finished after 120 minutes (patience = 3 triples every time-out)``, the row of ``signoff/pending`` that holds it. ``lock``, ``rebuilt`` (the capture models included) and ``record`` (the figures of run 027) passed. The tiled Magic check found no marker on either layout.

Own checks
==========

In run 028b every own check and self-test passed but one (23 self-test lines report a bad input failing as it should). The derivative's clock insertion check failed on its new layout, as in run 027:

::

    FAIL insertion: clk latest 3.714 ns at u_f_fir.u_tree.partial[0][12]$_DFF_P_/CLK, mean 3.452 ns over 5554 flops, at most 3.5 ns

================================== ====================== ======================
Check                              ``hsp``                ``hsp_compact``
================================== ====================== ======================
latest register, mean insertion    3.443 / 3.169 ns       3.714 / 3.452 ns (miss)
utilization at placement, final    45.2% / 49.9%          44.8% / 48.7%
SRAM hold at ff (requirement 0)    +0.121 ns              +0.096 ns
current density, worst of limit    0.852 (other nets)     0.795 (clock nets)
Magic's rules, tiled               0 markers, 91 tiles    0 markers, 91 tiles
================================== ====================== ======================

The capture figures that ``make capture-figures`` printed at the end of run 028a are in ``signoff/excerpts/run-028.txt``.

Hand-off checks on the same build
=================================

``make views-checks views-checks-selftest`` and its compact form, and ``make integration-check integration-check-selftest`` and its compact form (``INTEGRATION_VIEWS=views``), all passed on the build of run 028b, with every bad input failing as it should (16 for the two integration self-tests). The integration figures are in the integration notes (section Integration check) and the README.

Release run
===========

``signoff run --release`` was not run: it allows nothing open, and the Magic row stands in ``signoff/pending``.
