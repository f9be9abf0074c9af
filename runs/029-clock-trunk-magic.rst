==============================================================
Run 029: the clock trunk, the tiled check's reach, Magic timed
==============================================================

Run 029 fixes the derivative's clock insertion at its cause, renews the record on both new layouts, corrects the tiled Magic check's margin and measures the sign-off command's own Magic run. ``signoff/excerpts/run-029.txt`` holds the report lines.

Clock insertion
===============

Release 1.6's derivative put its latest register at 3.714 ns at ss (``make clock-path`` on its layout):

::

    port clk, wire to the root            0.165   the root 218 um up the clock gap
    clkbuf_0_clk      clkbuf_16  711 218  0.427   0.592
    clkbuf_1_0_0_clk  clkbuf_8  1164 607  0.468   1.077
    clkbuf_2_1__f_clk clkbuf_16 1204 685  0.497   1.576
    ... two leaf levels, the gate u_f_fir.u_partial_gate, two buffers behind it
    latest register u_f_fir.u_tree.partial[0][12]  3.714 ns; earliest register 3.501 ns

The tree is balanced to its latest branch, so every register waited for a trunk that was 0.35 ns slower to its second level than release 1.5's: a long port wire, a ``clkbuf_8`` at the first branch and a ``clkbuf_16`` driving 0.177 pF below it. Three ideas were judged at the clock-tree stage and at global routing, on copies of the placed databases, with wires estimated from placement (latest register, ns):

======================================================= ============= ============= ====================
Trial                                                   ``hsp``       derivative    Global route
======================================================= ============= ============= ====================
release 1.6's tree                                      3.381         3.651         no overflow
two rows cleared at each clock pin before the tree      3.962         3.651         no overflow
the same, and ``clkbuf_16`` between root and leaves     not run       3.242         no overflow
``clkbuf_16`` between root and leaves (taken)           3.347         3.245         no overflow
======================================================= ============= ============= ====================

