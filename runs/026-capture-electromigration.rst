=====================================================
Run 026: capture mode, the reset ECO, current density
=====================================================

Run 026 holds the work of release 1.6 on the working layouts: the new capture mode in the blocks' sign-off and at the copies' pins, the ECO that it called for, and the first current-density check. The layouts are those of release 1.5 up to the ECO stage, rebuilt from the same inputs (the main block at 10.0 ns, the derivative at 12.5 ns). ``signoff/excerpts/run-026.txt`` holds the report lines.

Capture in the block
====================

The first capture SDC cut each test input's launch from one clock toward the other clock's registers, as first planned, and ``signoff run --only crossings,timing`` failed four checks on the main block:

::

    FAIL  constrained  25 of 26 items passed
        fail crossings/capture: clk to ring_clk: no bound on the paths to u_cdc.ack_seen$_DFF_PP0_/RESET_B, ... and 210 more;
             ring_clk to clk: no bound on the paths to u_cdc.ack_toggle$_DFF_PP0_/RESET_B, ... and 7100 more
    FAIL  exceptions   2 of 3 items passed
        fail paths: 2 of 24 exceptions match no path in any mode: set_false_path at constraints/hsp_capture.sdc:123, ...:125
    FAIL  crossings    11 of 12 items passed
        fail other/scan_en: scan_en: matches no crossing that an earlier entry has not taken
    FAIL  slack        66 of 69 items passed
        fail removal/capture/ss_100C_1v60: -0.078443 ns, ring_rst_n to u_ring_rst_sync.sync_stage2$_DFF_PN0_/RESET_B

A cut path has no bound, and a bound of at most one core period cannot hold an 18.0 ns budget (a probe with ``set_max_delay 12.5`` on the cut paths gave -14.65 ns at ``u_ring.ring_wdata[27]/SCE``, where the scan enable tree alone takes 8.4 ns at ss). Every real crossing starts at a register, so the crossing bound now starts at ``all_registers -clock`` of the launching domain, and a test input's launch toward the other clock is timed single-cycle at the two clocks' common edges (+12 ns or more of setup; the hold between the clocks stays cut as for every crossing). ``scan_en`` then has input delays and no exception, so the command takes it as synchronous and its crossing entry matched nothing. It was removed; the resets keep capture's entry of scheme ``other``. ``crossings``, ``constrained``, ``exceptions``, ``sdc`` and ``clocks`` then passed in both blocks.

The slack check still failed at the reset synchronizers' own flip-flops (F51):

========================== ============ ============ ============
Removal in capture         ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
========================== ============ ============ ============
``hsp``, ``ring_rst_n``    -0.078 ns    -0.041 ns    -0.036 ns
``hsp_compact``, ``rst_n`` -0.085 ns    -0.031 ns    -0.021 ns
========================== ============ ============ ============

In test mode each reset reaches its synchronizer's two flip-flops straight from the port buffer (``input258`` and ``load_slew3332`` on the main block, 0.51 ns after the port at ss), while the rest of the tree goes through the bypass multiplexer and a ``buf_12`` (+0.75 ns). The synchronizers sit where the clock arrives late, so the earliest release of the tester's window comes before the removal window closes. The ECO stage now puts a ``dlygate4sd3_1`` ahead of each synchronizer's two reset pins, before anything else that it does:

::

    eco: capture reset: a delay cell ahead of {u_core_rst_sync.sync_stage1$_DFF_PN0_/RESET_B} {u_core_rst_sync.sync_stage2$_DFF_PN0_/RESET_B}
    eco: capture reset: a delay cell ahead of {u_ring_rst_sync.sync_stage1$_DFF_PN0_/RESET_B} {u_ring_rst_sync.sync_stage2$_DFF_PN0_/RESET_B}
    eco: changed: 2 cells added, 0 removed, 0 resized, 0 moved by legalization, 4 nets routed again
    eco: result: clean, router markers 0

A first version set every cell that it found held back to placed after legalization, which freed the fixed tap cells of the short rows too (12,842 lines of the DEF changed). It now frees only the cells that it held. Against release 1.5's final DEF the main block's differs in the two new cells and three filler cells, the derivative's in the two cells and seven fillers. Capture then passed every timing check in both blocks, with these worst paths (``make capture-figures``, ns):

============================================================ =================================== ===================================
Capture, setup or recovery / hold or removal                 ``hsp`` ss ; ff                     ``hsp_compact`` ss ; ff
============================================================ =================================== ===================================
``scan_en`` to scan enables, ``clk``                         +13.542 / +1.550 ; +18.790 / +0.525 +14.253 / +1.517 ; +19.140 / +0.517
``scan_en`` to scan enables, ``ring_clk``                    +13.902 / +4.068 ; +18.862 / +1.396 +13.030 / +3.189 ; +18.688 / +1.074
``scan_en`` to clock gates' ``SCE``                          +12.266 / +1.061 ; +18.303 / +0.307 +13.834 / +2.382 ; +18.903 / +0.808
``rst_n`` recovery / removal, ``clk``                        +16.038 / +1.168 ; +19.555 / +0.429 +16.382 / +0.564 ; +19.656 / +0.217
``ring_rst_n`` recovery / removal                            +18.107 / +0.549 ; +20.341 / +0.188 +17.753 / +0.786 ; +20.210 / +0.259
============================================================ =================================== ===================================

