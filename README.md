# HSP: harmonic subband processor on sky130hd, release 1.2

`hsp` is the depth-tracking harmonic subband processor of an ultrasound receive chip, ported from IHP SG13G2 to sky130hd and closed at 80 MHz. It pairs the two lines of each pulse-inversion transmit, forms their sum (harmonic band) and difference (fundamental band), filters each band with a complex, conjugate-symmetric FIR decimating by two, and retunes each filter zone by zone from the measured frequency downshift. The block is one flat level with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros for the line buffer and the two coefficient libraries, 16 taps per band, and a register ring for configuration. The chip holds four copies.

![Layout of hsp](doc/layout.png)

Each macro row holds three flat macros and one turned by 90 degrees, at opposite corners, around a logic band that runs west to east (see the plan, section Floorplan).

## Release 1.2

Release 1.2 is power recovery in a new base layer. The function is that of release 1.1, and the layout is new, on the outline, macro places and orientations, pins and power grid of release 1.1, so the chip takes it without a change to its own floorplan. The power over the workload's line pairs (474,200 to 884,100 ns, the four lines after the library set-up) falls from 61.85 to 35.97 mW, and the power above the macros' fixed 16.0 mW from 45.85 to 19.97 mW, 56.4% less (target: at least 40%).

What changed, and why (findings F12 to F22 in `doc/design_review.rst`, measures and figures in the plan, section Power recovery):

- Each macro's clock is gated by its select, and each wrapper's read register by the pending read (F16, F17). The macros' timing model charges 13.8 pJ on every clock edge, selected or not, which was 17.8 mW. The wrappers of both kits gain the input `test_en`, driven from `scan_en`, so these gates are open in shift like every other (F12).
- The filters' multiplier and adder stages, the autocorrelators' first stage and previous word, the libraries' port registers and the retune's zone and rotation registers are clocked through gates whose enables are their load conditions (F18 to F21).
- The power window of the sign-off configuration holds the line pairs alone (F13), so `power_mw` is the block at work. `make power-window` prints the times it rests on.
- The clock tree drives its sink clusters with `clkbuf_4`, and copies a gate only above 128 registers, chosen by the clock power of 14 trials (run 013).
- 45 spare groups (11 cells each, `spare_NN_*`) stand in the band for metal-only changes (F15).
- Global routing ends with no overflow: the port-1 pins of each macro share one tie cell (F22), a 30 um square beyond each turned macro's halo takes repair buffers only, met3 and met4 keep a 0.1 reserve, and the placer aims at 90% of the routing capacity.
- The pins are read from release 1.1's layout (`release/1.1/hsp_pins.def`, written by `make release-1.1-pins`), and the sign-off command's `frozen` check holds ports, pins, pin order and outline to it. `views/hsp.lef` equals release 1.1's LEF but for its antenna lines, so the chip must run its antenna check again (see the integration notes).

