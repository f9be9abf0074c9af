# HSP: harmonic subband processor on sky130hd, release 1.6

`hsp` is the depth-tracking harmonic subband processor of an ultrasound receive chip, ported from IHP SG13G2 to sky130hd. It pairs the two lines of each pulse-inversion transmit, forms their sum (harmonic band) and difference (fundamental band), filters each band with a complex, conjugate-symmetric FIR decimating by two, and retunes each filter zone by zone from the measured frequency downshift. The block is one flat level with 16 taps per band, a register ring for configuration, and SRAM macros (`sky130_sram_2kbyte_1rw1r_32x512_8`) for the line buffer and the two coefficient libraries. The chip holds four copies.

Release 1.6 holds the two blocks of release 1.5 on the same outlines and pins, built again from netlists without `and2_0` and with one ECO each:

- `hsp`, the main block: eight macros on 2575.84 x 1317.92 um, signed off at 80 MHz (`clk` at 12.5 ns) and at 100 MHz (10.0 ns) on one layout.
- `hsp_compact`, a derivative for a lower-cost chip, built with the define `HSP_COMPACT`: each library keeps the 8 words a set that 16 taps read in one macro, so it has six macros, on 2420 x 1210 um, signed off at 80 MHz.

![Layout of hsp](doc/layout.png)

The main block's macro rows hold three flat macros and one turned by 90 degrees around a logic band that runs west to east (plan, section Floorplan); the picture is its layout of release 1.6 (run 027). The derivative's rows hold three flat macros each around a full-height band (plan, section Compact derivative), in [doc/layout_compact.png](doc/layout_compact.png) (run 027).

## Release 1.6

Release 1.6 answers three questions of a chip team's hand-off list on the released layouts: whether capture is timed, whether the grid and the wires keep within the kit's electromigration limits, and whether the layouts are clean under Magic's rules (findings F48 to F58 in `doc/design_review.rst`, runs 026 and 027).

- Capture mode. Each configuration has a third mode, `capture` (`constraints/hsp_capture.sdc`): both clocks at 25 MHz from the tester's two channels, asynchronous as in the other modes, `test_mode` at 1 and `scan_en` free. `scan_en`, `rst_n` and `ring_rst_n` are budgeted 18.0 ns and 0.0 ns from the mean arrival of each clock whose registers they reach, single-cycle, and the other ports keep their functional or shift budgets (interface specification, section Capture timing). The crossings keep the bound of one core period, counted from registers, and the bypassed resets have a crossing entry of capture's own. The budgets are the specification's and the configurations' rows, since the limits name only `func` and `shift`.
- The reset ECO. In capture each reset reached its synchronizer's own two flip-flops straight from the port buffer, and their removal missed by up to 0.085 ns at ss (F51). The ECO stage now puts a delay cell ahead of each synchronizer's reset pins: two cells and four nets in each layout, nothing else moved. The views were rebuilt from the new layouts; the abstracts are unchanged.
- Capture at the copies' pins. Both blocks have capture models at ss and ff (`views/*_capture.lib`), held by the view checks per pin and per clock. The integration notes give how the chip brings `scan_en`, `test_mode` and the resets to the copies, and the integration check builds it so and times capture at 25 MHz, 48 of 48 checks at the test inputs of four copies.
- Current density. `make check-em` judges every supply segment, via and SRAM supply pin against the technology LEF's DC limit, with the currents of a power and drop run at ff (1.95 V), and every routed net's RMS current against the AC limit, from the charge per edge and the driver's transition at ff. The limits are carried from 90 C to 100 C by Black's equation at 0.9 eV (factor 0.680), so every ratio is an estimate, and those of the grid and the SRAM pins rest on the SRAM's fixed 2.0 mW as well (plan, section Current density).
- Magic's rules. `magic = true` in all three configurations. The GDS merge streams the standard cells from the kit's own layouts, because the flow's copies of some cells break `licon.8a` (6 markers in the main block, 1 in the derivative). The kit's own `and2_0` then broke `npc.2` in KLayout's deck beside some neighbours, so the library set-up removes it and both layouts are built again from new netlists (F59), on the same outlines and pins. The sign-off command's own run of Magic's rules reads its flattened copy of a layout for hours and ends in its time-out, so that item stays open with a `tool:` row, and our tiled run of the same rules stands in: no marker on either layout.

