# HSP: harmonic subband processor on sky130hd, release 1.1

`hsp` is the depth-tracking harmonic subband processor of an ultrasound receive chip, ported from IHP SG13G2 to sky130hd and closed at 80 MHz. It pairs the two lines of each pulse-inversion transmit, forms their sum (harmonic band) and difference (fundamental band), filters each band with a complex, conjugate-symmetric FIR decimating by two, and retunes each filter zone by zone from the measured frequency downshift. The block is one flat level with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros for the line buffer and the two coefficient libraries, 16 taps per band, and a register ring for configuration. The chip holds four copies.

![Layout of hsp](doc/layout.png)

Each macro row holds three flat macros and one turned by 90 degrees, at opposite corners, around a logic band that runs west to east (see the plan, section Floorplan).

## Release 1.1

Release 1.1 makes one change in function to release 1.0. Every clock gate now takes its test enable from `scan_en` instead of `test_mode` (finding F11 in `doc/design_review.rst`). In 1.0 the gates were held open in capture (`test_mode` 1, `scan_en` 0), so the gated registers loaded in every cycle, the filter data and the state registers differed from functional mode, and a stuck-at fault in a gate's enable logic could not be seen by a capture. The specification now defines capture as functional mode, and the bench's registers run checks a whole workload in capture against the model. That run fails on the 1.0 RTL with 9,774 errors and passes on 1.1.

The base layers were kept. The 1.1 layout is the 1.0 layout, rebuilt exactly from the release 1.0 netlist, with the clock gates' `SCE` pins moved to the `scan_en` network by a metal-only ECO (`flow/eco_metal.tcl`). The sign-off command's `frozen` check compares it with the rebuilt 1.0 layout, and its `equiv` and `rtl` checks compare it with the 1.1 synthesis and RTL.

The figures below are from run 011 (`make signoff SIGNOFF_FLAGS=--record` on commit 18ffde4, whose later commits change documents only), and `signoff/excerpts/run-011.txt` holds the report's verdict lines, main figures and the own checks. Release 1.1 is commit 0ebe098. Its release run (run 012) rebuilt it from a clean checkout with an empty build folder and gave SIGNOFF PASS with every figure of run 011 equal and the same final DEF, passed every own check, the hand-off view checks and the integration check, and gave SIGNOFF PASS with `--release` as well (`runs/012-release-1.1.rst`). Later commits change documents only.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 80 MHz (12.5 ns), ss 1.60 V 100 C | setup slack +0.451 ns (func), +1.948 ns (shift) at ss | sign-off, run 011 |
| Hold | every mode and corner | +0.120 ns at ff (both modes), +0.563 ns at ss | sign-off, run 011 |
| Clock insertion delay | at most 3.5 ns at ss | 2.963 ns mean, 3.165 ns at the latest register | sign-off; own check |
| Clock cells | clock buffers, inverters and gating cells only | 205 clkbuf_16, 328 clkbuf_8, 100 sdlclkp | own check |
| Port budgets, skew at port registers | 5.0 / 6.25 / 18 ns from the mean arrival | met; port skew 0.054 ns | sign-off, run 011 |
| Static IR drop | 1% per rail for the block | 0.236% | sign-off, run 011 |
| Routing layers | signals met1 to met4, met5 power | met5 signal wire 0 um | sign-off, run 011 |
| DRC, LVS, antennas | clean | 0 router and 0 deck markers, LVS pass, 0 antenna faults | sign-off, run 011 |
| Metal-only change | base layers kept | 0 cells added, removed, resized or moved; 53 nets rerouted; met5 and via4 unchanged | sign-off `frozen`, run 011 |
| Throughput | 1 sample every 2 cycles | 2.000 cycles per sample | bench workload |
| Output latency | at most 20 cycles | 15 cycles, 13 to 15 at every zone size 16 to 128 | bench workload, latency |
| Retune latency | at most 28 cycles | 21 cycles, exact, at every zone size | bench workload, latency |
| Capture mode | as functional mode | 8,797 words, 488 estimates, 48 register reads, 0 mismatches | bench registers |
| Placed cells | about 37,000 | 39,331 placed (those of 1.0), 36,193 synthesized from the 1.1 RTL | sign-off, run 011 |
| Outline | about 2:1, west to east | 2575.84 x 1317.92 um, 1.95:1 | own check |
| Die area | at most 3,400,000 um2 (goal) | 3,394,751 um2 | sign-off goals |
| Starting utilization | 45% (43 to 47% at placement) | 46.8% at placement, 49.9% final | own check |
| Global-route overflow | 0 before detailed routing | 1 track over the adjusted capacity in the 1.0 layout, on one edge with free tracks | router, runs 008 and 011 |
| SRAM hold at ff, requirement not eased | 0 ns or more | +0.227 ns | own check |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | sign-off, run 011 |
| Mutants | 85% and 70% caught | 93.3% (28 of 30), 95% in control (19 of 20) | sign-off, run 011 |
| Power at workload | (no limit) | 56.4 mW, 33.8 mW of it in the macros | sign-off, run 011 |

