===============================
Run 014: sign-off of release 1.2
===============================

``make signoff`` on commit 226311f, from an empty layout folder on 8 threads, synthesized the 1.2 RTL, built the layout (45 spare groups, shared port-1 ties, corner squares, the planned clock tree), built the hand-off views and ran the full sign-off and the own checks with their self-tests. ``signoff/excerpts/run-014.txt`` holds the verdict lines, the main figures and the own checks.

::

    PASS  frozen       4 of 4 items passed, 214 s
    FAIL  rebuilt      0 of 4 items passed, 0 s
    FAIL  record       14 of 18 items passed, 0 s
    SIGNOFF FAIL hsp (not signed off): 30 passed; failed: rebuilt, record; not applicable: levels, faults

Both failures compare with release 1.1: ``rebuilt`` with the views in ``views/``, which were then renewed from this build (commit a96c34f), and ``record`` with ``runs/signoff.csv``, which the release run renews with ``--record``. Every other check passed, and every own check and self-test passed.

Figures against release 1.1
===========================

======================== =============== =============== ============================================
Figure                   1.1 (run 011)   1.2 (run 014)   Note
======================== =============== =============== ============================================
power over the pairs     61.848 mW       35.969 mW       run 013 for 1.1, same window
above the fixed 16.0 mW  45.848 mW       19.969 mW       -56.4%, target at least -40%
setup at ss (func)       +0.451 ns       +0.679 ns
setup at ss (shift)      +1.948 ns       +3.406 ns
hold at ff               +0.120 ns       +0.114 ns       both modes
clock latency (mean)     2.963 ns        3.142 ns        latest register 3.165 and 3.380 ns (own check)
clock-pin slew (tt)      112 ps          103.6 ps
clock cells              205/328/0/100   92/31/969/103   clkbuf_16/8/4, gates
global-route overflow    1               0
placed cells             39,331          40,472          spares 495, clkbuf_4 leaves about 570
synthesized cells        36,193          35,985
wire length              1,839,226 um    1,786,990 um
IR drop                  0.236%          0.176%
SRAM hold at ff (own)    +0.227 ns       +0.176 ns
mutants (all, control)   28/30, 19/20    28/30, 18/20    new survivor u_h_lib.ram_addr[3] stuck at 0
======================== =============== =============== ============================================

The own checks: insertion 3.380 ns latest and 3.121 ns mean, macros' clock pins within 0.5 ns of the mean, port skew 0.067 ns; clock cells as above with 5,962 sinks; outline 2575.84 x 1317.92 um, 1.95:1, 3,394,751 um2; utilization 46.8% at placement and 50.2% final; floorplan with both corner squares and 45 spare flops outside the chains; drop sources equal to the straps; SRAM hold 344 of 344 pins in both modes; scan shift through all eight chains; four-state reset of netlist and RTL.

Not run
=======

``signoff run --release`` was left to the release run. The integration check and the view checks ran after the views were renewed.