The figures below are from run 028: `make signoff` twice in clean clones with empty build folders, beside the specification's lock, which built byte-identical layouts of both blocks. Run 028a (commit 151fe51) gave the three sign-off verdicts; run 028b (commit ac25e08, whose current-density check takes the test input trees at the tester's rate) gave the own checks and self-tests, and the view checks and the integration checks of both blocks passed with their self-tests on its build. Run 028b's own sign-off runs were cut short when the machine ran out of memory with both builds and a CI run at once (runs/028-release-1.6.rst). Release 1.6 is commit dc2dc98; its build inputs are those of commit ac25e08, and later commits change only documents, records and the project's own rows of `signoff/pending`. `runs/026-capture-electromigration.rst`, `runs/027-magic-and2.rst`, `runs/028-release-1.6.rst` and `signoff/excerpts/run-026.txt` to `run-028.txt` hold the excerpts. Release 1.6 is not signed off: two items stay open (section Open).

| Target | Specification | 80 MHz (`hsp`) | 100 MHz (`hsp_100`) | Compact, 80 MHz (`hsp_compact`) | Source |
|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF OPEN, 31 passed, `drc` open (Magic run's time-out) | SIGNOFF OPEN, 31 passed, same | SIGNOFF OPEN, 30 passed, same | sign-off, run 028a |
| Setup at ss | 0 or more | +2.651 ns (func), +4.323 ns (shift), +5.251 ns (capture) | +0.628 ns (func), +1.823 ns (shift), +2.751 ns (capture) | +0.814 ns (func), +2.776 ns (shift), +4.757 ns (capture) | sign-off |
| Hold | 0 or more | +0.135 ns (func), +0.111 ns (shift and capture) at ff, +0.482 ns at ss | same | +0.133 ns (func), +0.126 ns (shift and capture) at ff, +0.443 ns at ss | sign-off |
| Capture, `scan_en` at scan enables and clock gates (setup at ss, hold at ff) | 18.0 / 0.0 ns from each clock | +14.648 / +0.343 ns (`clk`), +14.577 / +0.793 ns (`ring_clk`) | same | +11.873 / +0.609 ns (`clk`), +10.980 / +1.638 ns (`ring_clk`) | own figures (`make capture-figures`) |
| Capture, reset recovery at ss and removal at ff | 18.0 / 0.0 ns | +16.443 / +0.191 ns (`rst_n`), +17.441 / +0.299 ns (`ring_rst_n`) | same | +15.291 / +0.223 ns (`rst_n`), +16.865 / +0.265 ns (`ring_rst_n`) | own figures |
| Power over the line pairs (tt) | 80 MHz: at least 40% less than 1.1 above the macros' fixed 16.0 mW | 36.731 mW, 20.731 above 16.0: -54.8% (1.1: 45.848, 1.2: 19.969) | 41.789 mW, 25.789 above 16.0 | 31.839 mW, 4.892 mW (13.3%) below `hsp`; 19.839 above its six macros' fixed 12.0 | sign-off |
| Energy per input sample | | 918.9 pJ | 836.6 pJ | 796.6 pJ | sign-off, window probe |
| Clock insertion delay | at most 3.5 ns at ss | 3.165 ns mean (sign-off); latest register 3.443 ns (own check) | same layout | 3.499 ns mean (sign-off); latest register 3.714 ns, **missed** (own check, `signoff/pending`) | sign-off; own check |
| Clock-pin slew at typical | at most 150 ps | 106.8 ps | 106.8 ps | 96.4 ps | sign-off |
| Port budgets, skew at port registers | 5.0 / 6.25 / 18 ns from the mean arrival | met; port skew 0.117 ns over the three modes | met | met; port skew 0.109 ns | sign-off |
| Static IR drop | 1% per rail | 0.187% | 0.230% | 0.175% | sign-off |
| Current density, worst of the limit at 100 C (estimates) | 1.0 or less | judged at 100 MHz | grid wires 0.203, vias 0.530, SRAM pins 0.150, clock nets 0.837, other nets 0.852 | grid wires 0.122, vias 0.519, SRAM pins 0.116, clock nets 0.795, other nets 0.752 | own check |
| DRC, LVS, antennas | clean | KLayout's deck: 0 markers (its marker database; the `drc` check stays open on the Magic run); Magic's rules: 0 markers in our tiled check; LVS pass; 0 router markers, 0 antenna faults | same | same | sign-off; own check |
| Placed cells | about 37,000 | 39,783 placed, 36,340 synthesized | same | 35,722 placed, 32,627 synthesized | sign-off |
| Outline, die area | about 2:1; `hsp` at most 3,400,000 um2, `hsp_compact` at most 3,000,000 um2 | 2575.84 x 1317.92 um, 3,394,751 um2 | same | 2420 x 1210 um, 2,928,200 um2 | own check, sign-off goals |
| Utilization | 43 to 47% at placement | 45.2% at placement, 49.9% final | same | 44.8% at placement, 48.7% final | own check |
| SRAM hold at ff, requirement not eased | 0 ns or more | +0.121 ns | same layout | +0.096 ns | own check |
| Throughput, latency, retune | 2 cycles a sample, at most 20 and 28 cycles | 2.000, 15, 21 cycles | 2.000, 15, 21 cycles | 2.000, 15, 21 cycles | bench |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | same | 100% lines, 99.7% branches | sign-off |
| Mutants | 85% and 70% caught | 93.3% (28 of 30), 95% in control (19 of 20); at a release 28 of 30, 18 of 20 | same | 93.3% (28 of 30), 95% in control (19 of 20) | sign-off |
| Reset sweeps, cycles of a library transfer reached | each reset, alone and together, in every cycle | 46 of 46 (each sweep) | 57 of 57 (each sweep; locked bench 45) | 46 of 46 (each sweep) | extra benches |
| Integration, functional (four copies) | budgets met | setup +3.497 ns ss, hold +0.069 ns ff | setup +0.997 ns ss, hold +0.069 ns ff | setup +3.576 ns ss, hold +0.023 ns ff | integration check |
| Integration, shift at 25 MHz | every scan pin timed, budgets met | 128 of 128 pins; hold +0.095 ns ff | same | 128 of 128 pins; hold +0.115 ns ff | integration check |
| Integration, capture at 25 MHz | every test input timed against each clock, budgets met | 48 of 48 checks; worst removal +0.125 ns ff (`rst_n`), worst hold +0.332 ns ff (`scan_en`) | same | 48 of 48 checks; worst removal +0.112 ns ff (`ring_rst_n`) | integration check |
| Integration, top nets | no antenna, slew or load violation | 0, 0, 0 (23 diodes) | same | 0, 0, 0 (16 diodes) | integration check |

The main block's current density is judged at 100 MHz, the harder grade. Setup and hold in capture at the copies' pins and the capture figures of the blocks are the same at both grades; only the block's crossing bounds follow the grade.

### Closed

- Capture is timed in both blocks at every corner, with `scan_en` at every scan enable and clock gate's test enable and both resets at every flip-flop, from each clock (F48 to F50, F56). The plan's statement on modes is corrected.
- The reset synchronizers' removal in capture, found by the new mode, is closed by the ECO stage (F51), in the blocks and at the copies' pins.
- Capture is timed at the copies' pins with released capture models, per pin and per clock, and the test top shares the test inputs as the integration notes give (F55, F57).
- Current density is judged on both layouts, with the currents at ff and the limits at 100 C, and passes in every class (F52 to F54).
- Magic's rules run on both layouts through our tiled check with no marker, after the kit's own cell layouts replaced the flow's copies (F58) and `and2_0` left the library (F59). KLayout's deck and LVS pass in every configuration.
- CI (`.ci/run`, 9 steps, now with the capture parts of the integration check) passes in a fresh clone of commit b4ddb15 with an empty HOME in 1,071 s (17.9 min, on a machine busy with the sign-off runs).

### Mutants

| Mutant | `hsp`, `hsp_100` | `hsp_compact` | State |
|---|---|---|---|
| `u_h_lib.ram_addr[3]` stuck at 0 | caught | caught | killed by the main block's `library_alias` run; on the derivative, whose words `k >= 8` read 0, by the locked bench's `ring` run |
| `u_combine.cmb_zone_last` never reset | survives | survives | equivalent: the unreset register takes the cleared `stage_zone_last` at the reset's first `clk` edge, and the one stale bit that it can pass on travels in a slot whose valid the reset has cleared, so no zone end comes of it |
| `u_f_acorr.trail` never reset | survives | survives | equivalent: it takes the cleared `lead` at that edge, and the one extra accumulate that it may open changes `r1`, which the retune reads only at a zone end and which the next zone's first word, the first word of every line, loads from zero |
| inverted valid in the fundamental term of `iq_line_start` | survives | survives | equivalent: a line's first word is always the harmonic band's, and both bands' unreset line-start pipelines carry the same bits, so the term differs only where a flag runs beside a cleared valid; the pipeline is 8 cycles deep and a reset lasts at least 8 `ring_clk` cycles with the clocks running |

The sequences tried against the three are the `midline` run (226 core resets cut into lines around their starts and zone ends, every word, estimate and valid cycle compared with the model) and the three reset sweeps of each block. F44 gives the cycle-by-cycle reasons.

### Open, and known weaknesses

- The sign-off command's own run of Magic's rules does not finish: it reads its flattened copy of a layout (529 MB and 7.55 million shapes on the main block) in one Magic process for hours, and the `drc` check ends in its time-out on both layouts (runs 027 and 028). `signoff/pending` lists it with a `tool:` row, so the verdicts are SIGNOFF OPEN and `signoff run --release`, which allows nothing open, cannot pass. Our tiled check stands in: no marker on either layout, 6 `licon.8a` markers on release 1.5's GDS, and a failure on a met1 line below the minimum width.
- The derivative's clock insertion on its new layout misses the specification's 3.5 ns: latest register 3.714 ns, mean 3.452 ns at ss (release 1.5's layout: 3.276 and 2.993 ns), so `make signoff` fails on that own check; it is listed in `signoff/pending`. The tree builder's clusters moved with the placement of the netlist without `and2_0`. Every timing check of the sign-off command passes on it. The planned fix keeps the released netlists and swaps each `and2_0` for an `and2_1` of the same size in the ECO stage, which leaves placement and trees as released.
- The sign-off command's `sdc` check takes a port's largest delay over its clocks, so a capture budget of `scan_en` or a reset against one clock could be loosened alone without a failure (run 026: 17.0 ns from `clk` alone passes, while 17.0 ns from both clocks and `rf_*` at 4.0 ns fail). The capture budgets are not locked either, so these rows are held by the reviewed SDC and the interface specification.
- A test input's launch from one clock toward the other clock's registers is timed at the two clocks' common edges, which the tester's phase does not give; the check is harmless (12 ns or more of setup) and stands because the command requires every path between the clocks to be timed or bounded (F50).
- The current-density figures are bounds and estimates: the limits rest on Black's equation at 0.9 eV for 100 C, the grid and SRAM pin currents on the SRAM's fixed 2.0 mW, and signal nets are taken at one edge a cycle, and the buffer trees of the test inputs and resets at one edge in the tester's 40 ns cycle, so glitches beyond that are not counted. At the core clock's rate the main block's scan enable tree would reach 1.075 (`net2371`), and on release 1.5's layouts two edges a cycle for every net put 11 nets of the main block and 4 of the derivative over. Vias of signal nets have no RMS limit in the LEF and are not judged.
- The integration check counts the capture budgets at the copies' pins, and the block's SDC at the input of the driver that it names, so the chip gets the thinner figure (integration notes, section Integration check).
- The three equivalent mutants stay survivors in the sign-off command's count (28 of 30 and 19 of 20 in every configuration); no test can catch them within the specification.
- The CORDIC assertion runs in RTL simulations only. Mutants are made without assertions and netlists drop them, so F31's condition is held in the gate-level runs by the model comparison alone, and it has no formal proof.
- The derivative's worst hold at the copies' pins is +0.023 ns at ff (`rf_data[10]`), against +0.069 ns for the main block (`ring_in_valid`). The derivative's cause is known (F45) and every budget is met, but a chip should count on those figures.
- The derivative's bench: each reset point checks word 6 and its neighbour of set 15, and a wrong write elsewhere shows only at the full read-back after the sweep; a read-hold cut by a core reset is accepted byte by byte as old or new; the unstored words' access edge and wait behind a burst are not measured; `map` covers 14 of 64 sets. Both blocks' benches measure each transfer once, at one clock phase of the run and without a burst in the way.
- The pockets east of the derivative's libraries hold no cells, so a smaller die than 2,928,200 um2 was not reached (run 019).
- `signoff/pending` holds one row of our own: the sign-off command reads an early check derate below 1 on the SRAM as easing its hold checks, though the macro's hold times are negative and the fast ratio tightens them. The constraints keep the typical hold values, and our SRAM hold check stands in, with the requirement held at zero (+0.203 ns on the main block, +0.099 ns on the derivative). It was tried again with signoff 1.6d on the main block's layout of run 026 (`--only sdc` with the fast early check derate of 0.61 on the SRAM) and fails the same way: "the derate helps, by 39%". A second row (`hsp*:drc:run`) holds the sign-off command's Magic run, and a third (`compact_clock_insertion`) the derivative's clock insertion; both are in the list below.
- The test top's diodes come from the router's repair, so their count changes with the top, and a chip must run its own antenna check with the abstracts.
- The sign-off command's RTL check rests on 20,000 random cycles for 979 of 17,674 compare points on the main block and for 986 of 17,554 on the derivative, mostly multiplier partial products and CORDIC stages.
- Placed cells are 39,783 (main) and 35,722 (derivative) against about 37,000: the spares add 495 and the scan and clock cells the rest; 16 taps is the smallest setting that the requirement accepts.
- Power of the main block at 80 MHz is 0.762 mW above release 1.2 (larger cells from synthesis at 10.0 ns, and a clock tree without the `clkbuf_4` clusters), and stays 54.8% below release 1.1 above the fixed 16.0 mW. Combinational power is not reduced, and glitches are not counted by the sign-off command.
- Branch coverage is 99.7% in both blocks: the configuration registers' hold branch is reached only with `scan_en` at 1.
- The SRAM has only a typical Liberty view: timing, power, drop and current density through it are estimates. The functional and shift models cannot carry the mean clock arrival and give the resets optimistic recovery arcs (main block 1.28 and 2.98 ns, derivative 1.43 and 2.97 ns at ss), so the chip must bound both resets itself in those modes (integration notes); the capture models time the resets as inputs.

## Releases

| Release | Commit | Layout | How to rebuild |
|---|---|---|---|
| 1.0 | eeb9e44 | full flow from the 1.0 RTL | check out the commit with an empty build folder, then `make signoff`, `make handoff` and `make integration-check` |
| 1.1 | 0ebe098 | the 1.0 layout with the metal-only ECO | check out the commit with an empty build folder, then `make signoff` (which rebuilds the 1.0 layout from that commit's `release/1.0/hsp.v.gz` with `make start` and runs the ECO with `make eco-final`), `make views-checks` and `make integration-check` |
| 1.2 | 26145e0 | full flow from the 1.2 RTL, on 1.1's pins and outline | check out the commit with an empty build folder, then `make signoff`, `make views-checks` and `make integration-check` |
| 1.3 | 590d1e8 | full flow from the 1.3 RTL at 10.0 ns, on 1.1's pins and outline, judged at 80 and 100 MHz | check out the commit with an empty build folder, then `make signoff` (both configurations), `make views-checks` and `make integration-check` |
| 1.4 | 7e49b02 | the main block as in 1.3, and the compact derivative from the same RTL with `HSP_COMPACT` at 12.5 ns on its own outline | check out the commit with an empty build folder, then `make signoff` (both layouts, three configurations), `make views-checks`, `make compact-views-checks`, `make integration-check` and `make compact-integration-check` |
| 1.5 | 3a84a4b | the layouts of 1.4, rebuilt from the same netlists; shift models added to the views | check out the commit with an empty build folder, then `make signoff` (both layouts, three configurations, both blocks' extra benches), `make views-checks`, `make compact-views-checks`, `make integration-check` and `make compact-integration-check` |
| 1.6 | dc2dc98 | both layouts from netlists without `and2_0`, on the outlines and pins of 1.5, with the reset delay cells of the ECO stage; GDS with the kit's own cell layouts; capture models added to the views | check out the commit with an empty build folder, then `make signoff` (both layouts, three configurations, two items open), `make views-checks`, `make compact-views-checks`, `make integration-check` and `make compact-integration-check` |

`release/1.1/hsp_pins.def` is a generated file: `make release-1.1-pins` writes it again from the layout that commit 0ebe098 builds, and needs the repository's history.

## Documents

- `doc/plan.rst`: the design plan, with data flow, sizing, latency budgets, the retune loop closure, clocks and resets, floorplan, outline and power.
- `doc/interface.rst`: everything seen at the ports and registers, with the ring frame format and the full register map.
- `doc/design_review.rst`: the review findings, their fixes and the runs or checks that cover them.
- `doc/integration.rst`: the hand-off views, how to place and time the block and the derivative, the integration check and the port note from IHP SG13G2.
- `runs/`: the table of layout runs and a record of each run that decided something.
- `release/`: the outline, macros and pins of release 1.1, which the main block's layout keeps, and from which the derivative takes its pin order.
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
| `make signoff` | a clean rebuild of both layouts (the main block at 10.0 ns, the derivative at 12.5 ns) and their hand-off views, the full sign-off run in the three configurations side by side (`signoff/hsp.toml` at 80 MHz, `signoff/hsp_100.toml` at 100 MHz, `signoff/hsp_compact.toml`), meanwhile the project's own checks with their self-tests on both layouts, the current-density check and the extra benches of both blocks included, and then the capture figures (about two hours, most of it the sign-off command's Magic run up to its time-out). `SIGNOFF_FLAGS=--release` runs the release bars |
| `make compact-TARGET` | any target on the compact derivative, in `build/compact/` (for example `make compact-final`, `make compact-handoff`, `make compact-bench-extra`) |
| `make power-window` | the workload with a probe that prints where the line pairs start and the last word leaves, and how many samples they hold (`DESIGN_JSON=design_100.json` for the grade) |
| `make release-1.1-pins` | rebuild release 1.1 at its commit and write its outline, macros and pins to `release/1.1/hsp_pins.def` |
| `make handoff` | GDS, LEF, netlist, DEF, SPEF and a timing model per corner, and an SDC per mode, corner and grade, in `build/handoff/` |
| `make views`, `make views-checks` | release the LEF, the timing models and the shift and capture models into `views/`; compare the views with the block |
| `make integration-check` | four copies of the views in a test top with their ring and scan chains joined and the test inputs shared, routed and timed in the functional, shift and capture modes |
| `make check-em`, `make check-em-selftest` | current density of the supply grid, its vias, the SRAM supply pins and every routed net, with the currents of a power and drop run at ff; its bad inputs |
| `make capture-figures` | the worst capture-mode paths from `scan_en` and both resets by clock and check, after a sign-off run |
| `make gds-compare` | holds a new stream of the final GDS to the older one, but for the standard cells' layouts |
| `make bench`, `make bench-selftest` | the testbench runs on the RTL; the bench's bad inputs |
| `make bench-extra`, `make bench-extra-selftest` | the main block's own bench on its RTL at 12.5 ns (`EXTRA_BENCH_CONFIG=signoff/hsp_100.toml` for 10.0 ns); its cases with a coarser reset sweep and with library address bit 3 stuck at 0 |
| `make compact-bench-extra`, `make compact-bench-extra-selftest` | the derivative's own bench on its RTL; its cases with a coarser reset sweep and with unstored writes landing on word `k - 8` |
| `make ihp-ref` | IHP synthesis, its equivalence with the RTL and the workload on its netlist |
