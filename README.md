# HSP: harmonic subband processor on sky130hd, release 1.5

`hsp` is the depth-tracking harmonic subband processor of an ultrasound receive chip, ported from IHP SG13G2 to sky130hd. It pairs the two lines of each pulse-inversion transmit, forms their sum (harmonic band) and difference (fundamental band), filters each band with a complex, conjugate-symmetric FIR decimating by two, and retunes each filter zone by zone from the measured frequency downshift. The block is one flat level with 16 taps per band, a register ring for configuration, and SRAM macros (`sky130_sram_2kbyte_1rw1r_32x512_8`) for the line buffer and the two coefficient libraries. The chip holds four copies.

Release 1.5 holds the two blocks of release 1.4, with their layouts, netlists and abstracts unchanged:

- `hsp`, the main block: eight macros on 2575.84 x 1317.92 um, signed off at 80 MHz (`clk` at 12.5 ns) and at 100 MHz (10.0 ns) on one layout.
- `hsp_compact`, a derivative for a lower-cost chip, built with the define `HSP_COMPACT`: each library keeps the 8 words a set that 16 taps read in one macro, so it has six macros, on 2420 x 1210 um, signed off at 80 MHz.

![Layout of hsp](doc/layout.png)

The main block's macro rows hold three flat macros and one turned by 90 degrees around a logic band that runs west to east (plan, section Floorplan); the picture is its layout of release 1.3 (run 017), which releases 1.4 and 1.5 keep. The derivative's rows hold three flat macros each around a full-height band (plan, section Compact derivative), in [doc/layout_compact.png](doc/layout_compact.png) (run 020).

## Release 1.5

Release 1.5 closes verification and integration gaps of release 1.4 on the same layouts (findings F38 to F47 in `doc/design_review.rst`, run 023).

- Mutants. The main block has its own extra bench (`tests/main/hsp_main_tb.sv`, in `signoff/hsp.toml` and `signoff/hsp_100.toml`). Its `library_alias` run writes different data to words `k` and `k - 8` of the sets in use and catches `u_h_lib.ram_addr[3]` stuck at 0. The three survivors that both blocks share change no port in any sequence that the specification allows and are listed as equivalent below.
- Resets. The main block's bench sweeps the ring reset, the core reset and both together over every core cycle of a ring transfer at the minimum reset length, from a random start state, and fails unless each sweep reached every cycle of the transfer, which it measures in the same run. CI and `make signoff` run it at 12.5 and 10.0 ns: 46 of 46 and 57 of 57 cycles of a library access. The derivative's bench measures its sweeps the same way (46 of 46) and gains the `both_reset` and `midline` runs.
- CORDIC. An assertion beside `u_cordic` in `rtl/hsp.sv` (`cordic_starts_apart`) holds F31's condition in every RTL simulation. Synthesis ignores it: the main block's netlist, the derivative's and the IHP reference are byte-identical to release 1.4's. It fails on a copy of the RTL whose two retunes start together, under the sign-off command's bench and the project's simulator.
- Scan shift at the chip. Both blocks have timing models of scan shift at ss and ff (`views/*_shift.lib`), held by the `rebuilt` checks and compared with the blocks by the view checks. The integration notes give how a chip joins the copies' chains (copy to copy in ring order) and buffers each link, and the integration check builds such a top and times it in shift mode at 25 MHz: all 128 scan pins of four copies timed, worst scan hold +0.108 ns (`hsp`) and +0.098 ns (`hsp_compact`) at ff.
- Links and antennas. The test top puts a repeater of the SDC's driver type under each receiving pin of every ring and scan link, a cell under each south output and turn cells in the strips, and repairs antennas with diodes in its new rows. The check now fails on any net over the antenna ratio, any link without its repeater and any slew or load violation of the top.
- Derivative's input hold. Its worst hold at the copies' pins (+0.024 ns at ff, `rf_data[4]`) comes from the model's hold arc: the `rf_*` port buffers stand about 600 um inside, beyond the line buffer's macros, and none is a delay cell, where the main block's hold repair made 16 of its port buffers delay cells. Every budget is met, so the layout stays as released.

The figures below are from run 024: `make signoff` on a clean clone of commit 2f487ac with an empty build folder, beside the specification's lock, which built both layouts and gave SIGNOFF PASS in all three configurations with every own check and self-test passing, the extra benches of both blocks included (make exit 0). Both final DEFs are byte-identical to release 1.4's, and the `record` check found every figure equal to `runs/signoff.csv`, which stays as run 021 wrote it. Run 025 is `signoff run --release` of the three configurations on that build: SIGNOFF PASS with nothing open. The view checks and the integration checks of both blocks passed on the same build. Release 1.5 is commit 3a84a4b; its build inputs are those of commit 2f487ac, and later commits change only documents and records. `runs/023-verification-integration.rst`, `runs/024-release-1.5.rst` and `signoff/excerpts/run-024.txt`, `run-025-release.txt` hold the excerpts.

