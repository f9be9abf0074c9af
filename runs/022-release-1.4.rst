=================================================
Run 022: release runs of the three configurations
=================================================

``signoff run --release`` of ``signoff/hsp.toml``, ``signoff/hsp_100.toml`` and ``signoff/hsp_compact.toml`` on the build of run 021 (clean clone of commit f6fa7b3, moved beside the specification's lock so that ``lock`` compares it), side by side at 5 threads each:

::

    SIGNOFF PASS hsp: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hsp_100: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hsp_compact: 31 passed; not applicable: frozen, levels, faults

Nothing was open in any of them: the project's pending row (the SRAM hold derate) matches no failing item, ``lock`` passed, and ``record`` found every figure equal to the rows that run 021 wrote. ``signoff/excerpts/run-022-release.txt`` holds every check's line.

Hand-off checks on the same build
=================================

=============================================== ======================= ======================= ====================================
Check                                           ``hsp``                 ``hsp_compact``         Self-test
=============================================== ======================= ======================= ====================================
``make views-checks`` (repeat, SDC, model,      pass; models within     pass; models within     each failed on its bad input
SRAM estimate)                                  2.5 ps at tt            3.2 ps at tt
reset recovery arcs at ss, optimistic by        1.28 / 2.98 ns          1.43 / 2.97 ns
(``ring_rst_n`` / ``rst_n``)
integration check, four copies, on ``views/``   80 and 100 MHz: pass    80 MHz: pass            ``pin_track`` and ``budget``
worst setup at ss (80 MHz)                      +3.973 ns (``iq_data``) +3.747 ns (``ds_data``)
worst hold at ff                                +0.113 ns               +0.026 ns (``rf_data``)
pins on track, reached, router violations       432, 940, 0             432, 940, 0
=============================================== ======================= ======================= ====================================

The models' largest differences at ss and ff were within 7.4 ps (main block, as in release 1.3) and 5.2 ps (derivative) of the blocks' own timing.
