=====================================================
Run 023: extra benches, CORDIC assertion, test top
=====================================================

Release 1.5 closes verification and integration items on the layouts of release 1.4, which stay as they were. This record holds the runs that decided each item, on commits b34a849 to 55da692 and the working tree before each commit.

CORDIC assertion
================

``cordic_starts_apart`` in ``rtl/hsp.sv`` states F31's condition, that the two bands never start a rotation in the same cycle. Synthesis ignores it. We synthesized the three netlists before and after the change and compared them byte for byte:

=================================== ============================== =========
Netlist                             sha256 (first 12)              Equal
=================================== ============================== =========
main block at 10.0 ns               e422df80f6c8 (37,128 cells)    yes
derivative at 12.5 ns               c67b384697ba                   yes
IHP reference                       03c04162cc33 (45,480 cells)    yes
=================================== ============================== =========

The assertion never fired in the locked bench at 12.5 and 10.0 ns (twelve runs each, the workload among them), on the derivative, or in the extra benches of both blocks. The sign-off command's ``design`` check passes with it, and ``coverage`` and ``mutants`` draw the same mutants as before. On a copy of the RTL whose fundamental retune takes the harmonic band's zone end (``.zone_end (h_zone_end)`` in ``u_f_retune``), the sign-off command's bench failed every run on the assertion:

::

    PASS  design       14 of 14 items passed, 1 s
    FAIL  bench        0 of 12 items passed, 47 s
            fail run/test=registers: %Error: hsp.sv:651: Assertion failed in hsp_tb.dut.cordic_starts_apart: 'assert' failed.

The project's simulator fails the same way on the same edit, which ``make bench-selftest`` keeps as case ``bench_rtl_cordic_starts_meet`` (22 of 22 cases failed as they should).

Extra benches
=============

``tests/main/hsp_main_tb.sv`` is the main block's own bench, in both grades' configurations. Each sweep holds its reset for 320 ns, the specification's minimum, and steps it one ``clk`` cycle at a time over every core cycle of a ring transfer. The transfer is measured in the same run for each kind of access, from the cycle of the ``ring_clk`` edge that takes byte 0 to the first edge at which a probe frame finds the access over.

============================ =============== ===============
Transfer, core cycles        12.5 ns         10.0 ns
============================ =============== ===============
library write or read        46              57
``ZONE`` write or read       42 to 43        49
============================ =============== ===============

Every sweep reached every cycle of every kind at both periods (for example "HLIB write 57 of 57 ... ZONE read 49 of 49" at 10.0 ns), where the locked bench reaches 45 of about 56 at 10.0 ns. Run times in the sign-off simulator:

================== ============ ============ ==========================================================
Run                12.5 ns      10.0 ns      What it checks
================== ============ ============ ==========================================================
``ring_sweep``     2.1 to 2.3 s 2.1 to 2.7 s 396 points (462), 66,066 and 66,000 words compared
``core_sweep``     2.0 to 2.7 s 1.8 to 2.6 s 324 points (390), 120 reset refusals (150)
``both_sweep``     2.7 to 2.8 s 2.0 to 2.8 s 324 points (390)
``library_alias``  0.1 to 0.2 s 0.1 to 0.2 s words k and k - 8 of the sets in use, 246 and 74 bursts
``midline``        1.4 to 2.3 s 1.3 to 1.6 s 226 core resets cut into lines, 33,645 words, 2,190 estimates
================== ============ ============ ==========================================================

The derivative's bench now measures its transfer the same way (46 of 46 cycles in the core, ring and new ``both_reset`` sweeps) and has the ``midline`` run too. The self-tests fail as they should: ``extra_bench_sweep_step_two`` and ``extra_bench_library_alias`` on the main block, ``extra_bench_compact_sweep_step_two`` and ``extra_bench_unstored_lands_low`` on the derivative.

Mutants
=======

``signoff run --only lock,design,bench,coverage,mutants`` with the extra benches:

================ ============== ============== =====================================================
Configuration    All modules    Control        Survivors
================ ============== ============== =====================================================
``hsp``          28 of 30       19 of 20       11, 31, 91
``hsp_100``      28 of 30       19 of 20       11, 31, 91
``hsp_compact``  28 of 30       19 of 20       11, 32, 91
================ ============== ============== =====================================================

Mutant 98 (``u_h_lib.ram_addr[3]`` stuck at 0) is caught by ``library_alias`` on the main block, also with its read-backs removed (a filtered word differs). The survivors are ``u_combine.cmb_zone_last`` never reset (11), ``u_f_acorr.trail`` never reset (31, 32 on the derivative) and the inverted valid in ``iq_line_start``'s fundamental term (91). Each changes no port in any sequence that the specification allows, for the reasons in F44, so they are listed as equivalent. The sequences tried were the ``midline`` run and the three reset sweeps of each block. Coverage stays at 100% of lines and 99.7% of branches.

Shift models
============

