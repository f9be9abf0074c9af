===========================================
Run 008: sign-off of the 2:1 floorplan
===========================================

Run 007's layout was rebuilt with the SRAM's typical hold checks restored in the constraints (commit e90672e), which changes the flow's hold repair and so the layout a little, and judged by a full sign-off run with ``--record`` on commit 70e0968, with the constraints, the pending row and the new views not yet committed. It took 14 minutes. ``runs/signoff.csv`` holds its figures, and ``signoff/excerpts/run-008.txt`` the report's verdict lines, main figures and the own checks.

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  sdc          23 of 23 items passed, 224 s
    PASS  drc          3 of 3 items passed, 843 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS hsp: 30 passed; not applicable: frozen, levels, faults, record

============================ ============ ============ ============
Figure                       Run 005      Run 007      Run 008
============================ ============ ============ ============
die                          2930.2 x     2575.84 x    2575.84 x
                             1156.0 um    1317.92 um   1317.92 um
aspect                       2.53:1       1.95:1       1.95:1
die area (um2)               3,387,311    3,394,751    3,394,751
utilization at placement     46.1%        46.9%        46.9%
global-route overflow        15           4            1
setup slack, func ss         0.448 ns     0.435 ns     0.451 ns
setup slack, shift ss        1.542 ns     n/a          1.949 ns
hold slack, ff               0.135 ns     0.124 ns     0.120 ns
mean clock arrival, ss       3.121 ns     2.948 ns     2.963 ns
latest register, ss          3.328 ns     3.164 ns     3.166 ns
static drop                  0.203%       n/a          0.236%
placed cells                 39,384       n/a          39,331
verdict                      PASS         FAIL (sdc)   PASS
============================ ============ ============ ============

The ECO stage found nothing to repair on the routed database (setup +0.153 ns, hold +0.131 ns on its own extraction at both corners) and changed nothing. The own checks passed on this layout (clock insertion 3.166 ns at the latest register, port skew 0.055 ns, clock cells, outline 1.95:1, utilization 46.9% at placement and 49.9% final, drop sources, SRAM hold +0.227 ns against a zero requirement, the four-state reset check and the scan shift through all eight chains), as did every self-test, the hand-off view checks and the integration check of the released views.

Global routing ended one track over the adjusted capacity on one edge with free tracks, and detailed routing was started there (see run 006). The router and the kit's deck then found no marker. The rtl check proved 17,347 of 18,404 compare points and rests on 20,000 random cycles for the other 1,057. Magic's full rule deck was not run, and figures on paths through the SRAMs are estimates.
