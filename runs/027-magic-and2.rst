=====================================================
Run 027: Magic's rules and the layouts without and2_0
=====================================================

Run 027 turned on Magic's full rules (``magic = true`` under ``[decks]``) on the layouts of run 026 and built both layouts again when they found a fault. ``signoff/excerpts/run-027.txt`` holds the report lines.

The sign-off command's Magic run
================================

With the standard cells streamed from the kit's own layouts, ``signoff run --only drc,lvs`` ended in an error on both blocks, with ``lvs`` passing (546 and 500 s):

::

    ERROR drc          2 of 3 items passed, 7422 s
        error run: magic had not finished after 120 minutes (patience = 3 triples every time-out)
    ERROR drc          2 of 3 items passed, 7389 s     (hsp_compact)

The command writes a flattened copy of the layout for Magic (529 MB and 7.55 million shapes on the main block) and reads it in one Magic process. Magic reads such a file ever more slowly: at the time-out it had read 86% of it, at 0.32 MB a minute, so the read alone would need about four more hours. The read time of square windows cut from it grew with about the square of their area (51 s for 250 um, 640 s for 500 um). No setting of ours changes that run, so the item stands in ``signoff/pending`` with a ``tool:`` row, and ``patience`` stays 2.

Tiled run of the same rules
===========================

``make check-magic-tiles`` (``flow/magic_tiles.py``) flattens the final GDS, keeps each SRAM macro as the pin shapes of its LEF, as the command's decks take the kit's macros as black boxes, cuts 91 tiles of 200 um with 10 um margins and runs Magic's ``drc(full)`` style on each. A marker counts for the tile whose inner square holds its centre. About 30 minutes of one core for a block, 8 minutes on four.

=========================================== ============== ============================
GDS                                         ``hsp``        ``hsp_compact``
=========================================== ============== ============================
release 1.5, the flow's copies of the cells 6 ``licon.8a`` 1 ``licon.8a`` (a first tiled probe of the command's flattened copy)
the same layout, the kit's cells            0              0
release 1.6 (no ``and2_0``, kit's cells)    0              0
=========================================== ============== ============================

The markers of the flow's copies lie in ``buf_16`` and ``a2111oi_0`` cells. The self-test adds a met1 line 0.10 um wide in the south-west corner and fails with ``met1.1``.

and2_0
======

With the kit's cells KLayout's deck, which passed before, found ``npc.2`` at 5 places in the main block and 3 in the derivative: the kit's ``and2_0`` puts its npc shape 0.16 um from a neighbouring ``o21ai_0``, ``o21ai_1`` or ``buf_1``, where the flow's copy of the cell does not. The library set-up removes ``and2_0`` and synthesis leaves it out (F59), so both layouts were built again from new netlists:

====================== ====================== ======================
Figure                 ``hsp``                ``hsp_compact``
====================== ====================== ======================
synthesized cells      37,128 -> 36,340       32,629 -> 32,627
cell area              417,377 -> 412,840     399,650 -> 392,020
wire length, um        1,844,070 -> 1,795,900 1,549,620 -> 1,578,000
setup at ss (func)     +2.328 -> +2.651 ns    +1.341 -> +0.814 ns
setup at ss, 100 MHz   +0.466 -> +0.628 ns
hold at ff             +0.131 -> +0.111 ns    +0.122 -> +0.126 ns
power (tt, line pairs) 37.075 -> 36.731 mW    31.946 -> 31.839 mW
power at 100 MHz       42.218 -> 41.789 mW
====================== ====================== ======================

The ECO stage found the main block's core synchronizer's two reset pins on two nets and put a delay cell on each (3 cells in all); its first version, which took both pins on one net, stopped with ODB-1200. Synthesis did not follow the change of its cell list at first, because the netlist did not depend on the synthesis settings; it does now.

On the new layouts ``signoff run --record`` with every check but ``drc`` and ``lvs`` passed in the three configurations (29, 29 and 28 passed) and renewed ``runs/signoff.csv``. KLayout's deck and LVS passed on the main block (a copy of the configuration with ``magic = false``, ``--only drc,lvs``: 699 and 843 s), and the tiled Magic run found no marker on either block.
