# HSP: harmonic subband processor on sky130hd, release 1.3

`hsp` is the depth-tracking harmonic subband processor of an ultrasound receive chip, ported from IHP SG13G2 to sky130hd and signed off at two speed grades on one layout: 80 MHz (`clk` at 12.5 ns) and 100 MHz (10.0 ns). It pairs the two lines of each pulse-inversion transmit, forms their sum (harmonic band) and difference (fundamental band), filters each band with a complex, conjugate-symmetric FIR decimating by two, and retunes each filter zone by zone from the measured frequency downshift. The block is one flat level with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros for the line buffer and the two coefficient libraries, 16 taps per band, and a register ring for configuration. The chip holds four copies.

![Layout of hsp](doc/layout.png)

Each macro row holds three flat macros and one turned by 90 degrees, at opposite corners, around a logic band that runs west to east (see the plan, section Floorplan). The picture is the layout of release 1.3 (run 017).

## Release 1.3

Release 1.3 adds a 100 MHz speed grade, so that a chip that samples at 50 MS/s can carry the block, and stays signed off at 80 MHz as a drop-in for the 80 MHz chip: the outline, pins, pin order, macro places and power grid are those of releases 1.1 and 1.2, and the function, ring, register map and the cycle of every port and register field are unchanged (every edge of the interface specification stays; latency 15 cycles, retune time 21 cycles). `ring_clk` and the scan shift clock stay at 25 MHz, and the port budgets stay in ns. One layout is built, at 10.0 ns, and two sign-off configurations judge it: `signoff/hsp.toml` (the 80 MHz limits of the requirements) and `signoff/hsp_100.toml` (the grade's limits, `clk` at 10.0 ns and crossings bounded to 10.0 ns, with its own design file `design_100.json`, so the bench runs at `+period_ns=10`). Both SDCs take the period from the mode's variable `HSP_CLK_PERIOD`.

What changed, and why (findings F23 to F32 in `doc/design_review.rst`, the plan's section 100 MHz grade, runs 016 and 017):

- Measured first (run 016): release 1.2 timed at 10.0 ns missed by -1.822 ns with 1,357 failing endpoints in every arithmetic unit; its RTL synthesized and placed at 10.0 ns closed timing but took 18,592 um2 more and 49.0% at placement, over the 47% bound. The grade was bound by area.
- F29: each filter slice's multipliers read their operand straight from a register (sum, then the held difference), and the weight select is the slice's own register, so `stage_valid[1]` no longer drives 272 select pins in front of the multipliers.
- F30: the autocorrelator's operand and sign selects come from the registered `lead`, not from `res_valid`.
- F31: one pipelined CORDIC serves both bands, with a tag that routes each angle back; the two bands never start a rotation in the same cycle. Synthesis at 10.0 ns then needs less area than release 1.2 at 12.5 ns (2,619,776 against 2,624,348 um2 with the macros), and utilization at placement is 45.7% with all 45 spare groups.
- F32: a soft square over the mouth of the gap that the ring ports come up, where global routing had ended 1 track over; it now ends with no overflow.
- The clock tree lets the builder cluster the sinks itself and copies gates above 96 registers: release 1.2's tree with `clkbuf_4` clusters put the latest register at 3.533 ns at the grade, over the 3.5 ns limit; now 3.192 ns (run 016, eleven trees).
- Hand-off constraints per mode, corner and grade (`hsp_*` at 12.5 ns, `hsp_100_*` at 10.0 ns); one set of timing models serves both. The integration check times the four copies at both grades. CI runs the grade's lock, design and bench and its early sign-off.

The figures below are from run 017: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit ce77601 with an empty build folder, which built the layout once and gave SIGNOFF PASS in both configurations (31 passed each) with every own check and self-test passing, and renewed `runs/signoff.csv`. Run 018 is `signoff run --release` of both configurations on that build: SIGNOFF PASS with nothing open (32 passed each). Release 1.3 is commit 590d1e8; its layout inputs are those of commit ce77601, and later commits change only documents and the record. `runs/017-signoff-1.3.rst`, `runs/018-release-1.3.rst` and `signoff/excerpts/run-017.txt`, `run-018-release.txt` hold the excerpts.

| Target | Specification | 80 MHz (`hsp`) | 100 MHz (`hsp_100`) | Source |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS, 31 passed; release 32 | PASS, 31 passed; release 32 | sign-off, runs 017 and 018 |
| Setup at ss | 0 or more | +2.328 ns (func), +4.016 ns (shift) | +0.466 ns (func), +1.516 ns (shift) | sign-off |
| Hold | 0 or more | +0.131 ns at ff (both modes), +0.561 ns at ss | +0.131 ns at ff (both modes) | sign-off |
| Power over the line pairs (tt) | 80 MHz: at least 40% less than 1.1 above the macros' fixed 16.0 mW | 37.075 mW, 21.075 above 16.0: -54.0% (1.1: 45.848, 1.2: 19.969) | 42.218 mW, 26.218 above 16.0 | sign-off |
| Power parts (mW) | | macros 17.319, sequential 6.882, clock 4.953, combinational 7.922, internal 11.565, switching 9.368, leakage 0.142 | macros 17.613, sequential 8.552, clock 6.166, combinational 9.887, internal 14.393, switching 11.684, leakage 0.142 | sign-off |
| Energy per input sample | | 927.5 pJ (15,197 nJ over 16,384 samples) | 845.2 pJ (13,848 nJ over 16,384 samples) | sign-off, window probe |
| Clock insertion delay | at most 3.5 ns at ss | 2.980 ns mean (sign-off); latest register 3.192 ns, mean 2.962 ns (own check) | same layout | sign-off; own check |
| Clock cells | clock buffers, inverters and gating cells only | 381 clkbuf_16, 148 clkbuf_8, 39 clkbuf_4, 107 sdlclkp | same | own check |
| Clock-pin slew at typical | at most 150 ps | 91.9 ps | 91.9 ps | sign-off |
| Port budgets, skew at port registers | 5.0 / 6.25 / 18 ns from the mean arrival | met; port skew 0.079 ns | met; output slack +1.553 ns at ss | sign-off |
| Static IR drop | 1% per rail | 0.185% | 0.227% | sign-off |
| Routing layers | signals met1 to met4, met5 power | met5 signal wire 0 um | same | sign-off |
| DRC, LVS, antennas | clean | 0 router and 0 deck markers, LVS pass, 0 antenna faults | same | sign-off |
| Global-route overflow | 0 before detailed routing | 0 at every stage | same layout | router, runs 016 and 017 |
| Pins and outline | those of release 1.1 | ports, pins, pin order and outline kept | same | sign-off `frozen` |
| Spare cells | within 43 to 47% at placement, at least 20 groups | 45 groups, 495 cells, 4,054 um2 | same | flow log, own check |
| Throughput, latency, retune | 2 cycles a sample, at most 20 and 28 cycles | 2.000, 15, 21 cycles | 2.000, 15, 21 cycles | bench |
| Placed cells | about 37,000 | 40,496 placed, 37,128 synthesized | same | sign-off |
| Outline, die area | about 2:1; at most 3,400,000 um2 | 2575.84 x 1317.92 um, 1.95:1, 3,394,751 um2 | same | own check, sign-off goals |
| Utilization | 43 to 47% at placement | 45.7% at placement, 50.5% final | same | own check |
| SRAM hold at ff, requirement not eased | 0 ns or more | +0.203 ns | same layout | own check |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | 100% lines, 99.7% branches (bench at 10.0 ns) | sign-off |
| Mutants | 85% and 70% caught | 93.3% (28 of 30), 90% in control (18 of 20) | 93.3%, 90% (same survivors) | sign-off |
| Integration (four copies) | budgets met at both grades | worst setup +3.973 ns ss, hold +0.113 ns ff | worst setup +1.473 ns ss, hold +0.113 ns ff | `make integration-check` |

### Closed

- Both configurations give SIGNOFF PASS on the layout that `make signoff` built once from a clean checkout and an empty build folder (run 017), with `frozen` passing and the hand-off views rebuilt and equal to those in `views/`; `runs/signoff.csv` was renewed there, with the grade's rows new. `signoff run --release` passes for both with nothing open (run 018).
- Every own check passes with its self-test, including the new floorplan item for the ring gap's mouth square (`band-mouth`). `make views-checks` (models within 7.4 ps of the block at every corner; hand-off SDCs of both grades equal to the project's) and `make integration-check` at both grades pass with their self-tests.
- CI (`.ci/run`, 8 steps, now with the grade's function checks and early sign-off) passes in a fresh clone with an empty HOME.
- The IHP reference takes the same RTL, stays equal to it outside the macros and passes the workload.
- The testbench is the locked bench, and all twelve runs pass at both periods on the RTL, and at 12.5 ns and 10.0 ns on the synthesized and final netlists (sign-off `gatesim` in each configuration).

### Open, and known weaknesses

- At 10.0 ns the locked bench's ring-reset sweep (steps of 14/45 of a ring period, 12.44 ns) reaches 45 of the 55 to 56 core cycles of a transfer, so about ten cycles see no ring reset in the grade's run; the 80 MHz run still reaches every cycle (F26).
- `signoff/pending` holds one row of our own: the sign-off command reads an early check derate below 1 on the SRAM as easing its hold checks, though the macro's hold times are negative and the fast ratio tightens them. The constraints keep the typical hold values, and our SRAM hold check stands in, with the requirement held at zero. It was tried again with signoff 1.6d on this layout in the 100 MHz configuration (`--only sdc` with the fast early check derate of 0.61 on the SRAM, run 018) and fails the same way: "the derate helps, by 39%".
- Four mutants survive, as in 1.2: lost resets of `u_combine.cmb_zone_last` and `u_f_acorr.trail`, an inverted valid in the fundamental band's term of `iq_line_start`, and `u_h_lib.ram_addr[3]` stuck at 0, which the locked bench never addresses at 16 taps.
- The sign-off command's RTL check proves 16,695 of 17,674 compare points and rests on 20,000 random cycles for the other 979, mostly multiplier partial products and CORDIC stages.
- Placed cells are 40,496 against about 37,000: the spares add 495 and the scan and clock cells the rest; 16 taps is the smallest setting that the requirement accepts.
- Power at 80 MHz rose by 1.106 mW against release 1.2 (larger cells from synthesis at 10.0 ns, and a clock tree without the `clkbuf_4` clusters, which had saved 0.28 mW), and stays 54.0% below release 1.1 above the fixed 16.0 mW. Combinational power is not reduced, and glitches are not counted by the sign-off command.
- Branch coverage is 99.7%: the configuration registers' hold branch is reached only with `scan_en` at 1.
- The spare flip-flops carry no `dont_touch`, so repair resized them. The register groups that load in every cycle or carry the checked crossings stay outside clock gates, as in 1.2 (plan, section Power recovery); they were not counted again for 1.3.
- The SRAM has only a typical Liberty view: timing, power and drop through it are estimates. The timing models cannot carry the mean clock arrival and give the resets optimistic recovery arcs (1.28 and 2.98 ns at ss), so the chip must bound both resets itself (integration notes). Scan timing at the copies' pins, the chip's antenna ratios on long ring links and Magic's full rule deck were not checked.
- The F31 condition (the two bands never start a rotation in the same cycle) rests on the structure of the input stream and on the bench, which compares every estimate with the model; no formal proof or RTL assertion holds it.

## Releases

| Release | Commit | Layout | How to rebuild |
|---|---|---|---|
| 1.0 | eeb9e44 | full flow from the 1.0 RTL | check out the commit with an empty build folder, then `make signoff`, `make handoff` and `make integration-check` |
| 1.1 | 0ebe098 | the 1.0 layout with the metal-only ECO | check out the commit with an empty build folder, then `make signoff` (which rebuilds the 1.0 layout from that commit's `release/1.0/hsp.v.gz` with `make start` and runs the ECO with `make eco-final`), `make views-checks` and `make integration-check` |
| 1.2 | 26145e0 | full flow from the 1.2 RTL, on 1.1's pins and outline | check out the commit with an empty build folder, then `make signoff`, `make views-checks` and `make integration-check` |
| 1.3 | 590d1e8 | full flow from the 1.3 RTL at 10.0 ns, on 1.1's pins and outline, judged at 80 and 100 MHz | check out the commit with an empty build folder, then `make signoff` (both configurations), `make views-checks` and `make integration-check` |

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
| `make signoff` | a clean rebuild of the layout at 10.0 ns, the hand-off views, the full sign-off run in both configurations (`signoff/hsp.toml` at 80 MHz, `signoff/hsp_100.toml` at 100 MHz), and the project's own checks with their self-tests (about an hour on 8 threads) |
| `make power-window` | the workload with a probe that prints where the line pairs start and the last word leaves, and how many samples they hold (`DESIGN_JSON=design_100.json` for the grade) |
| `make release-1.1-pins` | rebuild release 1.1 at its commit and write its outline, macros and pins to `release/1.1/hsp_pins.def` |
| `make handoff` | GDS, LEF, netlist, DEF, SPEF and a timing model per corner, and an SDC per mode, corner and grade, in `build/handoff/` |
| `make views`, `make views-checks` | release the LEF and timing models into `views/`; compare the views with the block |
| `make integration-check` | four copies of the views in a test top, routed and timed |
| `make bench`, `make bench-selftest` | the testbench runs on the RTL; the bench's bad inputs |
| `make ihp-ref` | IHP synthesis, its equivalence with the RTL and the workload on its netlist |
