=========================
Run 015: release 1.2
=========================

Release 1.2 was rebuilt from a clean clone of commit a96c34f (the views renewed from run 014) with an empty build folder, by ``make signoff SIGNOFF_FLAGS="--release --record"`` on 8 threads. Synthesis, the layout, the hand-off views and every own check with its self-test ran and passed, and the final DEF is byte-identical to that of run 014. The sign-off step itself stopped at once, since the command takes ``--release`` and ``--record`` only in runs of their own::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Both were therefore run on that build, one after the other.

Record
======

``signoff run signoff/hsp.toml --record``, which renewed ``runs/signoff.csv`` (commit dd7500a)::

    PASS  frozen       4 of 4 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed, 1563 s
    SIGNOFF PASS hsp: 31 passed; not applicable: levels, faults, record

Every figure equals run 014's (``signoff/excerpts/run-015.txt``). The record moved against release 1.1 as follows.

==================== ============ ============ =========================================
Figure               1.1          1.2          Why
==================== ============ ============ =========================================
power_mw             56.3954      35.9693      window of the line pairs; gated macros and registers
setup_slack_ns       +0.451009    +0.67891     new layout
hold_slack_ns        +0.120091    +0.114365    new layout
synth_cells          36,193       35,985       gates in place of enable muxes
cell_area_um2        414,555      415,741      spares, clkbuf_4 leaves
wire_length_um       1,839,230    1,786,990    new layout
timed_endpoints      28,896       28,042       register groups behind gates
excepted_endpoints   4,266        4,248
==================== ============ ============ =========================================

Release
=======

``signoff run signoff/hsp.toml --release`` on the same build, after the record was committed (commit dd7500a)::

    PASS  record       18 of 18 items passed
    PASS  frozen       4 of 4 items passed
    SIGNOFF PASS hsp: 32 passed; not applicable: levels, faults

Nothing was open: the project's own pending row (the SRAM hold derate) matches no failing item of the command.

Not run
=======

The release clone ran no CI; CI was run in a fresh clone of commit 8107827 with an empty HOME and passed its 8 steps in 11.4 minutes.
