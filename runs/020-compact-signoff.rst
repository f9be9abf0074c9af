====================================================
Run 020: the compact derivative signed off, hand-off
====================================================

The layout of commit 3fba7a9 (pins on the die's edge, cells spread to 48%; run 019) was signed off in full in the working folder on 2026-12-23, before its views were committed, then handed off, with the views checked and placed four times in the integration check. The pending row was tried again on the same layout.

::

    SIGNOFF FAIL hsp_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record failed only because ``runs/signoff.csv`` had no row for the derivative; the rebuilt views were not yet listed. Both came with the release build (run 021).

Figures
=======

=========================== ===================== ====================== =====================================
Figure                      hsp_compact (run 020) hsp (run 017, 80 MHz)  Note
=========================== ===================== ====================== =====================================
setup at ss, func / shift   +1.341 / +3.687 ns    +2.328 / +4.016 ns     the main block is built at 10.0 ns
hold at ff, func / shift    +0.131 / +0.122 ns    +0.131 / +0.131 ns     ss +0.444 ns
power over the pairs (tt)   31.946 mW             37.075 mW              window 474,200 to 884,100 ns in both
macros                      13.283 mW             17.319 mW              six macros, 12.0 mW of it fixed
sequential                  6.912 mW              6.882 mW
clock                       4.832 mW              4.953 mW
combinational               6.918 mW              7.922 mW
energy per input sample     799.2 pJ              927.5 pJ               16,384 samples in the window
clock latency (mean, ss)    3.001 ns              2.980 ns               own check: latest 3.276 ns
clock-pin slew (tt)         87.0 ps               91.9 ps
static IR drop              0.177%                0.185%
placed cells                35,753                40,496                 32,629 synthesized (37,128)
cell area                   399,630 um2           417,357 um2
wire length                 1,549,605 um          1,844,030 um
die area                    2,928,200 um2         3,394,751 um2          -13.7%
mutants                     28 of 30, 19 of 20    28 of 30, 18 of 20
coverage                    100% / 99.7%          100% / 99.7%           lines / branches
=========================== ===================== ====================== =====================================

Of the main block's four surviving mutants, ``u_h_lib.ram_addr[3]`` stuck at 0 is caught on the derivative, where that bit tells stored from unstored words and the extra bench reads both. The other three survive on both.

Hand-off and integration
========================

``make compact-handoff``, ``make compact-views-checks`` and ``make compact-integration-check`` with their self-tests, on this layout:

- The views carry the cell name ``hsp_compact`` (netlist, DEF, SPEF, SDCs, LEF, GDS top and fill cell, Liberty cell and library). The main block's ``make handoff`` gave the same bytes in all 22 files as before the change, equal to ``views/``.
- Repeated build: 16 files equal. Hand-off SDCs against the project SDCs on the renamed netlist: worst setup at ss in the functional mode +1.218 ns under both. Models within 5.2 ps of the block; reset recovery arcs optimistic by 2.97 ns (``rst_n``) and 1.43 ns (``ring_rst_n``) at ss. SRAM estimate: no figure changes.
- Four copies: 432 pins on track, 940 pins and ports reached, 0 router violations; worst budget setup +3.747 ns at ss, worst hold +0.026 ns at ff (``rf_data[4]``), ring links +28.372 ns setup and +1.235 ns hold or more.
- Every self-test failed on its bad input.

The pending row, tried again
============================

``signoff run --only sdc`` of a copy of the derivative's configuration whose functional SDC adds the fast corner's early check derate of 0.61 on the SRAM failed as before::

    fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 39%

so the row stays, and the own SRAM hold check stands in (+0.099 ns at ff in both modes on this layout).
