=========================
Run 018: release 1.3
=========================

On the build of run 017 (a clean clone of commit ce77601, built once by ``make signoff`` from an empty build folder), with the record of run 017 in place, ``signoff run --release`` was run for each configuration (the command takes ``--release`` and ``--record`` only in runs of their own)::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS hsp: 32 passed; not applicable: levels, faults
    PASS  record       18 of 18 items passed
    SIGNOFF PASS hsp_100: 32 passed; not applicable: levels, faults

Nothing was open in either: the project's pending row (the SRAM hold derate) matches no failing item. The two release runs overlapped in time for about 20 minutes (6 threads each). ``signoff/excerpts/run-018-release.txt`` holds every check's line.

The pending row, tried again
============================

On the same build, ``signoff run --only sdc`` of the 100 MHz configuration, with a copy of the functional SDC that adds the fast corner's early check derate of 0.61 on the SRAM, failed as before::

    fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 39%

so the row stays, and the own SRAM hold check stands in (+0.203 ns at ff in both modes, run 017).

Not run
=======

The release clone ran no CI; CI was run in a fresh clone with an empty HOME (README, section Closed).
