# HSP: harmonic subband processor on sky130hd

`hsp` is the depth-tracking harmonic subband processor of an ultrasound receive chip, ported from IHP SG13G2 to sky130hd and closed at 80 MHz. It pairs the two lines of each pulse-inversion transmit, forms their sum (harmonic band) and difference (fundamental band), filters each band with a complex, conjugate-symmetric FIR decimating by two, and retunes each filter zone by zone from the measured frequency downshift. The block is one flat level with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros for the line buffer and the two coefficient libraries, 16 taps per band, and a register ring for configuration. The chip holds four copies.

![Layout of hsp](doc/layout.png)

## Status

The block is signed off: `make signoff` from a clean layout folder gave **SIGNOFF PASS** (run 005, on commit 2bcb09d; the RTL is frozen at d81f5b1). The figures below are from that run, and `signoff/excerpts/run-005.txt` holds the report's verdict lines and main figures. The project's own checks (clock insertion, port skew, clock cells, outline, utilization, IR share, scan shift through every chain, four-state reset) pass on the same layout, and each fails on its bad input. The IHP reference of the same commit is proved equal to the RTL outside the macros and passes the sustained workload.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 80 MHz (12.5 ns), ss 1.60 V 100 C | setup slack +0.448 ns (func), +1.542 ns (shift) | sign-off, run 005 |
| Hold | at ff and ss | +0.135 ns at ff, +0.548 ns at ss | sign-off, run 005 |
| Clock insertion delay | at most 3.5 ns at ss | 3.121 ns mean, 3.328 ns latest register | sign-off; own check |
| Clock cells | clock buffers, inverters and gating cells only | 268 clkbuf_16, 387 clkbuf_8, 100 sdlclkp | own check, run 005 layout |
| Port budgets, skew at port registers | 5.0 / 6.25 / 18 ns | met; port skew 0.062 ns | sign-off, run 005 |
| Static IR drop | 2% per rail (1% block share) | 0.203% | sign-off; own check |
| Routing layers | signals met1 to met4, met5 power | met5 signal wire 0 um | sign-off, run 005 |
| DRC, LVS, antennas | clean | 0 markers, LVS pass, 0 antenna faults | sign-off, run 005 |
| Throughput | 1 sample every 2 cycles | 2.000 cycles per sample | bench workload |
| Output latency | at most 20 cycles | 15 cycles | bench workload |
| Retune latency | at most 28 cycles | 27 (bound seen at the ports; 21 by design) | bench workload |
| Placed cells | about 37,000 | 39,384 placed, 36,386 synthesized | sign-off, run 005 |
| Starting utilization | 45% | 46.1% over the band at placement | own check |
| Outline | about 2:1, west to east | 2930.2 x 1156.0 um, 3.39 mm2, 2.53:1 | own check |
| Coverage | 90% lines and branches | 100% lines, 99.3% branches | sign-off, run 005 |
| Mutants | 85% and 70% caught | 93.3% (28 of 30), 95% in control (19 of 20) | sign-off, run 005 |
| Power at workload | (no limit) | 56.4 mW, 33.8 mW of it in the macros | sign-off, run 005 |

### Open items and known weaknesses

- Two locked limits misstate the requirement and stand in `signoff/pending`: the planned size of 74,000 cells (the requirement asks for about 37,000) and a 2% drop for the block, which is the whole budget of the chip and block together. Our check holds the block to 1%.
- The outline is 2.53:1, not 2:1. The macro rows set the width, and a 2:1 outline would need about 0.9 mm2 of cells at 45% (plan, section Floorplan).
- Placed cells are 39,384. 16 taps is the smallest setting the requirement accepts, so the count cannot come nearer 37,000.
- The SRAM has only a typical Liberty view. Timing through it rests on a derate by the kit's own slow and fast cell ratios and is an estimate. Its setup checks are derated at ss, but its hold checks keep the typical view's (negative) values, because the sign-off command takes any hold derate below 1 as easing the check.
- The bench sees the retune latency only as a bound at the ports (27 of 28 cycles). A retune that is late within the loop's margin would pass.
- Three mutants survive: lost resets of `u_combine.cmb_zone_last` and `u_f_acorr.trail`, whose registers take known values within the minimum reset, and an inverted valid in the fundamental band's term of `iq_line_start`, which is 1 only in cycles where the harmonic term is 1. No test within the specification reaches them.
- The bench does not check the exact cycle at which a register write lands, the data bytes of refused frames, a library rewrite that meets a burst on the same set (the specification allows a mix), or function with the clock gates open in test mode.
- The sign-off command's RTL check proves 17,344 of 18,404 compare points of the final netlist and rests on 20,000 random cycles for the other 1,060, mostly multiplier partial products. Its equivalence check against the synthesized netlist is a full proof, and CI proves the placed netlist equal to the RTL with the equivalence tool (`tools/README.rst`).
- No ECO stage was written, because the routed database had no violation left to fix.
- Global routing ends 15 tracks over its adjusted capacity on a few edges that still have free tracks. Detailed routing is clean. Magic's full rule deck was not run.

## Documents

- `doc/plan.rst`: the design plan, with data flow, sizing, latency budgets, the retune loop closure, clocks and resets, floorplan, outline and power.
- `doc/interface.rst`: everything seen at the ports and registers, with the ring frame format and the register map.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/integration.rst`: the hand-off views and the port note from IHP SG13G2.
- `runs/`: the table of layout runs and a record of each run that decided something.
- `signoff/excerpts/`: excerpts of the sign-off report.
- `tools/README.rst`: the tools that run each step, their versions and their make targets.

## Building

The project needs the installed PDK (`$PDK_ROOT` with sky130A and ihp-sg13g2), OpenROAD-flow-scripts (`$FLOW_HOME`), the open tools that the flow uses, the four tools named in `tools/README.rst`, and the `signoff` command, which is the project's sign-off. `build/` should be a link to a folder outside the checkout, for example under `/var/cache`.

| Command | What it does |
|---|---|
| `make ci` | the test command, which CI runs through `.ci/run` (about 4 minutes on 15 cores) |
| `make synth` | synthesis for sky130hd into `build/synth/hsp.v` |
| `make place` | floorplan, power grid, scan swap, global placement and scan stitch, with checks |
| `make final` | clock tree, routing, fill and GDS |
| `make signoff` | a clean rebuild to GDS, the full sign-off run and the project's own checks (about 20 minutes) |
| `make handoff` | GDS, LEF, netlist, DEF, Liberty and SPEF for each corner, and the SDCs, in `build/handoff/` |
| `make bench` | the testbench runs on the RTL |
| `make ihp-ref` | IHP synthesis, its equivalence with the RTL and the workload on its netlist |
