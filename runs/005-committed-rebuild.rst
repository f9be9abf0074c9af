=======================================
Run 005: sign-off of the committed flow
=======================================

Run 004 was made with flow changes that were committed only afterwards. This run repeated ``make signoff`` on commit 2bcb09d, with every input committed, from an empty layout folder, on 8 threads. It took 14 minutes, and ran the scan shift through every chain of the final netlist and the four-state reset check as part of ``make signoff`` for the first time.

The layout and every figure equal run 004's, since the flow is deterministic at a fixed thread count. The outline goal on the die area, added with the RTL freeze, passed::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS ir_share: 0.203% static drop from the strap ends, at most 1.0%
    scan-check: every chain passed

============================ ============ ============
Figure                       Run 004      Run 005
============================ ============ ============
setup slack, func ss         0.448 ns     0.448 ns
setup slack, shift ss        1.542 ns     1.542 ns
hold slack, ff               0.135 ns     0.135 ns
mean clock arrival, ss       3.121 ns     3.121 ns
placed cells                 39,384       39,384
die area                     3,387,311    3,387,311 um2
verdict                      PASS         PASS
============================ ============ ============

The rtl check proved 17,344 of 18,404 compare points and rests on 20,000 random cycles for the other 1,060, mostly multiplier partial products: 720 in the filter slices, 140 in the adder trees, 187 in the autocorrelators and 13 in the CORDICs' registers. Magic's full rule deck was not run, and figures on paths through the SRAMs are estimates.
