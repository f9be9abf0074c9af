# HSP: harmonic subband processor on sky130hd, release 1.0

`hsp` is the depth-tracking harmonic subband processor of an ultrasound receive chip, ported from IHP SG13G2 to sky130hd and closed at 80 MHz. It pairs the two lines of each pulse-inversion transmit, forms their sum (harmonic band) and difference (fundamental band), filters each band with a complex, conjugate-symmetric FIR decimating by two, and retunes each filter zone by zone from the measured frequency downshift. The block is one flat level with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros for the line buffer and the two coefficient libraries, 16 taps per band, and a register ring for configuration. The chip holds four copies.

![Layout of hsp](doc/layout.png)

Each macro row holds three flat macros and one turned by 90 degrees, at opposite corners, around a logic band that runs west to east (see the plan, section Floorplan).

## Release 1.0

The figures below are from run 008 (`make signoff`'s layout of the commit named in `runs/runs.rst`, judged by the sign-off command with `--record`), and `signoff/excerpts/run-008.txt` holds the report's verdict lines, main figures and the own checks. Release 1.0 is commit eeb9e44: its release run (run 009) rebuilt it from a clean checkout with an empty build folder, gave SIGNOFF PASS with every recorded figure of run 008 equal, passed every own check, the hand-off view checks and the integration check, and gave SIGNOFF PASS with `--release` as well (`runs/009-release.rst`). Later commits change documents only. The RTL is frozen at d81f5b1.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 80 MHz (12.5 ns), ss 1.60 V 100 C | setup slack +0.451 ns (func), +1.949 ns (shift) at ss | sign-off, run 008 |
| Hold | every mode and corner | +0.120 ns at ff (both modes), +0.563 ns at ss | sign-off, run 008 |
| Clock insertion delay | at most 3.5 ns at ss | 2.963 ns mean, 3.166 ns at the latest register | sign-off; own check |
| Clock cells | clock buffers, inverters and gating cells only | 205 clkbuf_16, 328 clkbuf_8, 100 sdlclkp | own check |
| Port budgets, skew at port registers | 5.0 / 6.25 / 18 ns from the mean arrival | met; port skew 0.054 ns | sign-off, run 008 |
| Static IR drop | 1% per rail for the block | 0.236% | sign-off, run 008 |
| Routing layers | signals met1 to met4, met5 power | met5 signal wire 0 um | sign-off, run 008 |
| DRC, LVS, antennas | clean | 0 router and 0 deck markers, LVS pass, 0 antenna faults | sign-off, run 008 |
| Throughput | 1 sample every 2 cycles | 2.000 cycles per sample | bench workload |
| Output latency | at most 20 cycles | 15 cycles, 13 to 15 at every zone size 16 to 128 | bench workload, latency |
| Retune latency | at most 28 cycles | 21 cycles, exact, at every zone size | bench workload, latency |
| Placed cells | about 37,000 | 39,331 placed, 36,386 synthesized | sign-off, run 008 |
| Outline | about 2:1, west to east | 2575.84 x 1317.92 um, 1.95:1 | own check |
| Die area | at most 3,400,000 um2 (goal) | 3,394,751 um2 | sign-off goals |
| Starting utilization | 45% (43 to 47% at placement) | 46.9% at placement, 49.9% final | own check |
| Global-route overflow | 0 before detailed routing | 1 track over the adjusted capacity, on one edge with free tracks | router, run 008 |
| SRAM hold at ff, requirement not eased | 0 ns or more | +0.227 ns | own check |
| Coverage | 90% lines and branches | 100% lines, 100% branches | sign-off, run 008 |
| Mutants | 85% and 70% caught | 93.3% (28 of 30), 95% in control (19 of 20) | sign-off, run 008 |
| Power at workload | (no limit) | 56.4 mW, 33.8 mW of it in the macros | sign-off, run 008 |

### Closed

- SIGNOFF PASS in both modes on the 2:1 layout, with the hand-off views rebuilt and proved equal to the released ones in `views/` by each run.
- The ECO stage (`flow/eco.tcl`, run by `make final` before the fillers) repairs setup, hold, slew and capacitance at both corners on the routed database and routes the touched nets again. On this layout its log says it changed nothing.
- Own checks, each with a bad input that it fails on: clock insertion and port skew, clock cells, outline, aspect and utilization, floorplan (slots, faces, keep-outs, pins, layers, met5 joins of the turned macros, chains), drop sources, SRAM hold, scan shift through all eight chains, four-state reset, the hand-off SDCs and timing models against the block, and the integration check of four copies.
- The bench checks latency at every zone size, the exact retune time, the cycle at which each register class's write takes effect, the data bytes of refused frames, the STATUS set-versus-clear collision and test mode with `scan_en` low, and each new check fails on its bad input (`make bench-selftest`).

### Open, and known weaknesses

- `signoff/pending` holds one row of our own: the sign-off command reads an early check derate below 1 on the SRAM as easing its hold checks ("the derate helps, by 39%"), though the macro's hold times are negative and the fast ratio tightens them. The constraints keep the typical hold values, and our SRAM hold check stands in, with the requirement held at zero.
- Global routing ends 1 track over the adjusted capacity (80% of the tracks) on one edge. Fifteen trials of the floorplan (run 006) ended between 1 and 34 tracks over, and the last settings moved it between 1 and 9 on scattered single edges. Detailed routing was started there, against the rule of zero overflow, and found no marker.
- Placed cells are 39,331. 16 taps is the smallest setting that the requirement accepts, so the count cannot come nearer 37,000.
- The SRAM has only a typical Liberty view. Timing through it rests on a derate by the kit's own cell ratios and is an estimate, as are its power and the drop.
- With `test_mode` high the clock gates are open, so the gated registers load every cycle and the filter results differ from functional mode. The specification leaves them undefined there. The strict check (`+test=registers +test_mode_data=1`) fails and is kept as a listed miss.
- Three mutants survive: lost resets of `u_combine.cmb_zone_last` and `u_f_acorr.trail`, whose registers take known values within the minimum reset, and an inverted valid in the fundamental band's term of `iq_line_start`, which is 1 only in cycles where the harmonic term is 1. No test within the specification reaches them.
- The sign-off command's RTL check proves 17,347 of 18,404 compare points of the final netlist and rests on 20,000 random cycles for the other 1,057, mostly multiplier partial products. CI proves the placed netlist equal to the RTL with the equivalence tool.
- The timing models cannot carry the mean clock arrival, and give the resets recovery arcs that credit the insertion delay, so the chip must bound both resets itself (see the integration notes). Scan timing at the copies' pins, the chip's antenna ratios on long ring links and Magic's full rule deck were not checked.

## Documents

- `doc/plan.rst`: the design plan, with data flow, sizing, latency budgets, the retune loop closure, clocks and resets, floorplan, outline and power.
- `doc/interface.rst`: everything seen at the ports and registers, with the ring frame format and the full register map.
- `doc/design_review.rst`: the review findings, their fixes and the runs or checks that cover them.
- `doc/integration.rst`: the hand-off views, how to place and time the block, the integration check and the port note from IHP SG13G2.
- `runs/`: the table of layout runs and a record of each run that decided something.
- `signoff/excerpts/`: excerpts of the sign-off report.
- `tools/README.rst`: the tools that run each step, their versions and their make targets.

## Building

The project needs the installed PDK (`$PDK_ROOT` with sky130A and ihp-sg13g2), OpenROAD-flow-scripts (`$FLOW_HOME`), the open tools that the flow uses, the four tools named in `tools/README.rst`, and the `signoff` command, which is the project's sign-off. `build/` should be a link to a folder outside the checkout, for example under `/var/cache`. To rebuild release 1.0, check out its commit with an empty build folder and run `make signoff`, then `make handoff` and `make integration-check`.

| Command | What it does |
|---|---|
| `make ci` | the test command, which CI runs through `.ci/run` |
| `make synth` | synthesis for sky130hd into `build/synth/hsp.v` |
| `make place` | floorplan, power grid, scan swap, global placement and scan stitch, with checks |
| `make grt` | the layout through global routing, where a floorplan is judged |
| `make final` | clock tree, routing, the ECO stage, fill and GDS |
| `make signoff` | a clean rebuild to GDS and the hand-off views, the full sign-off run, and the project's own checks with their self-tests (about 25 minutes) |
| `make handoff` | GDS, LEF, netlist, DEF, SPEF and a timing model per corner, and an SDC per mode and corner, in `build/handoff/` |
| `make views`, `make views-checks` | release the LEF and timing models into `views/`; compare the views with the block |
| `make integration-check` | four copies of the views in a test top, routed and timed |
| `make bench`, `make bench-selftest` | the testbench runs on the RTL; the bench's bad inputs |
| `make ihp-ref` | IHP synthesis, its equivalence with the RTL and the workload on its netlist |
