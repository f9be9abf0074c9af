==================================================
Run 017: sign-off of release 1.3 at both grades
==================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ce77601 (the views renewed from that layout), with an empty build folder, on 8 threads: synthesis at 10.0 ns, the layout, the hand-off views with an SDC per mode, corner and grade, the sign-off command in both configurations one after the other with ``--record``, and every own check with its self-test. The make ended with status 0. ``signoff/excerpts/run-017.txt`` holds the verdict lines, the figures and the own checks. The final DEF is byte-identical to the build of commit a230eb0 in the working folder, whose ``make views-checks`` and ``make integration-check`` are given below.

::

    SIGNOFF PASS hsp: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS hsp_100: 31 passed; not applicable: levels, faults, record

Figures at both grades
======================

========================== ================== ================== ==============================================
Figure                     hsp (12.5 ns)      hsp_100 (10.0 ns)  Note
========================== ================== ================== ==============================================
setup at ss, func          +2.328 ns          +0.466 ns          hsp_100: ``sel_re`` to ``part_low[26]`` (F29)
setup at ss, shift         +4.016 ns          +1.516 ns          ``rst_n`` to a clock gate's enable
hold at ff, both modes     +0.131 ns          +0.131 ns          hold at ss +0.561 ns
power over the pairs (tt)  37.075 mW          42.218 mW          windows 474,200-884,100 and 468,800-796,800 ns
energy in the window       15,197 nJ          13,848 nJ          16,384 samples in each
energy per input sample    927.5 pJ           845.2 pJ
clock latency (mean, ss)   2.980 ns           2.980 ns           own check: latest register 3.192 ns, mean 2.962
clock-pin slew (tt)        91.9 ps            91.9 ps
port skew (clk, ss)        0.079 ns           0.079 ns           own check 0.054 ns
static IR drop             0.185%             0.227%
placed cells               40,496             40,496             37,128 synthesized
cell area                  417,357 um2        417,357 um2
wire length                1,844,030 um       1,844,030 um
========================== ================== ================== ==============================================

Power parts (mW, tt) at 80 MHz against release 1.2 (run 014) and at 100 MHz:

=================== ========== ========== ==========
Part                1.2        1.3, 80    1.3, 100
=================== ========== ========== ==========
total               35.969     37.075     42.218
above the fixed 16  19.969     21.075     26.218
macros              17.319     17.319     17.613
sequential           6.298      6.882      8.552
clock                4.743      4.953      6.166
combinational        7.610      7.922      9.887
internal            10.823     11.565     14.393
switching            9.004      9.368     11.684
leakage              0.142      0.142      0.142
=================== ========== ========== ==========

At 80 MHz the power above the fixed 16.0 mW is 21.075 mW against release 1.1's 45.848 mW in the same window, 54.0% less (target: at least 40%). It rose by 1.106 mW against release 1.2: the netlist synthesized for 10.0 ns has larger cells (+0.31 mW combinational, +0.58 mW sequential), and the clock tree without the ``clkbuf_4`` sink clusters draws +0.21 mW. The energy per input sample falls from 927.5 pJ at 80 MHz to 845.2 pJ at 100 MHz, since the macros' fixed 16.0 mW counts over a window 20% shorter.

The record
==========

The run renewed ``runs/signoff.csv``: the grade's rows are new, and for ``hsp`` these figures moved against release 1.2 (run 015):

==================== ============ ============ =========================================
Figure               1.2          1.3          Why
==================== ============ ============ =========================================
setup_slack_ns       +0.67891     +2.32818     layout built at 10.0 ns
hold_slack_ns        +0.114365    +0.130681    new layout
power_mw             35.9693      37.0749      larger cells; tree without clkbuf_4 clusters
synth_cells          35,985       37,128       synthesis at 10.0 ns, less one CORDIC (F31)
cell_area_um2        415,741      417,357
wire_length_um       1,786,990    1,844,030
timed_endpoints      28,042       27,074       one CORDIC fewer
excepted_endpoints   4,248        4,250
==================== ============ ============ =========================================

Own checks and hand-off
=======================

In the same make: insertion of ``clk`` 3.192 ns at the latest register (``u_regs.cfg_h_set_base[6]``), mean 2.962 ns, port skew 0.054 ns; clock cells 381 ``clkbuf_16``, 148 ``clkbuf_8``, 39 ``clkbuf_4`` and 107 gates for 5,716 sinks; outline 2575.84 x 1317.92 um, 1.95:1, 3,394,751 um2; utilization 45.7% at placement (392,570 um2 over 858,862 um2 open) and 50.5% final; the floorplan with both corner squares, the ring gap's mouth square and 45 spare flops; drop sources equal to the straps in both configurations; SRAM hold +0.203 ns at ff in both modes (344 of 344 pins); scan shift through all eight chains; four-state reset; every self-test failed on its bad input.

On the build of commit a230eb0 (same final DEF): ``make views-checks`` passed with the models within 7.4 ps of the block (largest at ss, early clock to output of ``ring_out_data[1]``) and the hand-off SDCs of both grades equal to the project SDCs at their periods; ``make integration-check`` passed at both grades, with the worst port-budget setup +3.973 ns (80 MHz) and +1.473 ns (100 MHz) at ``iq_data[10]`` at ss, and the worst hold +0.113 ns at ff (``ring_in_valid``); both self-tests failed on their bad inputs as they should.