``make views-checks`` and ``make compact-views-checks`` on the layouts of release 1.4 wrote and compared the new shift models. No layout stage ran again, and the functional views and abstracts came out byte-identical to the committed ones.

================ =================== =========================================================
Block            Largest difference  Where
================ =================== =========================================================
``hsp``          8.2 ps              early clock-to-output of ``scan_out[1]`` at ss
``hsp_compact``  6.3 ps              late clock-to-output of ``scan_out[7]`` at ss (optimistic)
================ =================== =========================================================

Every ``scan_in`` has setup and hold and every ``scan_out`` late and early clock-to-output on its own clock in all four shift models. ``signoff run --only rebuilt`` passed 6 of 6 items in all three configurations with the shift models in ``views/``.

Test top
========

The first version of the new top put a ``buf_2`` repeater under each receiving pin and a second ``buf_2`` where the link turned into the strip, because the router left the links that ran a millimetre round a copy across the copies (9,741 tracks over). It routed clean, but a new slew and load check found about 155 violations per top at ss: the long leg (up to 3.5 mm of thin metal) brought up to 2.87 ns to the repeater's input, and the copies' south outputs drove up to 0.339 pF. A ``buf_8`` in the turn left 1 slew and 5 load violations, the loads all at the copies' own ``scan_out`` pins. The final top has a ``buf_4`` under each south output, a ``buf_4`` turn at the end of the sending copy's channel row and another at the end of the receiving copy's row, and the repeater under the receiving pin, with strips of 80 um. It has no slew or load violation at either corner (F46).

Before the repeaters and rows, the routed tops had six ring-link nets over the antenna ratio in each block and the four ``rf_data[4]`` nets in the main block, whose pin is at the side-area limit of met3 in the abstract (400.004). After them no net is over the ratio, with 28 diodes (main block) and 25 (derivative). A bare ring link into ``ring_in_valid`` of copy 3 passes the antenna check once diodes stand beside its pin, so the self-test catches it by the link rule.

Figures on the views of this release (``make integration-check`` and ``make compact-integration-check``, ``INTEGRATION_VIEWS=views``, 4 threads, 10.6 and 12.0 s with their self-tests):

======================================= ======================= ======================= =======================
Check                                   ``hsp`` 80 MHz          ``hsp`` 100 MHz         ``hsp_compact``
======================================= ======================= ======================= =======================
worst setup at a budget, ss             +3.973 ns               +1.473 ns               +3.746 ns
worst hold at a budget, ff              +0.202 ns               +0.202 ns               +0.024 ns (``rf_data[4]``)
scan pins timed, ss and ff              128 and 128 of 128      same                    128 and 128 of 128
worst scan hold, ff                     +0.108 ns               same                    +0.098 ns
scan link setup and hold, ff            +36.796 / +1.381 ns     same                    +37.100 / +1.305 ns
slew and load violations                0                       0                       0
antenna nets over the ratio             0                       0                       0
======================================= ======================= ======================= =======================

Derivative's input hold
=======================

The derivative's worst hold at ff in the test top is at ``rf_data[4]``, +0.024 ns (+0.026 ns with the direct links of release 1.4). We compared the path with the main block's at the same pin:

====================================== ===================================== ====================================
At ``rf_data[4]``, ff                  ``hsp``                               ``hsp_compact``
====================================== ===================================== ====================================
pin load in the model                  5.6 fF                                92.0 fF
slew at the pin (rise)                 0.052 ns                              0.366 ns
model's hold arc                       0.723 ns                              0.944 ns
earliest inner arrival of ``clk``      1.023 ns                              1.028 ns
port buffer                            ``dlygate4sd3_1`` at x = 29 um        ``buf_1`` at x = 601.7 um
====================================== ===================================== ====================================

The top's side is nearly the same for both. The derivative's west edge faces the line buffer's macros, so its ``rf_*`` port buffers stand at the west end of the band, about 600 um from the pins, and the hold repair made none of them a delay cell. In the main block 16 port buffers of ``rf_*`` are ``dlygate4sd3_1`` beside the pins. The model's larger hold arc is about such a cell's delay. Both blocks meet every budget in sign-off and in the test top, so this is no fault and the layout stays as released (F45, integration notes).

The pending row, tried again
============================

``signoff run --only sdc`` of a copy of ``signoff/hsp.toml`` whose functional SDC adds the fast corner's early check derate of 0.61 on the SRAM, on the main block's layout, failed as in runs 007, 018 and 020::

    FAIL  sdc          22 of 23 items passed, 122 s
            fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 39%

The row stays, and the own SRAM hold check stands in.


Not run or not checked
======================

- The change of ``scan_en`` between shift and capture is timed neither in the block nor at the copies' pins.
- The diode count depends on the router's repair, which adds some diodes of its own during detailed routing.
- The sweeps measure each transfer once, at the run's one clock phase and without a burst in the way. The ring sweep runs 16 cycles past it to take in burst waits, but the coverage rule binds only to the measured end.
