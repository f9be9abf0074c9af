===================================
Run 003: test pins free in the flow
===================================

Run 002 failed sign-off on the slew at 19 SCE pins of the copied clock gates. The pins hang on
the test_mode net, and the flow read the functional SDC, whose case analysis holds test_mode at 0.
Repair leaves a constant net alone, so the net was never buffered for its new loads.

The flow now reads ``constraints/hsp_layout.sdc``, which sources the functional SDC and frees
test_mode, scan_en and scan_in. Repair then buffers the test nets, and hold repair sees the scan
shift paths too (213 hold buffers after the tree, against 395 in run 001, with the SRAM derate in
place in both). Sign-off reads the SDC of each mode with its case analysis, as before.

The changed placement moved the tree only a little: the tree builder reported 2.90 to 3.08 ns at
ss, and our check read 3.33 ns at the latest register with the late derate. Every check of the
layout passed::

    PASS  electrical   19 of 19 items passed, 133 s
    PASS  slack        45 of 45 items passed, 134 s
    PASS  clocks       16 of 16 items passed, 229 s
    PASS  drc          3 of 3 items passed, 749 s
    PASS  insertion: clk latest 3.328 ns at u_f_retune.u_cordic.x_reg[0][0]$_DFF_P_/CLK, mean 3.048 ns over 5800 flops, at most 3.5 ns
    PASS  ir_share: 0.203% static drop from the strap ends, at most 1.0%

============================ ============ ============ =============
Figure                       Run 002      Run 003      Limit
============================ ============ ============ =============
setup slack, func ss         1.062 ns     0.448 ns     0
setup slack, shift ss        0.929 ns     1.542 ns     0
hold slack, ff               0.135 ns     0.135 ns     0
mean clock arrival, ss       3.222 ns     3.121 ns     3.5 ns
port skew                    0.065 ns     0.062 ns     0.3 ns
clock slew, typical          114 ps       97 ps        150 ps
slew faults, ss              19           0            0
cell area                    420,159 um2  415,756 um2
static IR drop               0.20%        0.20%        1% (own share)
============================ ============ ============ =============

What failed or went unchecked:

- ``gatesim`` fails the resets test (seeds 1 and 2) on the synthesized netlist exactly as on the
  final one: a library word written by the ring while the core reset asserts reads back neither
  the old nor the new value. The RTL passes the same test, so this lies between the RTL and its
  netlists, not in the layout.
- Global routing ends 15 tracks over the adjusted capacity on a few gcell edges, all of which
  still have free tracks. Detailed routing ended with no violation.
- Figures on paths through the SRAMs rest on the derated typical view and are estimates.
- Magic's full rule deck was not run.