The figures below are from run 014 (`make signoff` on commit 226311f, whose views were renewed from this build in the next commit), and `signoff/excerpts/run-014.txt` holds the report's verdict lines, main figures and own checks. Release 1.2 is commit 26145e0, whose layout inputs are those of commit dd7500a (later commits change documents only). Its release run (run 015) rebuilt it with `make signoff` from a clean checkout and an empty build folder: the final DEF is byte-identical to run 014's, every own check and self-test passed, `signoff run --record` on that build gave SIGNOFF PASS (31 passed) with every figure equal to run 014's, and `signoff run --release` gave SIGNOFF PASS with nothing open (32 passed). `runs/015-release-1.2.rst` and `signoff/excerpts/run-015.txt` hold the excerpts. The command refuses `--release` and `--record` in one run, so they ran one after the other on the same build.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Power over the line pairs | at least 40% less above the macros' fixed 16.0 mW | 35.969 mW, 19.969 above 16.0 (1.1: 61.848, 45.848): -56.4% | sign-off, runs 013 and 014 |
| Power parts, 1.1 to 1.2 (mW) | | macros 33.820 to 17.319, sequential 12.572 to 6.298, clock 7.887 to 4.743, combinational 7.569 to 7.610, internal 34.711 to 10.823, switching 10.995 to 9.004, leakage 0.142 to 0.142 | sign-off |
| Core clock | 80 MHz (12.5 ns), ss 1.60 V 100 C | setup slack +0.679 ns (func), +3.406 ns (shift) at ss | sign-off |
| Hold | every mode and corner | +0.114 ns at ff (both modes), +0.440 ns at ss | sign-off |
| Clock insertion delay | at most 3.5 ns at ss | 3.142 ns mean (sign-off), 3.380 ns at the latest register | sign-off; own check |
| Clock cells | clock buffers, inverters and gating cells only | 92 clkbuf_16, 31 clkbuf_8, 969 clkbuf_4, 103 sdlclkp (1.1: 205 clkbuf_16, 328 clkbuf_8, 100 sdlclkp) | own check |
| Clock-pin slew at typical | at most 150 ps | 103.6 ps | sign-off |
| Port budgets, skew at port registers | 5.0 / 6.25 / 18 ns from the mean arrival | met; port skew 0.079 ns | sign-off |
| Static IR drop | 1% per rail for the block | 0.176% | sign-off |
| Routing layers | signals met1 to met4, met5 power | met5 signal wire 0 um | sign-off |
| DRC, LVS, antennas | clean | 0 router and 0 deck markers, LVS pass, 0 antenna faults | sign-off |
| Global-route overflow | 0 before detailed routing | 0 | router, run 014 |
| Pins and outline | those of release 1.1 | ports, pins, pin order and outline kept | sign-off `frozen` |
| Spare cells | in the new base layer, within 43 to 47% at placement | 45 groups, 495 cells, 4,054 um2; cover radius 115.3 um over the open rows | flow log, own check |
| Throughput | 1 sample every 2 cycles | 2.000 cycles per sample | bench workload |
| Output latency | at most 20 cycles | 15 cycles | bench workload, latency |
| Retune latency | at most 28 cycles | 21 cycles, exact | bench workload, latency |
| Placed cells | about 37,000 | 40,472 placed, 35,985 synthesized | sign-off |
| Outline | about 2:1, west to east | 2575.84 x 1317.92 um, 1.95:1 | own check |
| Die area | at most 3,400,000 um2 (goal) | 3,394,751 um2 | sign-off goals |
| Starting utilization | 45% (43 to 47% at placement) | 46.8% at placement, 50.2% final | own check |
| SRAM hold at ff, requirement not eased | 0 ns or more | +0.176 ns | own check |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | sign-off |
| Mutants | 85% and 70% caught | 93.3% (28 of 30), 90% in control (18 of 20) | sign-off |

### Closed

- SIGNOFF PASS in both modes (run 015, 31 passed) on the layout that `make signoff` built from a clean checkout and an empty build folder, with `frozen` passing and the hand-off views rebuilt and equal to those in `views/`. `runs/signoff.csv` was renewed in that run. `signoff run --release` passes with nothing open.
- `make views-checks` (models within 6.2 ps of the block at every corner) and `make integration-check` of four copies (worst port-budget setup +3.347 ns at ss, hold +0.185 ns at ff) pass with their self-tests.
- CI (`.ci/run`, 8 steps, with `ci-frozen` in place of the ECO step of 1.1) passes in a fresh clone with an empty HOME.
- Every own check passes on it: clock insertion and port skew, clock cells, outline, aspect and utilization, floorplan (with the new corner squares and the spare flops), drop sources, SRAM hold in both modes, scan shift through all eight chains and four-state reset, each with a bad input that it fails on.
- The IHP reference (synthesis with the IHP wrappers, which gate their macro the same way with `sg13g2_slgcp_1`, equivalence outside the macros and the workload on its netlist) passes.
- The testbench is the locked bench of release 1.1, and all twelve runs pass on the RTL and the final netlist.

### Open, and known weaknesses

