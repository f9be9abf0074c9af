==========================================================
Run 013: release 1.1's power over the line pairs, and trials
==========================================================

The power figure of release 1.1 averaged the whole workload run, about half of which is the library set-up over the ring (finding F13). ``make power-window`` ran the workload with a probe beside the bench and printed::

    WINDOW first sample of the pairs 474206.2 ns, last sample 883781.2 ns, last word 884081.2 ns, longest gap 455237.5 ns, 16428 samples

The sign-off configuration's window is therefore 474,200 to 884,100 ns. Release 1.1 was rebuilt by its own flow (``make start eco-final`` at commit 7df5f82, which builds the same layout as release run 012) and measured there with ``signoff run signoff/hsp.toml --only power``. The run's note confirms the window::

    note: activity is counted from 474200 to 884100 ns of the run's 888056
    figures: power_mw=61.848

========================= ========== ===================================================
Part                      mW         Note
========================= ========== ===================================================
power_mw                  61.848     45.848 above the macros' fixed 16.0
macro                     33.820     2.228 a macro, 16.0 of it fixed
sequential                12.572     2,946 flops outside a gate 11.09, 3,008 behind one 1.48
clock                      7.887     4.49 of it switching; 100 gates 0.33
combinational              7.569
internal                  34.711
switching                 10.995
leakage                    0.142
========================= ========== ===================================================

The target is 45.848 x 0.6 = 27.509 mW above the fixed 16.0, or 43.509 mW in all.

Trials
======

Each trial was a full layout to GDS in a folder of its own (``make final FLOW_WORK=build/tX`` with the setting on make's command line), judged with ``--only power`` and, where it went on, ``slack``, ``electrical``, ``clocks``, ``frozen`` and the own checks. Their configurations were copies of ``signoff/hsp.toml`` pointing at the trial's folder and were not committed.

============ ==================================================================== ======= ========= ============
Trial        Change                                                               Power   Clock     GRT overflow
                                                                                  (mW)    (mW)      (tracks)
============ ==================================================================== ======= ========= ============
A            macro clock gates, read registers, filter and autocorrelator stage 1 38.943  6.519     1
             gated (F16 to F18, first part of F19); 1.1's tree
B            A, clkbuf_2 to 16, clusters of 24 within 80 um                       39.393  6.330     3
C, D, H      set cluster sizes (32/100, 32/100 with a clkbuf_8 trunk, 12/40)      -       -         latency 3.57, 4.03, 3.83 ns: rejected
F, G, L      A, gates copied at 128, never, 64 registers                          37.829, 5.431,    1, 2, 1
                                                                                  38.313, 5.371,
                                                                                  38.879  5.782
I, J, K      G with clkbuf_4 to 16; G with clusters of 20 within 150 um; F with  38.314, 5.308,    4, 0, 1
             clkbuf_4 to 16                                                       38.262, 5.170,
                                                                                  38.580  5.544
M            F, the other RTL gates (F19 to F21), 45 spares, shared port-1 ties  36.743  5.063     1
N, P         M with the placer aiming at 90% of routing capacity; P also as J     -       -         2, 2
Q            M with the shared ties held from repair                              -       -         1
R            Q with the 90% aim                                                   -       -         0
T            R with release 1.1's pins                                            -       -         2
U, V2        T with a 0.1 reserve on met3 and met4                                -       -         1
V, V3        T with region adjustments along the turned macros' edges            -       -         2, 3
W2           T with a 30 um corner square beyond each turned macro's halo        -       -         2
W            T with both the 0.1 reserve and the corner squares                   36.311  5.028     0
X1           W with clkbuf_4 driving the sink clusters                            36.006  4.745     0
X2           W with clkbuf_8 driving the sink clusters                            36.296  5.036     2
============ ==================================================================== ======= ========= ============

Causes and fixes
================

- The remaining overflow always sat on single gcell edges next to macro edges, with free tracks. At the gap between S3 and S4 the ring pins share the mouth with S4's side pins and S3's port-1 pins, whose ties had one cell a pin. Sharing them (F22) was undone by repair (``RSZ-9912``: ties that hold too many pins or too much wire are split again, 72 added), so the shared cells and nets are held with ``dont_touch`` (Q).
- Release 1.1's pins (T) brought back 2 tracks over: at the mouth between N1 and N2, where the line buffer's write data runs along the macros' edges from one macro of a wrapper to the other, and at S1's north-east corner, where the gap-side pins' nets and the band end's traffic turn round the macro. Region adjustments had no effect in the flow (V, V3), and in a session of their own only moved the overflow to the next gcells round the corner. A reserve of 0.1 on met3 and met4 cleared the first (U), and the corner squares the second (W, with both). met1 and met2, where pin access lies, keep 0.2.
- With pins and outline held, ``frozen`` passed on T and W (4 of 4), and the floorplan check passed on W with 46.8% at placement.
- Repair took out the port buffer of ``scan_in[3]`` in W (``electrical``: ``port_buffers``), so the scan ports' own buffers are now kept with ``dont_touch``.
- X1 (clkbuf_4 at the leaves) gave the lowest clock power at 2.90 to 3.08 ns of tree latency and 3.363 ns at the latest register (own check), and passed ``slack`` and ``electrical``. It is the committed setting.

Not run
=======

The trials ran no DRC, LVS, drop, equivalence or function checks; run 014 does.
