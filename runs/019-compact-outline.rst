============================================================
Run 019: the compact derivative's outline and first sign-off
============================================================

Every figure below was read on this machine on 2026-12-23. The trials were judged at global routing, each in a build folder of its own, with the settings named in the table given on make's command line; the rest is commit cd200ba, then 3fba7a9 for the last two rows. Utilization here is the placer's cells, spare groups and port buffers included, over the open rows of a small script of the run; the derivative's own floorplan check, added after these trials, counts 44.9% where this count gives 45.2%.

The main block stays equal
==========================

Synthesis of the main block (no define) from commit bab6f34 and from a clean clone of release 1.3's commit 590d1e8, both at 10.0 ns, gave byte-identical netlists (37,128 cells, sha256 ``e422df80...fe85ec9``). The define adds the derivative's wrapper and its assertion and changes nothing else, so the main block's layout, views and record stand.

The derivative's netlist
========================

Synthesis at 12.5 ns with ``HSP_COMPACT``: 32,629 cells, 5,708 registers, 325,644 um2 of cells and 2,032,874 um2 with the six macros. The locked bench passed on the RTL at once (``--only lock,design,bench``, 16 of 16 items).

Outline trials
==============

The plan's section Compact derivative, which derives the outline, was written after trial A0 had been placed and was committed (f6fa7b3) after all the trials below, not before the first placement as intended. A0's outline came from the same band-alone sizing that the section gives, and the section records the trials.

===== ================== ======= ============ ========== ============ ========== ==============================
Trial Die (um)           Pockets Utilization  First pass Final        Setup, GRT Tightest gcells (of DRT's fill)
===== ================== ======= ============ ========== ============ ========== ==============================
A0    2,400 x 1,200      none    46.6%        1,513      0            +1.04 ns   566-593, 428-455 um: 100%
A1    2,420 x 1,210      none    45.2%        1,258      0            +0.81 ns   1283-1311, 511-538 um: 95%
B1    2,320 x 1,160      rows    45.6%        1,437      1 (met1)     +1.22 ns   2249-2277, 455-483 um: 99%
B2    2,340 x 1,170      rows    43.1%        2,370      1 (met1)     +0.62 ns   552-580, 442-469 um: 106%
===== ================== ======= ============ ========== ============ ========== ==============================

First pass and final are the global router's tracks over the adjusted capacity. The pocket trials each left one met1 gcell edge 1 track over in the band's middle (B1 at 1173 to 1180 um, 462 to 469 um, among the harmonic filter's slices and the fundamental library's coefficient bus), with the pockets themselves under 100%: at 2:1 the pockets' area thins the band, from 356 to 305 or 315 um. A0 reached the 47% bound within 0.4 points. A1 is taken: its band alone holds the cells at 45%, and the pockets hold no rows (plan, section Compact derivative).

First sign-off
==============

The routed A1 layout (commit cd200ba: global routing 0 after its iterations, the ECO stage changed nothing at +0.695 ns setup and +0.138 ns hold, 0 router markers) was signed off in full::

    SIGNOFF FAIL hsp_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    figures: ... die_area_um2=2.9282e+06 cell_area_um2=3.9315e+05 wire_length_um=1.5238e+06 power_mw=31.888 setup_slack_ns=0.94017 hold_slack_ns=0.11339

Only the record failed, because ``runs/signoff.csv`` had no row for the derivative yet. With this run the outline (2,420 x 1,210 um) and the derivative's RTL are frozen.

Found after it
==============

- The derivative's floorplan check found every east pin 0.4 um inside the die: the floorplan placed them from the core's east edge, which the flow rounds down to the site grid (2,419.60 um). They now stand on the die's edge (commit 3fba7a9).
- With the pins moved, global routing ended 1 track over on one met1 gcell edge (1421 to 1428 um, 580 to 587 um, among the harmonic filter's slices and shadow registers), and setup at the ECO stage was +0.437 ns. The placer spread cells to 50% against the band's mean of 45%. Spread to 47% and 48% both ended with no overflow; 48% is taken (first pass 1,201 tracks, +1.27 ns at global routing).

===== ================ ========== ===== ========== ==========================
Trial Density          First pass Final Setup, GRT ECO stage (setup / hold)
===== ================ ========== ===== ========== ==========================
t3    0.50             1,256      1     +0.57 ns   +0.437 / +0.135 ns, clean
t47   0.47             1,299      0     +0.56 ns   not run
t48   0.48             1,201      0     +1.27 ns   +1.225 / +0.130 ns, clean
===== ================ ========== ===== ========== ==========================

On the t48 layout every own check and self-test of the derivative passed: floorplan 44.9% at placement with 45 spare groups (open rows within 102.9 um of one), latest register 3.276 ns (mean 2.993 ns), SRAM hold +0.099 ns at ff in both modes, eight chains shifted, outputs known after reset in the netlist and the RTL. A build at 8 threads in the committed folder gave the same DEF byte for byte.