- `signoff/pending` holds one row of our own: the sign-off command reads an early check derate below 1 on the SRAM as easing its hold checks, though the macro's hold times are negative and the fast ratio tightens them. It was tried again on the 1.2 layout with signoff 1.6d and still fails that way. The constraints keep the typical hold values, and our SRAM hold check stands in, with the requirement held at zero.
- Four mutants survive. Three are those of 1.1: lost resets of `u_combine.cmb_zone_last` and `u_f_acorr.trail`, whose registers take known values within the minimum reset, and an inverted valid in the fundamental band's term of `iq_line_start`, which is 1 only where the harmonic term is 1. The fourth, `u_h_lib.ram_addr[3]` stuck at 0, is a new draw: at 16 taps a set holds 8 words, so the locked bench never addresses words 8 to 15 of a set, and no run reaches it.
- The sign-off command's RTL check proves 17,418 of 18,412 compare points and rests on 20,000 random cycles for the other 994, mostly multiplier partial products.
- Placed cells are 40,472, 1,141 more than 1.1: the `clkbuf_4` leaves add about 570 and the spares 495. 16 taps is the smallest setting that the requirement accepts.
- Branch coverage is 99.7%. The configuration registers' hold branch is reached only with `scan_en` at 1, which the bench keeps at 0 outside its bad inputs.
- The spare flip-flops carry no `dont_touch`, because one can stop the tree builder, so repair resized them to `dfrtp_1`.
- The register groups left free (976 flip-flops, about 3.6 mW) load in every cycle or carry the checked crossings (plan, section Power recovery). Combinational power did not fall (7.6 mW), and glitches are not counted by the sign-off command.
- The SRAM has only a typical Liberty view. Timing and power through it rest on a derate by the kit's own cell ratios and on the timing model's edge energy, and are estimates, as is the drop.
- The timing models cannot carry the mean clock arrival, and give the resets recovery arcs that credit the insertion delay, so the chip must bound both resets itself (see the integration notes). Scan timing at the copies' pins, the chip's antenna ratios on long ring links and Magic's full rule deck were not checked.

## Releases

| Release | Commit | Layout | How to rebuild |
|---|---|---|---|
| 1.0 | eeb9e44 | full flow from the 1.0 RTL | check out the commit with an empty build folder, then `make signoff`, `make handoff` and `make integration-check` |
| 1.1 | 0ebe098 | the 1.0 layout with the metal-only ECO | check out the commit with an empty build folder, then `make signoff` (which rebuilds the 1.0 layout from that commit's `release/1.0/hsp.v.gz` with `make start` and runs the ECO with `make eco-final`), `make views-checks` and `make integration-check` |
| 1.2 | 26145e0 | full flow from the 1.2 RTL, on 1.1's pins and outline | check out the commit with an empty build folder, then `make signoff`, `make views-checks` and `make integration-check` |

`release/1.1/hsp_pins.def` is a generated file: `make release-1.1-pins` writes it again from the layout that commit 0ebe098 builds, and needs the repository's history.

## Documents

- `doc/plan.rst`: the design plan, with data flow, sizing, latency budgets, the retune loop closure, clocks and resets, floorplan, outline and power.
- `doc/interface.rst`: everything seen at the ports and registers, with the ring frame format and the full register map.
- `doc/design_review.rst`: the review findings, their fixes and the runs or checks that cover them.
- `doc/integration.rst`: the hand-off views, how to place and time the block, the integration check and the port note from IHP SG13G2.
- `runs/`: the table of layout runs and a record of each run that decided something.
- `release/`: the outline, macros and pins of release 1.1, which the layout keeps.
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
| `make final` | clock tree, routing, the ECO stage, fill and GDS |
| `make signoff` | a clean rebuild of the layout, the hand-off views, the full sign-off run, and the project's own checks with their self-tests (about 25 minutes on 8 threads) |
| `make power-window` | the workload with a probe that prints where the line pairs start and the last word leaves |
| `make release-1.1-pins` | rebuild release 1.1 at its commit and write its outline, macros and pins to `release/1.1/hsp_pins.def` |
| `make handoff` | GDS, LEF, netlist, DEF, SPEF and a timing model per corner, and an SDC per mode and corner, in `build/handoff/` |
| `make views`, `make views-checks` | release the LEF and timing models into `views/`; compare the views with the block |
| `make integration-check` | four copies of the views in a test top, routed and timed |
| `make bench`, `make bench-selftest` | the testbench runs on the RTL; the bench's bad inputs |
| `make ihp-ref` | IHP synthesis, its equivalence with the RTL and the workload on its netlist |
