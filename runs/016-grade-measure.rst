=================================================
Run 016: the 100 MHz grade, measured and trialled
=================================================

Every figure below was read on this machine on 2026-12-23, from builds outside CI, with the flow's period given on make's command line (``HSP_CLK_PERIOD=10.0``). Release 1.2 is commit 26145e0 (RTL of 1.2); trials B and C carry the RTL findings of release 1.3. The tables by unit were written by ``flow/unit_slack.tcl`` (every endpoint under a slack bound at ss in functional mode) and grouped by ``flow/unit_slack.py``; "sum" is the endpoints' summed slack (their total negative slack where all fail), depth counts cell arcs, and the cell and wire shares are those of the worst path's data arrival (the wires' load sits in the cells' delay).

Release 1.2 timed at 10.0 ns
============================

The routed layout of release 1.2 (run 015's build), timed by the sign-off command's ``timing`` group with the grade's configuration: setup -1.8211 ns at ss in functional mode, 1,357 endpoints failing by 1,232 ns in all; every other timing item passed. The own table, on the same extracted parasitics:

::

    Release 1.2 routed (run 015 layout), timed at 10.0 ns, failing endpoints: 1357 endpoints, total slack -1234.4 ns in all
    unit                                          ends   sum ns  WNS ns depth bufs  cell  wire  worst path
    fundamental CORDIC                             121   -111.7  -1.822    26    3  100%    0%  u_f_retune.u_cordic.y_reg[3][17]/Q -> u_f_retune.u_cordic.y_reg[4][16]/D
    fundamental filter, slice part_low             130   -122.4  -1.799    31    6  100%    0%  u_f_fir.stage_valid[1]/Q -> u_f_fir.g_slice[7].u_slice.part_low[26]/D
    harmonic filter, slice diff_taps                44    -41.6  -1.779    20    2  100%    0%  u_h_fir.taps[5][0]/Q -> u_h_fir.g_slice[5].u_slice.diff_taps[17]/D
    fundamental filter, slice diff_taps             44    -38.8  -1.777    21    2  100%    0%  u_f_fir.taps[1][0]/Q -> u_f_fir.g_slice[1].u_slice.diff_taps[17]/D
    fundamental autocorrelator                      77    -70.0  -1.770    27    4  100%    0%  u_f_fir.stage_valid[6]/Q -> u_f_acorr.b_high[23]/D
    fundamental filter, slice sum_taps              40    -35.4  -1.764    21    1  100%    0%  u_f_fir.taps[2][0]/Q -> u_f_fir.g_slice[2].u_slice.sum_taps[17]/D
    fundamental filter, slice product               70    -61.2  -1.716    24    0  100%    0%  u_f_fir.g_slice[4].u_slice.part_high[0]/Q -> u_f_fir.g_slice[4].u_slice.product[32]/D
    harmonic autocorrelator                         77    -76.3  -1.709    28    3  100%    0%  u_h_fir.stage_valid[6]/Q -> u_h_acorr.b_high[23]/D
    fundamental filter, slice part_high            134   -118.7  -1.692    28    8   99%    1%  u_f_fir.stage_valid[1]/Q -> u_f_fir.g_slice[5].u_slice.part_high[24]/D
    harmonic filter, slice part_low                129   -125.4  -1.685    31    8  100%    0%  u_h_fir.stage_valid[1]/Q -> u_h_fir.g_slice[1].u_slice.part_low[24]/D
    harmonic filter, slice part_high               131   -112.7  -1.683    29    8  100%    0%  u_h_fir.stage_valid[1]/Q -> u_h_fir.g_slice[3].u_slice.part_high[24]/D
    harmonic CORDIC                                130   -112.1  -1.655    35    2  100%    0%  u_h_retune.u_cordic.y_reg[1][17]/Q -> u_h_retune.u_cordic.y_reg[2][17]/D
    harmonic filter, slice sum_taps                 42    -38.3  -1.640    20    0  100%    0%  u_h_fir.taps[14][0]/Q -> u_h_fir.g_slice[1].u_slice.sum_taps[17]/D
    fundamental filter, adder tree partial          20    -20.0  -1.638    24    1  100%    0%  u_f_fir.g_slice[1].u_slice.product[0]/Q -> u_f_fir.u_tree.partial[0][34]/D
    harmonic retune                                 23    -15.4  -1.627    23    3  100%    0%  u_h_retune.smooth[4]/Q -> u_h_retune.state_set[2]/D
    fundamental retune                              27    -18.3  -1.573    29    1  100%    0%  u_f_retune.first_zone/Q -> u_f_retune.smooth[15]/D
    fundamental library                              6     -8.9  -1.563    22    2  100%    0%  u_f_retune.smooth[4]/Q -> u_f_lib.ram_addr[4]/D
    combine                                         12    -10.5  -1.527    23    1   99%    1%  u_input.stage_short/Q -> u_combine.cmb_sum[15]/D
    harmonic filter, adder tree partial             22    -19.4  -1.524    24    1  100%    0%  u_h_fir.g_slice[1].u_slice.product[0]/Q -> u_h_fir.u_tree.partial[0][36]/D
    harmonic filter, slice product                  63    -60.4  -1.496    23    0  100%    0%  u_h_fir.g_slice[1].u_slice.part_high[0]/Q -> u_h_fir.g_slice[1].u_slice.product[31]/D
    harmonic filter, adder tree total                4     -4.8  -1.448    30    1  100%    0%  u_h_fir.u_tree.partial[0][6]/Q -> u_h_fir.u_tree.total[20]/D
    harmonic library                                 6     -7.6  -1.428    24    3  100%    0%  u_h_retune.smooth[4]/Q -> u_h_lib.ram_addr[4]/D
    fundamental filter, adder tree total             5     -4.8  -1.388    28    1  100%    0%  u_f_fir.u_tree.partial[0][2]/Q -> u_f_fir.u_tree.total[20]/D

Every unit with arithmetic fails by 1.4 to 1.8 ns, with 20 to 35 cells in the worst path and the cells taking all of its delay: the layout was built and repaired for 12.5 ns.

Release 1.2's RTL built at 10.0 ns (trial A)
============================================

Synthesis at 10.0 ns (same script and constraints, period only) and the layout through global routing on the 1.2 floorplan, with scan flops, clock gates, OCV and uncertainty in:

======================================== ================ ================
Figure                                   12.5 ns (1.2)    10.0 ns (A)
======================================== ================ ================
synthesized cells                        35,993           40,412
synthesized area with the macros (um2)   2,624,348        2,642,939
synthesis estimate of the clock          met, 0.03 spare  met, 0.06 spare
utilization at placement (own check)     46.8%            49.0% (fails)
setup after the tree, before its repair  n/a              -0.163 ns, 1 end
setup after the tree's repair            n/a              +0.321 ns
setup at global routing, after repair    n/a              +0.404 ns
global-route overflow                    0                1 track, 1 edge
======================================== ================ ================

Timing closes; the area does not. The 18,592 um2 come from synthesis, which maps the near-critical arithmetic into faster and larger cells: 8,498 um2 fewer full adders, and 4,000, 3,915 and 3,446 um2 more ``xnor2``, ``o21ai`` and ``nand2``. With every module kept apart, the 10.0 ns build spent 6,386 um2 more in the filter slices, 1,938 in the autocorrelators, 1,918 in the CORDICs, 593 in the band filters, 591 in the retunes and 465 in the adder trees.

Fixes (F29 to F31) and their area at 10.0 ns
============================================

======================================== ============== ========== ==============================================
Build (synthesis at 10.0 ns)             Area with the  Registers  Note
                                         macros (um2)
======================================== ============== ========== ==============================================
release 1.2 RTL (A)                      2,642,939      5,954
F29 and F30 (B)                          2,639,160      5,970      multipliers' inputs 2.204 -> 1.619 ns
B, synthesis effort high                 2,636,862      5,970      a setting; not taken
F29, F30 and F31 (C)                     2,619,776      5,708      one CORDIC for both bands
release 1.2 RTL at 12.5 ns, for scale    2,624,348      5,954
======================================== ============== ========== ==============================================

Trial C built at 10.0 ns
========================

Trial C through the whole flow at 10.0 ns (build folder t100c), then ``make final``: utilization at placement 45.6% (cells 392,379 um2 over 860,420 um2 open), within 43 to 47% with the 45 spare groups; setup after the tree -0.284 ns on 12 endpoints before its repair (within 5% of the period) and +0.492 ns after it; +0.173 ns at global routing before its repair and +0.178 ns after; the ECO stage found setup +0.080 ns and hold +0.127 ns at both corners on its own extraction and changed nothing; router markers 0, antenna violations 0. The sign-off command's ``timing`` group in the grade's configuration passed: setup +0.22678 ns, hold +0.069522 ns, 27,066 timed endpoints. On that result the RTL was frozen and the build moved to 10.0 ns. The own table after the tree and its repair (placement parasitics, endpoints under 1.0 ns):

::

    Trial C (F29 to F31, built at 10.0 ns) after the clock tree and its repair, endpoints under 1.0 ns: 665 endpoints, total slack 514.7 ns in all
    unit                                          ends   sum ns  WNS ns depth bufs  cell  wire  worst path
    harmonic autocorrelator                         45     34.3   0.492    19    5   99%    1%  u_h_fir.res_data[4]/Q -> u_h_acorr.b_low[17]/D
    fundamental filter, slice part_low              84     65.9   0.526    23    6  100%    0%  u_f_fir.g_slice[1].u_slice.sel_re/Q -> u_f_fir.g_slice[1].u_slice.part_low[20]/D
    harmonic filter, slice product                  35     25.9   0.528    26    0  100%    0%  u_h_fir.g_slice[2].u_slice.part_high[0]/Q -> u_h_fir.g_slice[2].u_slice.product[33]/D
    CORDIC (shared by both bands)                   77     60.0   0.535    23    3  100%    0%  u_cordic.y_reg[0][17]/Q -> u_cordic.y_reg[1][17]/D
    fundamental autocorrelator                      40     31.9   0.548    21    4  100%    0%  u_f_acorr.lead/Q -> u_f_acorr.a_low[19]/D
    harmonic filter, slice part_high                71     55.0   0.553    21    4  100%    0%  u_h_fir.g_slice[7].u_slice.sel_re/Q -> u_h_fir.g_slice[7].u_slice.part_high[16]/D
    harmonic filter, slice part_low                 88     67.6   0.565    24    5  100%    0%  u_h_fir.g_slice[0].u_slice.sel_re/Q -> u_h_fir.g_slice[0].u_slice.part_low[20]/D
    fundamental filter, slice part_high             73     56.3   0.573    20    2  100%    0%  u_f_fir.g_slice[4].u_slice.sel_re/Q -> u_f_fir.g_slice[4].u_slice.part_high[22]/D
    fundamental filter, slice product               26     21.0   0.581    29    0  100%    0%  u_f_fir.g_slice[0].u_slice.part_high[0]/Q -> u_f_fir.g_slice[0].u_slice.product[32]/D
    fundamental filter, adder tree partial          14     10.8   0.593    20    1  100%    0%  u_f_fir.g_slice[4].u_slice.product[1]/Q -> u_f_fir.u_tree.partial[1][34]/D
    harmonic filter, slice operand                  24     18.5   0.595    19    1  100%    0%  u_h_fir.taps[5][0]/Q -> u_h_fir.g_slice[5].u_slice.operand[14]/D
    harmonic filter, slice diff_taps                16     12.0   0.597    18    1  100%    0%  u_h_fir.taps[4][0]/Q -> u_h_fir.g_slice[4].u_slice.diff_taps[16]/D
    fundamental filter, slice operand               25     19.6   0.604    20    1  100%    0%  u_f_fir.taps[6][0]/Q -> u_f_fir.g_slice[6].u_slice.operand[16]/D
    fundamental retune                               9      7.3   0.605    23    0  100%    0%  u_f_retune.smooth[0]/Q -> u_f_retune.smooth[14]/D
    harmonic retune                                  7      5.4   0.608    28    2  100%    0%  u_regs.cfg_h_center[0]/Q -> u_h_retune.smooth[13]/D
    fundamental filter, slice diff_taps             17     12.9   0.613    17    1  100%    0%  u_f_fir.taps[4][0]/Q -> u_f_fir.g_slice[4].u_slice.diff_taps[16]/D
    harmonic filter, adder tree partial              7      5.0   0.646    24    3  100%    0%  u_h_fir.g_slice[2].u_slice.product[1]/Q -> u_h_fir.u_tree.partial[0][34]/D
    fundamental filter, adder tree total             2      1.3   0.663    22    0  100%    0%  u_f_fir.u_tree.partial[0][1]/Q -> u_f_fir.u_tree.total[20]/D
    combine                                          4      3.1   0.703    22    1  100%    0%  u_input.stage_short/Q -> u_combine.cmb_diff[15]/D
    harmonic filter, adder tree total                1      1.0   0.966    25    1  100%    0%  u_h_fir.u_tree.partial[1][4]/Q -> u_h_fir.u_tree.total[20]/D

Global routing ended 1 track over the adjusted capacity on one gcell edge, at the mouth of the gap between S3 and S4 (1849 to 1856 um, 442 to 448 um, all with free tracks), where the ring ports come up the gap and the fundamental library's buses run across it. A trial with 60 x 30 um soft squares over the band side of the three flat gaps' mouths (trial F, 45.1% at placement) cleared that edge but ended 2 tracks over on two edges beside the turned macro S1, the area that the router calls tightest (108% of what detailed routing can fill, 0.1% of the die). Trial G then took the square over the ring ports' gap alone (59.9 x 30 um, the gap's width and 15 um on either side), since that gap is the only one that the ring ports come up: global routing ended with no overflow at every stage (its first pass 2 tracks, then 0 after the iterations), the tightest area at 106% of what detailed routing can fill, setup +0.229 ns at global routing with nothing left to repair, and 44.97% by the placer's count. That square is finding F32, in the committed floorplan from commit 3615fb5 on; the build of that commit gave the same global-routing counts, 45.7% at placement by the own check, setup +0.172 ns and hold +0.116 ns at the ECO stage, which changed nothing, and 0 router markers.