| Target | Specification | 80 MHz (`hsp`) | 100 MHz (`hsp_100`) | Compact, 80 MHz (`hsp_compact`) | Source |
|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS, 32 passed; release 32 | PASS, 32 passed; release 32 | PASS, 31 passed; release 31 | sign-off, runs 024 and 025 |
| Setup at ss | 0 or more | +2.328 ns (func), +4.016 ns (shift) | +0.466 ns (func), +1.516 ns (shift) | +1.341 ns (func), +3.687 ns (shift) | sign-off |
| Hold | 0 or more | +0.131 ns at ff (both modes), +0.561 ns at ss | +0.131 ns at ff (both modes) | +0.131 ns (func) and +0.122 ns (shift) at ff, +0.444 ns at ss | sign-off |
| Power over the line pairs (tt) | 80 MHz: at least 40% less than 1.1 above the macros' fixed 16.0 mW | 37.075 mW, 21.075 above 16.0: -54.0% (1.1: 45.848, 1.2: 19.969) | 42.218 mW, 26.218 above 16.0 | 31.946 mW, 5.129 mW (13.8%) below `hsp`; 19.946 above its six macros' fixed 12.0 | sign-off |
| Energy per input sample | | 927.5 pJ | 845.2 pJ | 799.2 pJ | sign-off, window probe |
| Clock insertion delay | at most 3.5 ns at ss | 2.980 ns mean (sign-off); latest register 3.192 ns (own check) | same layout | 3.001 ns mean (sign-off); latest register 3.276 ns (own check) | sign-off; own check |
| Clock-pin slew at typical | at most 150 ps | 91.9 ps | 91.9 ps | 87.0 ps | sign-off |
| Port budgets, skew at port registers | 5.0 / 6.25 / 18 ns from the mean arrival | met; port skew 0.079 ns | met | met; port skew 0.069 ns | sign-off |
| Static IR drop | 1% per rail | 0.185% | 0.227% | 0.177% | sign-off |
| DRC, LVS, antennas | clean | 0 router and 0 deck markers, LVS pass, 0 antenna faults | same | same | sign-off |
| Placed cells | about 37,000 | 40,496 placed, 37,128 synthesized | same | 35,753 placed, 32,629 synthesized | sign-off |
| Outline, die area | about 2:1; `hsp` at most 3,400,000 um2, `hsp_compact` at most 3,000,000 um2 | 2575.84 x 1317.92 um, 3,394,751 um2 | same | 2420 x 1210 um, 2,928,200 um2 | own check, sign-off goals |
| Utilization | 43 to 47% at placement | 45.7% at placement, 50.5% final | same | 44.9% at placement, 49.6% final | own check |
| SRAM hold at ff, requirement not eased | 0 ns or more | +0.203 ns | same layout | +0.099 ns | own check |
| Throughput, latency, retune | 2 cycles a sample, at most 20 and 28 cycles | 2.000, 15, 21 cycles | 2.000, 15, 21 cycles | 2.000, 15, 21 cycles | bench |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | same | 100% lines, 99.7% branches | sign-off |
| Mutants | 85% and 70% caught | 93.3% (28 of 30), 95% in control (19 of 20) | same | 93.3% (28 of 30), 95% in control (19 of 20) | sign-off |
| Reset sweeps, cycles of a library transfer reached | each reset, alone and together, in every cycle | 46 of 46 (each sweep) | 57 of 57 (each sweep; locked bench 45) | 46 of 46 (each sweep) | extra benches |
| Integration, functional (four copies) | budgets met | setup +3.973 ns ss, hold +0.202 ns ff | setup +1.473 ns ss, hold +0.202 ns ff | setup +3.746 ns ss, hold +0.024 ns ff | integration check |
| Integration, shift at 25 MHz | every scan pin timed, budgets met | 128 of 128 pins; hold +0.108 ns ff | same | 128 of 128 pins; hold +0.098 ns ff | integration check |
| Integration, top nets | no antenna, slew or load violation | 0, 0, 0 (28 diodes) | same | 0, 0, 0 (25 diodes) | integration check |

The layout figures (setup to SRAM hold) equal those of release 1.4 (runs 021 and 022), because the layouts are the same. At a release the sign-off command counts the locked bench alone for mutants, so there the main block's `ram_addr[3]` mutant counts as a survivor (28 of 30, 18 of 20), within the bars.