``scan_en`` reaches 5,554 scan enables and 107 clock gates (105 on the derivative) on ``clk`` and 154 scan enables on ``ring_clk``, ``rst_n`` resets 1,408 flip-flops and ``ring_rst_n`` 57. Each reset also reaches the other domain's in-reset synchronizer as data, with at least +0.49 ns of hold at ff.

The capture budgets are not locked, so we checked that the ``sdc`` check holds the capture SDC to the configurations' entries. A copy with ``rf_*`` at 4.0 ns fails (``fail input_delay/capture: rf_data[0], ... [0, 4] ns``), and so does one with ``scan_en`` and both resets at 17.0 ns from both clocks. A copy with the three at 17.0 ns from ``clk`` alone passes, because the check takes a port's largest delay over its clocks: a budget of a test input against one clock is held by nothing but the reviewed SDC (listed as open).

Record
======

``signoff run CONFIG --record`` with every check but ``drc`` and ``lvs`` (29 passed on each grade of the main block, 28 on the derivative) renewed ``runs/signoff.csv``. Capture adds its endpoints (timed endpoints 27,074 to 46,433 on the main block, 26,900 to 46,169 on the derivative) and five exceptions (17 to 22; excepted endpoints 4,250 to 12,178 and 4,254 to 12,180). The delay cells add 20 um2 of cell area and 40 um (main) and 10 um (derivative) of wire. Slacks, power, cells and areas are unchanged.

Current density
===============

``make check-em`` (plan, section Current density) ran the power and drop analysis at ff in a copy of ``hsp_100`` and of ``hsp_compact`` that differs in ``[power] corner`` alone. Its first version took two edges in every cycle for every net, as for a clock, and failed on 11 nets of the main block and 4 of the derivative (up to 1.308 on ``net662``, the ring reset after its multiplexer; 7 and 3 in the ``scan_en`` tree; ``net171`` at 1.065). Other nets are now taken at one edge a cycle, the most that a register output makes, and both blocks pass:

============== ================================== =========================
Worst of limit ``hsp`` at 100 MHz                 ``hsp_compact`` at 80 MHz
============== ================================== =========================
grid wires     0.194 (met1 rail)                  0.116 (met1 rail)
grid vias      0.527 (via4 at a feed)             0.517 (via4 at a feed)
macro pins     0.150                              0.116
clock nets     0.869 (``clknet_0__00568_``, met2) 0.752 (met2)
other nets     0.925 (``net662``, met2)           0.875 (``net1818``, met2)
============== ================================== =========================

The limits are the LEF's at 90 C times 0.680 for 100 C (Black's equation, 0.9 eV), and the grid and macro-pin figures rest on the SRAM's fixed 2.0 mW, so all are estimates. The self-test failed on a met5 segment at 50 mA, on a clock root net with 2 pF of wire and on a run without ``VGND.current.csv``.

Capture at the copies' pins
===========================

Capture models (``views/*_capture.lib``) and the capture part of the integration check were built on release 1.5's layouts first. There the check failed at the resets' removal, all 48 checks timed: ``ring_rst_n`` at -0.239 ns (ss) and -0.126 ns (ff) on ``hsp``, and on ``hsp_compact`` ``rst_n`` at -0.099 / -0.045 and ``ring_rst_n`` at -0.177 / -0.110 ns. The copies' pins are harder than the block's own figure because the top counts the budget at the pin and gives no credit for the ``buf_2`` driver that the block's SDC puts before it (0.344 ns into ``ring_rst_n``'s 65 fF at ss). The first test top fed the shared test inputs through one chain of taps and broke 8 slew and 2 load limits at ss, so a drop cell beside each tap now drives the channel wire (F57).

After the ECO, ``make handoff`` rebuilt the models of both blocks (abstracts unchanged), and ``make integration-check`` passed in all three modes on them (``INTEGRATION_VIEWS=views``):

========================================= =================================== ===================================
Capture at the copies' pins               ``hsp`` ss ; ff                     ``hsp_compact`` ss ; ff
========================================= =================================== ===================================
``scan_en``, ``clk``: setup / hold        +12.160 / +1.030 ; +18.344 / +0.289 +13.774 / +1.490 ; +18.945 / +0.488
``scan_en``, ``ring_clk``: setup / hold   +13.623 / +4.136 ; +18.798 / +1.394 +12.818 / +3.214 ; +18.671 / +1.057
``rst_n``, ``clk``: recovery / removal    +15.005 / +1.205 ; +19.419 / +0.433 +14.580 / +0.574 ; +19.278 / +0.202
``ring_rst_n``, ``ring_clk``: rec. / rem. +18.076 / +0.395 ; +20.368 / +0.100 +18.117 / +0.360 ; +20.397 / +0.074
========================================= =================================== ===================================

The figures are the same at both grades of the main block. ``make views-checks`` and its compact form passed on the rebuilt views.

SRAM hold derate
================

The pending row on the SRAM's early check derate was tried again on the main block's layout with the ECO (a copy of the functional SDC that sets ``-early 0.61 -cell_check`` on the SRAM at the fast corner, ``--only sdc``), and the command still fails it: ``fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate helps, by 39%``.

Not run here
============

Magic's rules and the full sign-off of the three configurations are in run 027.