The locked bench at 10.0 ns
===========================

All twelve runs pass at +period_ns=10 with the RTL of trial C (latency 15 cycles, retune time 21 cycles, cycles per sample 2.000). The ring-reset sweep of the ``resets`` runs reaches 45 points, each in a core cycle of its own, out of the 55 to 56 core cycles of a transfer that the sweep spans; at 12.5 ns the same 45 points reach all 45 cycles. Before F31 was written, a temporary print in release 1.2's CORDIC (not committed) showed that in all twelve runs at 12.5 ns the two bands' rotations started at least 2 cycles apart and never in the same cycle, as F31 requires; with F31 in, a lost rotation would give a wrong estimate in the band whose start was dropped, which every run compares with the model.

Timing models at both periods
=============================

On trial C's hand-off views, the timing model at ss written from the 12.5 ns hand-off SDC (``hsp_func_ss_100C_1v60.sdc`` without its driving cells) equalled the released one, written from the 10.0 ns SDC, in every line but the first (the generator's stamp), so one set of models serves both grades. The comparison of ``make views-sdc-check`` (with the port credit taken off the design's worst slack, see the hand-off commit) and ``make integration-check`` passed on those views at both grades.

Clock tree at the grade
=======================

The build of commit 3615fb5 (the mouth square in) signed off in both configurations, but the own clock check failed: the latest register of ``clk`` at 3.533 ns at ss, late-derated (``u_f_fir.word_i[12]``), mean 3.277 ns, against the 3.5 ns limit (release 1.2: 3.380 and 3.142 ns). The late registers were spread over every branch, gated or not (3.34 to 3.53 ns behind each gate and on the free branch), so the whole tree was deep: the builder reported its latency as 3.120 to 3.247 ns, against 2.90 to 3.08 ns for release 1.2's tree. Trials from the same placement, each judged by the builder's latency, global routing, the ECO stage's setup slack and the own clock check:

===== ========================================================= =============== ========= ========== ==========================
Trial Tree                                                      Latency (ns)    Overflow  ECO setup  Latest register (own)
===== ========================================================= =============== ========= ========== ==========================
base  1.2's: clkbuf_4 sink clusters, gates copied above 128     3.120 - 3.247   0         +0.172     3.533 (fails)
t1    base, gates copied above 64                               3.083 - 3.339   2         +0.572     not run
t2    base, every gate sized to sdlclkp_4                       3.120 - 3.247   1         -0.092     not run
t3    base, skew bound 0.15 ns                                  3.131 - 3.251   2         +0.216     not run
t4    base, skew bound 0.1 ns                                   3.131 - 3.251   2         +0.216     not run
t5    base, tree built without timing                           3.308 - 3.542   2         +0.587     not run
t6    base, no useful skew                                      3.120 - 3.247   3         +0.020     not run
t7    builder's own sink clusters, gates copied above 128       2.945 - 3.113   2         +0.091     3.335
t8    clkbuf_8 sink clusters, gates copied above 128            3.069 - 3.298   4         +0.015     not run
t9    builder's clusters, clkbuf_8 and clkbuf_16 only           3.083 - 3.247   2         +0.055     not run
t10   builder's own sink clusters, gates copied above 96        2.825 - 2.955   0         +0.327     3.192
t11   builder's own sink clusters, gates copied above 192       2.762 - 2.939   0         +0.210     3.162
===== ========================================================= =============== ========= ========== ==========================

The skew bound, the gates' size and useful skew did not move the tree (t2 to t6): its depth came from the ``clkbuf_4`` level that drives the sink clusters, which the builder's own clusters leave out (t7, 0.13 ns earlier). Gate copies then moved the balance between gated and free branches (t10, t11). Trial t10 is the committed tree: no overflow, the most setup slack, and the latest register 0.31 ns inside the limit. It costs clock power that release 1.2 had saved with the ``clkbuf_4`` clusters (about 0.28 mW at 12.5 ns in run 013); the power at both grades is in the sign-off record.