### Closed

- All three configurations give SIGNOFF PASS on the layouts that `make signoff` built from a clean checkout and an empty build folder, with every own check and self-test passing, the extra benches of both blocks at their periods included (run 024), and `signoff run --release` passes for all three with nothing open (run 025).
- The surviving mutants were answered: `u_h_lib.ram_addr[3]` is caught by the main block's own bench, and the three shared survivors are equivalent under the specification, with the reasons in section Mutants and F44.
- Every reset, alone and together, reaches every core cycle of a ring transfer at 12.5 and 10.0 ns on the main block and at 12.5 ns on the derivative, checked by the benches themselves (F26 closed by F38).
- F31's condition is asserted in every RTL simulation (F42, F43), and synthesis is unchanged by it.
- Scan shift is timed at the copies' pins with released shift models, and the test top's antenna ratios, links, slews and loads are judged (F40, F41, F46).
- The derivative's thin input hold in the test top was traced to its port buffers (F45).
- CI (`.ci/run`, 9 steps, now with the main block's extra bench at both periods and its coverage and mutants, and the shift, antenna, link and load parts of the integration check) passes in a fresh clone of commit 2f487ac with an empty HOME in 13.7 min.

### Mutants

| Mutant | `hsp`, `hsp_100` | `hsp_compact` | State |
|---|---|---|---|
| `u_h_lib.ram_addr[3]` stuck at 0 | caught | caught | killed by the main block's `library_alias` run; on the derivative, whose words `k >= 8` read 0, by the locked bench's `ring` run |
| `u_combine.cmb_zone_last` never reset | survives | survives | equivalent: the unreset register takes the cleared `stage_zone_last` at the reset's first `clk` edge, and the one stale bit that it can pass on travels in a slot whose valid the reset has cleared, so no zone end comes of it |
| `u_f_acorr.trail` never reset | survives | survives | equivalent: it takes the cleared `lead` at that edge, and the one extra accumulate that it may open changes `r1`, which the retune reads only at a zone end and which the next zone's first word, the first word of every line, loads from zero |
| inverted valid in the fundamental term of `iq_line_start` | survives | survives | equivalent: a line's first word is always the harmonic band's, and both bands' unreset line-start pipelines carry the same bits, so the term differs only where a flag runs beside a cleared valid; the pipeline is 8 cycles deep and a reset lasts at least 8 `ring_clk` cycles with the clocks running |

The sequences tried against the three are the `midline` run (226 core resets cut into lines around their starts and zone ends, every word, estimate and valid cycle compared with the model) and the three reset sweeps of each block. F44 gives the cycle-by-cycle reasons.

### Open, and known weaknesses

- The three equivalent mutants stay survivors in the sign-off command's count (28 of 30 and 19 of 20 in every configuration); no test can catch them within the specification.
- The CORDIC assertion runs in RTL simulations only. Mutants are made without assertions and netlists drop them, so F31's condition is held in the gate-level runs by the model comparison alone, and it has no formal proof.
- The derivative's worst hold at the copies' pins is +0.024 ns at ff (`rf_data[4]`), against +0.202 ns for the main block. Its cause is known (F45) and every budget is met, but a chip should count on that figure.
- The derivative's bench: each reset point checks word 6 and its neighbour of set 15, and a wrong write elsewhere shows only at the full read-back after the sweep; a read-hold cut by a core reset is accepted byte by byte as old or new; the unstored words' access edge and wait behind a burst are not measured; `map` covers 14 of 64 sets. Both blocks' benches measure each transfer once, at one clock phase of the run and without a burst in the way.
- The pockets east of the derivative's libraries hold no cells, so a smaller die than 2,928,200 um2 was not reached (run 019).
- `signoff/pending` holds one row of our own: the sign-off command reads an early check derate below 1 on the SRAM as easing its hold checks, though the macro's hold times are negative and the fast ratio tightens them. The constraints keep the typical hold values, and our SRAM hold check stands in, with the requirement held at zero (+0.203 ns on the main block, +0.099 ns on the derivative). It was tried again with signoff 1.6d on the main block's layout in the 80 MHz configuration (`--only sdc` with the fast early check derate of 0.61 on the SRAM, run 023) and fails the same way: "the derate helps, by 39%".
- The change of `scan_en` between shift and capture is timed neither in the block nor at the copies' pins; the chip holds `scan_en` static while it shifts.
- The test top's diodes come from the router's repair, so their count changes with the top, and a chip must run its own antenna check with the abstracts.
- The sign-off command's RTL check rests on 20,000 random cycles for 979 of 17,674 compare points on the main block and for 986 of 17,554 on the derivative, mostly multiplier partial products and CORDIC stages.
- Placed cells are 40,496 (main) and 35,753 (derivative) against about 37,000: the spares add 495 and the scan and clock cells the rest; 16 taps is the smallest setting that the requirement accepts.
- Power of the main block at 80 MHz is 1.106 mW above release 1.2 (larger cells from synthesis at 10.0 ns, and a clock tree without the `clkbuf_4` clusters), and stays 54.0% below release 1.1 above the fixed 16.0 mW. Combinational power is not reduced, and glitches are not counted by the sign-off command.
- Branch coverage is 99.7% in both blocks: the configuration registers' hold branch is reached only with `scan_en` at 1.
- The SRAM has only a typical Liberty view: timing, power and drop through it are estimates. The timing models cannot carry the mean clock arrival and give the resets optimistic recovery arcs (main block 1.28 and 2.98 ns, derivative 1.43 and 2.97 ns at ss), so the chip must bound both resets itself (integration notes). Magic's full rule deck was not run.

## Releases

| Release | Commit | Layout | How to rebuild |
|---|---|---|---|
| 1.0 | eeb9e44 | full flow from the 1.0 RTL | check out the commit with an empty build folder, then `make signoff`, `make handoff` and `make integration-check` |
| 1.1 | 0ebe098 | the 1.0 layout with the metal-only ECO | check out the commit with an empty build folder, then `make signoff` (which rebuilds the 1.0 layout from that commit's `release/1.0/hsp.v.gz` with `make start` and runs the ECO with `make eco-final`), `make views-checks` and `make integration-check` |
| 1.2 | 26145e0 | full flow from the 1.2 RTL, on 1.1's pins and outline | check out the commit with an empty build folder, then `make signoff`, `make views-checks` and `make integration-check` |
| 1.3 | 590d1e8 | full flow from the 1.3 RTL at 10.0 ns, on 1.1's pins and outline, judged at 80 and 100 MHz | check out the commit with an empty build folder, then `make signoff` (both configurations), `make views-checks` and `make integration-check` |
| 1.4 | 7e49b02 | the main block as in 1.3, and the compact derivative from the same RTL with `HSP_COMPACT` at 12.5 ns on its own outline | check out the commit with an empty build folder, then `make signoff` (both layouts, three configurations), `make views-checks`, `make compact-views-checks`, `make integration-check` and `make compact-integration-check` |
| 1.5 | 3a84a4b | the layouts of 1.4, rebuilt from the same netlists; shift models added to the views | check out the commit with an empty build folder, then `make signoff` (both layouts, three configurations, both blocks' extra benches), `make views-checks`, `make compact-views-checks`, `make integration-check` and `make compact-integration-check` |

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
| `make signoff` | a clean rebuild of both layouts (the main block at 10.0 ns, the derivative at 12.5 ns) and their hand-off views, the full sign-off run in the three configurations (`signoff/hsp.toml` at 80 MHz, `signoff/hsp_100.toml` at 100 MHz, `signoff/hsp_compact.toml`), and the project's own checks with their self-tests on both layouts, the extra benches of both blocks included (about 43 minutes on 8 threads) |
| `make compact-TARGET` | any target on the compact derivative, in `build/compact/` (for example `make compact-final`, `make compact-handoff`, `make compact-bench-extra`) |
| `make power-window` | the workload with a probe that prints where the line pairs start and the last word leaves, and how many samples they hold (`DESIGN_JSON=design_100.json` for the grade) |
| `make release-1.1-pins` | rebuild release 1.1 at its commit and write its outline, macros and pins to `release/1.1/hsp_pins.def` |
| `make handoff` | GDS, LEF, netlist, DEF, SPEF and a timing model per corner, and an SDC per mode, corner and grade, in `build/handoff/` |
| `make views`, `make views-checks` | release the LEF, the timing models and the shift models into `views/`; compare the views with the block |
| `make integration-check` | four copies of the views in a test top with their ring and scan chains joined, routed and timed in the functional and the shift mode |
| `make bench`, `make bench-selftest` | the testbench runs on the RTL; the bench's bad inputs |
| `make bench-extra`, `make bench-extra-selftest` | the main block's own bench on its RTL at 12.5 ns (`EXTRA_BENCH_CONFIG=signoff/hsp_100.toml` for 10.0 ns); its cases with a coarser reset sweep and with library address bit 3 stuck at 0 |
| `make compact-bench-extra`, `make compact-bench-extra-selftest` | the derivative's own bench on its RTL; its cases with a coarser reset sweep and with unstored writes landing on word `k - 8` |
| `make ihp-ref` | IHP synthesis, its equivalence with the RTL and the workload on its netlist |