### What the ECO changed

- The ECO walks the `test_mode` network (30 nets, 100 gate test enables and 10 other loads) and moves 50 pins to the nearest `scan_en` net of the same polarity: 46 gate `SCE` pins and 4 inputs of buffers that drive gates alone. No cell is left idle.
- The 46 nets that lost or gained a pin were routed again. The router moved 6 neighbouring nets to clear the 5 markers of its first pass, and the metal fill changed beside the new wires, so `frozen` counts 53 nets rerouted.
- Layers changed, counted in nets: li1 42 and mcon 42 (the router's pin-access pads and cuts), met1 51, via 49, met2 51, via2 32, met3 33, via3 10, met4 11. met5, via4 and every base layer are unchanged.
- The touched nets' worst slew is 0.750 ns at ss against 1.5 ns, and the block has no slew or capacitance violation at either corner. The scan shift check passes through all eight chains of the ECO netlist.
- Against 1.0 (run 008) the recorded figures moved by little: synthesized cells 36,386 to 36,193 (the 1.1 netlist), wire length 1,840,150 to 1,839,226 um, hold slack +0.04 ps, setup slack +0.002 ps, power +0.0015 mW. The LEF is unchanged, and the three timing models in `views/` were renewed (at most 14 ps apart from 1.0's).
- The start, rebuilt by `make start`, is byte-identical to release 1.0's layout in DEF, database, netlist and SPEF, and equal in its GDS but for time stamps.

### Closed

- SIGNOFF PASS in both modes on the ECO layout, with `frozen` passing and the hand-off views rebuilt and proved equal to those in `views/`.
- Every own check passes on it: clock insertion and port skew, clock cells, outline, aspect and utilization, floorplan (on the start's placement, which the ECO keeps), drop sources, SRAM hold, scan shift through all eight chains and four-state reset, each with a bad input that it fails on. The hand-off SDCs and timing models pass their checks against the block, and the integration check of four copies passes with every budget met (worst setup +3.020 ns at ss, worst hold +0.131 ns at ff).
- The ECO stage of `make final` was run once with real violations, on the 1.0 routed database at a period 0.6 ns shorter (run 010). The run showed three faults, which are mended: the stage locked cells before the repair and so could only buffer, its margin did not cover what routing lost, and it passed with violations left and no antenna check. It now went from -0.447 to +0.081 ns with 220 cells resized and no marker.
- CI rebuilds the 1.0 layout, runs the ECO and has `frozen` judge it (`ci-eco`).

### Open, and known weaknesses

- `signoff/pending` holds one row of our own: the sign-off command reads an early check derate below 1 on the SRAM as easing its hold checks ("the derate helps, by 39%"), though the macro's hold times are negative and the fast ratio tightens them. It was tried again on signoff 1.6d in run 011 and still fails that way. The constraints keep the typical hold values, and our SRAM hold check stands in, with the requirement held at zero.
- The router's pin-access vias changed li1 and mcon at 42 nets, since a moved pin is reached through a new pad. Where li1 counts as a base layer, the change is not metal-only on that layer.
- Global routing of the 1.0 layout ends 1 track over the adjusted capacity (80% of the tracks) on one edge. Detailed routing was started there, against the rule of zero overflow, and found no marker.
- Placed cells are 39,331. 16 taps is the smallest setting that the requirement accepts, so the count cannot come nearer 37,000.
- Branch coverage is 99.7%. The hold branch of the configuration registers (an edge of the open gate with no write) is now reached only with `scan_en` at 1, which the bench keeps at 0 outside its bad inputs.
- 1.0 has no spare cells, so this layout can take no other change that needs a gate. The plan (section Metal-only changes) says what spares the next base-layer revision should carry.
- The SRAM has only a typical Liberty view. Timing through it rests on a derate by the kit's own cell ratios and is an estimate, as are its power and the drop.
- Three mutants survive: lost resets of `u_combine.cmb_zone_last` and `u_f_acorr.trail`, whose registers take known values within the minimum reset, and an inverted valid in the fundamental band's term of `iq_line_start`, which is 1 only in cycles where the harmonic term is 1. No test within the specification reaches them.
- The sign-off command's RTL check proves 17,332 of 18,404 compare points of the final netlist and rests on 20,000 random cycles for the other 1,072, mostly multiplier partial products. CI proves the placed netlist of a fresh placement of the 1.1 netlist equal to the RTL with the equivalence tool.
- The timing models cannot carry the mean clock arrival, and give the resets recovery arcs that credit the insertion delay, so the chip must bound both resets itself (see the integration notes). Scan timing at the copies' pins, the chip's antenna ratios on long ring links and Magic's full rule deck were not checked.

## Releases

| Release | Commit | Layout | How to rebuild |
|---|---|---|---|
| 1.0 | eeb9e44 | full flow from the 1.0 RTL | check out the commit with an empty build folder, then `make signoff`, `make handoff` and `make integration-check` |
| 1.1 | 0ebe098 | the 1.0 layout with the metal-only ECO | check out the commit with an empty build folder, then `make signoff` (which rebuilds the 1.0 layout from `release/1.0/hsp.v.gz` with `make start` and runs the ECO with `make eco-final`), `make views-checks` and `make integration-check` |

`release/1.0/hsp.v.gz` is a generated file: `make release-1.0-netlist` writes it again from the RTL of commit eeb9e44, and needs the repository's history.

## Documents

- `doc/plan.rst`: the design plan, with data flow, sizing, latency budgets, the retune loop closure, clocks and resets, floorplan, outline and power.
- `doc/interface.rst`: everything seen at the ports and registers, with the ring frame format and the full register map.
- `doc/design_review.rst`: the review findings, their fixes and the runs or checks that cover them.
- `doc/integration.rst`: the hand-off views, how to place and time the block, the integration check and the port note from IHP SG13G2.
- `runs/`: the table of layout runs and a record of each run that decided something.
- `release/`: the netlist from which release 1.0's layout is rebuilt.
- `signoff/excerpts/`: excerpts of the sign-off report.
- `tools/README.rst`: the tools that run each step, their versions and their make targets.

## Building

The project needs the installed PDK (`$PDK_ROOT` with sky130A and ihp-sg13g2), OpenROAD-flow-scripts (`$FLOW_HOME`), the open tools that the flow uses, the four tools named in `tools/README.rst`, and the `signoff` command, which is the project's sign-off. `build/` should be a link to a folder outside the checkout, for example under `/var/cache`.

| Command | What it does |
|---|---|
| `make ci` | the test command, which CI runs through `.ci/run` |
| `make synth` | synthesis for sky130hd into `build/synth/hsp.v` |
| `make place` | floorplan, power grid, scan swap, global placement and scan stitch, with checks |
| `make grt` | the layout through global routing, where a floorplan is judged |
| `make final` | clock tree, routing, the ECO stage, fill and GDS, for the current netlist (a new base-layer layout, not release 1.1) |
| `make start` | the release 1.0 layout, from `release/1.0/hsp.v.gz`, in `build/start/` |
| `make eco-final` | the metal-only ECO on the start, then fill, extraction and GDS: the 1.1 layout in `build/flow/` |
| `make eco-trial` | the repair path of `make final`'s ECO stage on the start at a period 0.6 ns shorter (run 010) |
| `make signoff` | a clean rebuild of the start, the ECO, the hand-off views, the full sign-off run, and the project's own checks with their self-tests (about 19 minutes on 8 threads) |
| `make handoff` | GDS, LEF, netlist, DEF, SPEF and a timing model per corner, and an SDC per mode and corner, in `build/handoff/` |
| `make views`, `make views-checks` | release the LEF and timing models into `views/`; compare the views with the block |
| `make integration-check` | four copies of the views in a test top, routed and timed |
| `make bench`, `make bench-selftest` | the testbench runs on the RTL; the bench's bad inputs |
| `make ihp-ref` | IHP synthesis, its equivalence with the RTL and the workload on its netlist |
