=========================================
Run 002: clock gate copies and row stubs
=========================================

Run 001 left three faults of the layout: the clock tree was 3.56 ns deep on average at ss, two tie
cells sat in untapped row stubs, and nine scan ports had no buffer. This run fixed all three and
was signed off again.

- Six clock gates clocked 260 to 290 registers each, spread over 800 um of the band. Before the tree
  is built, every gate with more than 32 registers is now copied, and each copy takes a strip of at
  most 32 registers sorted by x. Eleven gates became 68. The tree went from 11 levels to 9.
- Trees built with clkbuf_4 among the cells came out 0.1 to 0.4 ns deeper than with clkbuf_8 and
  clkbuf_16 alone, on two placements, so the tree now takes only the two larger buffers. The tree
  builder's result moved by up to 0.4 ns with small changes of the placement before the gates
  were copied, and by under 0.1 ns after.
- Rows that the macro halos cut to less than 14 um are removed after tap insertion, together with
  any tap in them.
- Each scan port gets a buf_2 before detailed placement, since port buffering runs before the
  chains exist.

The sign-off run then failed on one new item. The copied gates' SCE pins hang on the test_mode net,
which the flow's SDC held at 0 by case analysis, so repair never looked at its slew::

    FAIL  electrical   17 of 19 items passed, 113 s
            fail slew/func/ss_100C_1v60: 19 pins over; worst u_h_retune.u_cordic.u_rotate_gate.u_cell_copy8/SCE 1.551 ns (at most 1.5), u_h_retune.u_cordic.u_rotate_gate.u_cell_copy7/SCE 1.551 ns (at most 1.5)

The flow now reads its own SDC, which sources the functional one and frees test_mode, scan_en and
scan_in. Repair then sees the test nets and the shift paths, whose hold was not repaired before.
Sign-off still reads the SDC of each mode with its case analysis. This is run 003.

========================= ============ ============ =============
Figure                    Run 001      Run 002      Limit
========================= ============ ============ =============
mean clock arrival, ss    3.564 ns     3.222 ns     3.5 ns
clock skew                0.099 ns     0.174 ns
port skew                 0.041 ns     0.065 ns     0.3 ns
setup slack, func ss      0.399 ns     1.062 ns     0
hold slack, ff            0.136 ns     0.135 ns     0
tap faults                2            0            0
unbuffered ports          9            0            0
slew faults, ss           0            19           0
========================= ============ ============ =============

As in run 001, the bench, coverage, mutants and gatesim checks failed on the RTL and the bench
(tests lines and resets), on the synthesized netlist as on the final one.
