===========================================================
Run 021: sign-off of release 1.4, both blocks from one make
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit f6fa7b3, with an empty build folder, on 8 threads: both layouts (the main block at 10.0 ns, the compact derivative at 12.5 ns) and their hand-off views, the sign-off command in the three configurations one after the other with ``--record``, and every own check with its self-test on both layouts, the derivative's extra bench and its self-test included. The make ended with status 0. ``signoff/excerpts/run-021.txt`` holds the verdict lines, the figures and the own checks.

::

    SIGNOFF PASS hsp: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS hsp_100: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS hsp_compact: 29 passed; not applicable: lock, frozen, levels, faults, record

The clone stood outside the folder that holds the specification's lock, so ``lock`` had nothing to compare here; the release runs on the same build compared it (run 022). ``record`` wrote the figures: the main block's rows came out equal to run 017's, digit for digit, and the derivative's rows are new.

- The main block: every figure of both configurations equals run 017 (setup +2.328 ns at 80 MHz and +0.466 ns at 100 MHz, hold +0.131 ns, power 37.075 and 42.218 mW, 37,128 synthesized cells), and ``rebuilt`` found the committed views equal to the fresh hand-off.
- The derivative: every figure equals run 020 (setup +1.341 ns, hold +0.122 ns, power 31.946 mW, 32,629 synthesized cells, die 2,928,200 um2), and ``rebuilt`` found ``views/hsp_compact*`` equal to the fresh hand-off.

Own checks on the derivative
============================

=========================== ======================================================================
Check                       Result
=========================== ======================================================================
floorplan                   44.9% at placement (374,482 um2 over 834,644 um2), 45 spare groups, open rows within 102.9 um of one, pins in the main block's order, eight chains
outline                     2420 x 1210 um, 2.00:1, 2,928,200 um2 (at most 3,000,000), 49.6% final
clock                       ``clk`` latest register 3.276 ns, mean 2.993 ns; ``ring_clk`` 1.413 ns
clock cells                 380 clkbuf_16, 116 clkbuf_8, 60 clkbuf_4, 105 sdlclkp
SRAM hold at ff             +0.0986 ns in both modes, 258 pins on 6 macros
drop sources                equal to the layout's met5 strap ends
four-state reset            every output 0 in reset and known after it, netlist and RTL
scan shift                  every chain
extra bench                 ``core_reset``, ``ring_reset``, ``unstored``, ``map`` passed
=========================== ======================================================================

Every self-test failed on its bad input, the extra bench's on the derivative whose unstored writes land on word ``k - 8``.
