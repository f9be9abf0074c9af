===================================
Run 004: clean rebuild and sign-off
===================================

``make signoff`` was run from an empty layout folder: synthesis, the whole flow to GDS, the full
sign-off run and our own checks, in 16 minutes on 8 threads. This time the kit's density rules
were run on the metal fill too.

The layout came out the same as in run 003, to the last figure, and sign-off passed every check.
The gatesim failure of run 003 had been mended in the bench in the meantime: the reset sweep now writes its library words before it reads them, since gate-level runs start the memories with random contents. The record
check compared the run with the figures that run 003 wrote into the record file::

    PASS  drc          3 of 3 items passed, 800 s
            note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

============================ ============ ============
Figure                       Run 003      Run 004
============================ ============ ============
setup slack, func ss         0.448 ns     0.448 ns
hold slack, ff               0.135 ns     0.135 ns
mean clock arrival, ss       3.121 ns     3.121 ns
cell area                    415,756 um2  415,756 um2
density rules                not run      passed
gatesim                      4 failed     passed
verdict                      FAIL         PASS
============================ ============ ============

The density deck only bounds each metal from above over the whole die, so the fill itself is not
held to a minimum. Magic's full rule deck was not run. Figures on paths through the SRAMs rest on
the derated typical view and are estimates.