Clearing rows left the derivative's tree exactly as it was, since the builder places its root by the tree's own shape, and the legalization that it needed (187 um of displacement in all) rebuilt the main block's tree 0.58 ns later. The ``clkbuf_16`` trunk (``-tree_buf``) put the root at the pin in both blocks and took the derivative's tree 0.41 ns earlier at the clock-tree stage (``CTS-0901`` latency 2.93 to 3.09 ns, against 3.22 to 3.47 ns). Both blocks were then built again from the same netlists (byte-identical to release 1.6's) with that setting alone changed:

======================================= ====================== ======================
Own insertion check at ss               ``hsp``                ``hsp_compact``
======================================= ====================== ======================
latest register, release 1.6            3.443 ns               3.714 ns (miss)
latest register, first build of 1.7     3.394 ns               3.316 ns
mean over the flip-flops                3.123 ns               3.051 ns
clock cells (clkbuf_16 / _8 / _4)       381 / 66 / 19          453 / 114 / 25
release 1.6's clock cells               338 / 108 / 42         392 / 118 / 50
spare flip-flop on the latest leaf      +0.021 ns              +0.014 ns
======================================= ====================== ======================

The plan (section Clock tree, Tree of release 1.7) gives both latest paths stage by stage. The last row puts the spare ``dfrtp`` nearest to the latest register on that register's leaf and takes the change of its arrival from placement estimates before and after (``make clock-path``).

Output drivers
==============

On the first layouts with the new trunk the derivative's integration check failed on four of its top's nets:

::

    FAIL antenna: net ring_in_data_1_send[5] breaks the antenna rule at u_ring_in_data_1_send_5/A
        met4 side area ratio 2782.71, required 2778.20 (with the copy's drain diffusion of 0.4455 um2)
    [WARNING GRT-0243] Unable to repair antennas on 4 net(s), ring_in_data_1_send[5] among them.

The copy's ``ring_out_data[5]`` carried 688 um2 of met4 side area inside the block behind a ``buf_2``; release 1.6 had a ``buf_4`` there, which the repair after the tree had given it and this one did not. The side area is the block's own, so the top's wire adds almost nothing, and a repair pass after detailed routing (tried in a copy of the check) could not place a diode either. The ECO stage now gives every output that a buffer smaller than ``buf_4`` drives a ``buf_4`` (F67): 28 outputs in the main block, 59 in the derivative, the scan ports' own buffers left; only their nets were routed again (62 and 126), and the stage found nothing else to repair. Both integration checks then passed (13 diodes in the derivative's top, 25 in the main block's). The derivative's latest register moved from 3.316 to 3.314 ns; the main block's stayed at 3.394 ns.

Record
======

``signoff run CONFIG --record`` with every check but ``drc`` (``--only`` with the other 31) passed in the three configurations (30, 30 and 29 passed) on the layouts with the new trunk (commit 89b5e47), and again after the output drivers (commit ae1cda8), which renewed ``runs/signoff.csv``. Against release 1.6's record:

=============== ================== ================ ==================
Figure          ``hsp``            ``hsp_100``      ``hsp_compact``
=============== ================== ================ ==================
setup at ss     +2.651 to +2.792   +0.628 to +0.339 +0.814 to +0.896
hold at ff      +0.111 to +0.094   +0.111 to +0.094 +0.126 to +0.122
power (mW)      36.731 to 36.747   41.789 to 41.808 31.839 to 32.848
cell area (um2) 412,842 to 404,455 same layout      392,021 to 397,596
wire (m)        1.796 to 1.798     same layout      1.578 to 1.576
=============== ================== ================ ==================

Every figure moves with the trees: the repair after the tree and after global routing works on new clock arrivals. The main block's cell area falls because release 1.6's repair after global routing had resized 5,263 cells for the 10.0 ns build and this one needed none; the derivative's rises with the larger trunk, and its power by 1.0 mW (clock part 5.801 mW). The output drivers added 75 and 150 um2 and 0.01 mW. The 100 MHz grade's worst path is now ``u_h_fir.res_data[1]`` to ``u_h_acorr.a_high[22]`` (+0.339 ns). Hold stays above zero at every corner and mode.

Tiled Magic check
=================

``flow/magic_reach.py`` reads every rule of Magic's ``drc(full)`` style from the kit's technology file (279 rules), with the reach of the generated layers that the ``cif`` rules test, and was held against Magic's own rule dump (``drc printrules``, same largest distances) and a drawn case for ``LU.2`` (a marker from 15.285 um, none at 10 um). The longest reaches are ``rdl.6`` 19.66 um, ``LU.2``, ``LU.2.1`` and ``LU.3`` 14.915 um and ``rdl.3`` 10.75 um, over the 10 um margin of release 1.6. The block draws no RDL layer, and deep n-well lies only inside the SRAM macros, but the latch-up rules apply to every standard cell row (F66). The margin is now 20 um. The self-tests, on both layouts:

- the reach at a 10 um margin fails (``FAIL magic_reach: longest reach 19.66 um``);
- a met1 line 0.10 um wide centred on the first tile line: both tiles see it, one ``met1.1`` marker is counted; the same two tiles of the unchanged GDS pass;
- 44 tap cells removed from a strip of the band 60 um wide across the third tile line: ``LU.2`` and ``LU.3`` markers;
- the met1 line in the south-west corner, as before.

The SRAM figures of the plan's section Verification were measured with KLayout on the main block's final GDS by a one-off script that is not kept: the macro's drawn metal and wells against its outline, the block's metal inside the outlines, and a space and width check of the block's metal merged with the macro's in a band of 5 um (no violation on met1 to met4).

The sign-off command's Magic run
================================

``make magic-measure`` ran the ``drc`` check alone on the main block's final layout of release 1.6, which was the final layout when the run had to start (release 1.7 changes the clock trunk and the output drivers, and its flattened copy is 0.2% smaller), from a copy of ``signoff/hsp.toml`` with ``patience = 7.5`` alone changed, in its own folder. It started at 14:44 and was watched once a minute by ``flow/magic_watch.py`` (memory from ``/proc``, the read position of the flattened GDS from the open file's offset, which runs ahead of the parse by the read buffer). The first watcher looked for the wrong path and was stopped after three minutes; the command that stopped it matched the make recipe's own shell by its command line and ended that too, so ``make`` reported itself terminated at 14:49, while the sign-off run, its log, its report and the second watcher went on to the end.

The run ended within the session, with no marker:

::

    PASS  drc          3 of 3 items passed, 12646 s
        pass deck: ran 236 KLayout rules, Magic's full rules, density; markers in .../magic-measure/signoff/drc
        note: nothing fails under the pending row hsp*:drc:run in signoff 1.6d: remove the row if its fault is mended
    magic_drc.log: Loading DRC CIF style. / No errors found. / SCRIPT FINISHED

=========== ======== ========= ========== ========================================
Minutes     RSS (MB) Peak (MB) Read (MB)  State
=========== ======== ========= ========== ========================================
2.6         765      765       391.0      reading (74.5%)
30.6        845      845       411.9      reading (78.5%)
60.6        879      879       434.4      reading (82.8%)
90.6        1,090    1,090     447.4      reading (85.2%)
120.6       1,103    1,103     454.7      reading (86.6%)
154.6       3,365    3,365     524.9      read ended, rule check running
208.6       3,365    3,365     524.9      Magic ended: no errors found
=========== ======== ========= ========== ========================================

- Read: 155 minutes for the 525 MB flattened copy. It slowed as it went (0.7 MB a minute in the first half hour, under 0.3 MB a minute near 120 minutes), and the last 14% took the final 34 minutes, while the memory grew from 1.1 to 3.4 GB as Magic built its planes.
- Rules: started at 155 minutes and ended at 209; the whole ``drc`` check took 12,646 s (211 minutes), KLayout's deck and the density deck included.
- Peak memory of Magic: 3,365 MB.
- Markers: none (``No errors found``, ``drc_violations=0``). The six fill datatypes (68 to 72, datatype 28) and layer 14 were unknown to Magic's input style and not read.

The machine ran release 1.7's layouts, their record runs and from 16:24 run 030 beside it (three more Magic runs), so the time is that of a busy machine. At patience 7.5 the time-out is 450 minutes (Magic's base of 60 minutes times patience; an earlier version of this record gave 300), more than twice the measured 211. A ``make signoff`` at that patience would take about four hours with the three Magic runs side by side (three times 3.4 GB of memory, well within the machine's 47 GB). That did not fit in the working session that found it, so the configurations keep patience 2, the row stays in ``signoff/pending`` with these figures, and the run is to be made first in the next session on the released layouts; removing the row rests on it. The measurement holds for release 1.6's main layout only; the derivative and release 1.7's layouts were not run to the end.

Other items
===========

- The pending row on the SRAM's early check derate was tried again on release 1.7's main layout (``--only sdc``, the fast early check derate of 0.61 on the SRAM) and still fails: ``the derate helps, by 39%``.
- The timing views are written one corner a session (``flow/handoff_view.tcl``), so no fast view takes slow delays.
- ``make check-removed-cells`` finds none of the five removed cell patterns in the final netlists and DEFs of both blocks, and fails on a netlist with one ``and2_1`` renamed ``and2_0``.
