# HSP: harmonic subband processor on sky130hd, release 1.4

`hsp` is the depth-tracking harmonic subband processor of an ultrasound receive chip, ported from IHP SG13G2 to sky130hd. It pairs the two lines of each pulse-inversion transmit, forms their sum (harmonic band) and difference (fundamental band), filters each band with a complex, conjugate-symmetric FIR decimating by two, and retunes each filter zone by zone from the measured frequency downshift. The block is one flat level with 16 taps per band, a register ring for configuration, and SRAM macros (`sky130_sram_2kbyte_1rw1r_32x512_8`) for the line buffer and the two coefficient libraries. The chip holds four copies.

Release 1.4 holds two blocks built from the same RTL:

- `hsp`, the main block of release 1.3, unchanged: eight macros on 2575.84 x 1317.92 um, signed off at 80 MHz (`clk` at 12.5 ns) and at 100 MHz (10.0 ns) on one layout.
- `hsp_compact`, a derivative for a lower-cost chip, built with the define `HSP_COMPACT`: each library keeps the 8 words a set that 16 taps read in one macro, so it has six macros, on 2420 x 1210 um, signed off at 80 MHz.

![Layout of hsp](doc/layout.png)

The main block's macro rows hold three flat macros and one turned by 90 degrees around a logic band that runs west to east (plan, section Floorplan); the picture is its layout of release 1.3 (run 017). The derivative's rows hold three flat macros each around a full-height band (plan, section Compact derivative), in [doc/layout_compact.png](doc/layout_compact.png) (run 020; run 021 built the same layout again, with the same figures).

## Release 1.4

The main block `hsp` and its 100 MHz grade are those of release 1.3. The define changes nothing without it: the main block's synthesized netlist is byte-identical to release 1.3's (run 019), so its layout, views and record stand, and the release build gave the same figures as run 017.

The compact derivative `hsp_compact` (findings F33 to F37 in `doc/design_review.rst`, the plan's section Compact derivative, runs 019 to 022):

- Function. At 16 taps each band's bursts read words `16 s + k` with `k < 8`, so each library is one 512 x 32 macro (`hsp_ram_512x32`, with the clock gates of `hsp_ram_1024x32`). Library words with `k >= 8` are not stored: a write is ignored and a read returns 0, with the status and timing of a stored word. Every other port, register and cycle is the main block's, the `ID` register included; an assertion holds the 16 taps. The interface specification has a section for the derivative, and the model follows it under the same define.
- Verification. The locked bench passes on the derivative, but its library checks use only unstored words there, so the derivative has its own bench (`tests/compact/hsp_compact_tb.sv`, an extra bench of `signoff/hsp_compact.toml`): both reset sweeps over an access to a stored word in every cycle of a transfer, stored words and their bursts after writes to unstored words, and the address map. It fails on a derivative whose unstored writes land on word `k - 8`, and runs in CI and in `make signoff` as an own test.
- Outline. The derivative is built at 12.5 ns (32,629 cells, 325,644 um2). The outline is derived from the band alone at 2:1 and about 45%: 2420 x 1210 um, 2,928,200 um2, 13.7% below the main block's 3,394,751 um2. Two trials with logic in the pockets east of the libraries (2,320 x 1,160 and 2,340 x 1,170 um) ended global routing 1 track over in the thinner band, so the pockets hold no rows.
- Hand-off. The views rename the cell to `hsp_compact` (netlist, GDS, LEF, Liberty, and the DEF, SPEF and SDCs), so a chip cannot bind one block's views to the other; the integration notes say how software tells the blocks apart (an unstored library word reads 0).
- Build. `make compact-TARGET` runs any target on the derivative in `build/compact/`; `make signoff` builds both layouts and judges all three configurations; CI adds the derivative's function checks, extra bench and layout through global placement.

The figures below are from run 021: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit f6fa7b3 with an empty build folder, which built both layouts and gave SIGNOFF PASS in all three configurations with every own check and self-test passing (make exit 0), and renewed `runs/signoff.csv`: the main block's rows came out equal to release 1.3's, and the derivative's are new. Run 022 is `signoff run --release` of the three configurations on that build: SIGNOFF PASS with nothing open (32, 32 and 31 passed), and the hand-off checks of both layouts pass on the same build. The main block's figures equal run 017's. Release 1.4 is commit 7e49b02; its layout inputs are those of commit f6fa7b3, and later commits change only documents, the derivative's picture and its make target, and the record. `runs/019-compact-outline.rst` to `runs/022-release-1.4.rst` and `signoff/excerpts/run-021.txt`, `run-022-release.txt` hold the excerpts.

| Target | Specification | 80 MHz (`hsp`) | 100 MHz (`hsp_100`) | Compact, 80 MHz (`hsp_compact`) | Source |
|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS, 30 passed; release 32 | PASS, 30 passed; release 32 | PASS, 29 passed; release 31 | sign-off, runs 021 and 022 |
| Setup at ss | 0 or more | +2.328 ns (func), +4.016 ns (shift) | +0.466 ns (func), +1.516 ns (shift) | +1.341 ns (func), +3.687 ns (shift) | sign-off |
| Hold | 0 or more | +0.131 ns at ff (both modes), +0.561 ns at ss | +0.131 ns at ff (both modes) | +0.131 ns (func) and +0.122 ns (shift) at ff, +0.444 ns at ss | sign-off |
| Power over the line pairs (tt) | 80 MHz: at least 40% less than 1.1 above the macros' fixed 16.0 mW | 37.075 mW, 21.075 above 16.0: -54.0% (1.1: 45.848, 1.2: 19.969) | 42.218 mW, 26.218 above 16.0 | 31.946 mW, 5.129 mW (13.8%) below `hsp`; 19.946 above its six macros' fixed 12.0 | sign-off |
| Power parts (mW) | | macros 17.319, sequential 6.882, clock 4.953, combinational 7.922, internal 11.565, switching 9.368, leakage 0.142 | macros 17.613, sequential 8.552, clock 6.166, combinational 9.887, internal 14.393, switching 11.684, leakage 0.142 | macros 13.283, sequential 6.912, clock 4.832, combinational 6.918, internal 11.323, switching 8.517, leakage 0.107 | sign-off |
| Energy per input sample | | 927.5 pJ (15,197 nJ over 16,384 samples) | 845.2 pJ (13,848 nJ over 16,384 samples) | 799.2 pJ (13,095 nJ over 16,384 samples) | sign-off, window probe |
| Clock insertion delay | at most 3.5 ns at ss | 2.980 ns mean (sign-off); latest register 3.192 ns, mean 2.962 ns (own check) | same layout | 3.001 ns mean (sign-off); latest register 3.276 ns, mean 2.993 ns (own check) | sign-off; own check |
| Clock cells | clock buffers, inverters and gating cells only | 381 clkbuf_16, 148 clkbuf_8, 39 clkbuf_4, 107 sdlclkp | same | 380 clkbuf_16, 116 clkbuf_8, 60 clkbuf_4, 105 sdlclkp | own check |
| Clock-pin slew at typical | at most 150 ps | 91.9 ps | 91.9 ps | 87.0 ps | sign-off |
| Port budgets, skew at port registers | 5.0 / 6.25 / 18 ns from the mean arrival | met; port skew 0.079 ns | met; output slack +1.553 ns at ss | met; port skew 0.069 ns | sign-off |
| Static IR drop | 1% per rail | 0.185% | 0.227% | 0.177% | sign-off |
| Routing layers | signals met1 to met4, met5 power | met5 signal wire 0 um | same | met5 signal wire 0 um | sign-off |
| DRC, LVS, antennas | clean | 0 router and 0 deck markers, LVS pass, 0 antenna faults | same | 0 router and 0 deck markers, LVS pass, 0 antenna faults | sign-off |
| Global-route overflow | 0 before detailed routing | 0 at every stage | same layout | 0 at every stage | router, runs 017 and 021 |
| Pins and outline | `hsp`: those of release 1.1; `hsp_compact`: the main block's order along each edge | ports, pins, pin order and outline kept | same | 108 pins in the main block's order on each edge (own check) | sign-off `frozen`; own check |
| Spare cells | within 43 to 47% at placement, at least 20 groups | 45 groups, 495 cells, 4,054 um2 | same | 45 groups; open rows within 102.9 um of one | flow log, own check |
| Throughput, latency, retune | 2 cycles a sample, at most 20 and 28 cycles | 2.000, 15, 21 cycles | 2.000, 15, 21 cycles | 2.000, 15, 21 cycles | bench |
| Placed cells | about 37,000 | 40,496 placed, 37,128 synthesized | same | 35,753 placed, 32,629 synthesized | sign-off |
| Outline, die area | about 2:1; `hsp` at most 3,400,000 um2, `hsp_compact` at most 3,000,000 um2 | 2575.84 x 1317.92 um, 1.95:1, 3,394,751 um2 | same | 2420 x 1210 um, 2.00:1, 2,928,200 um2, 13.7% below `hsp` | own check, sign-off goals |
| Utilization | 43 to 47% at placement | 45.7% at placement, 50.5% final | same | 44.9% at placement, 49.6% final | own check |
| SRAM hold at ff, requirement not eased | 0 ns or more | +0.203 ns | same layout | +0.099 ns | own check |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | 100% lines, 99.7% branches (bench at 10.0 ns) | 100% lines, 99.7% branches (with its own bench) | sign-off |
| Mutants | 85% and 70% caught | 93.3% (28 of 30), 90% in control (18 of 20) | 93.3%, 90% (same survivors) | 93.3% (28 of 30), 95% in control (19 of 20) | sign-off |
| Integration (four copies) | budgets met | worst setup +3.973 ns ss, hold +0.113 ns ff | worst setup +1.473 ns ss, hold +0.113 ns ff | worst setup +3.747 ns ss, hold +0.026 ns ff | `make integration-check`, `make compact-integration-check` |

### Closed

- All three configurations give SIGNOFF PASS on the layouts that `make signoff` built from a clean checkout and an empty build folder (run 021), and `signoff run --release` passes for all three with nothing open (run 022). The main block keeps `frozen` (release 1.1's pins and outline) and its views; the derivative's views, renamed `hsp_compact`, are held by its own `rebuilt` check.
- The main block's synthesized netlist with the new RTL equals release 1.3's byte for byte (run 019), and its figures equal run 017's.
- The derivative: die 2,928,200 um2 (2420 x 1210 um, 2.00:1), 13.7% below the main block and under the 3,000,000 um2 goal; 44.9% at placement with 45 spare groups; setup +1.341 ns (func) and +3.687 ns (shift) at ss, hold +0.131 ns and +0.122 ns at ff; latest register 3.276 ns; 31.946 mW over the line pairs, 5.129 mW (13.8%) below the main block, 799.2 pJ per input sample against 927.5 pJ; global routing with no overflow at every stage.
- Every own check passes with its self-test on both layouts, the derivative's floorplan check (slots, faces, keep-outs, pins in the main block's order, spares) and extra bench included. `make views-checks` and `make compact-views-checks` (models within 7.4 and 5.2 ps of the blocks) and the integration check of four copies of each block pass with their self-tests (run 022).
- CI (`.ci/run`, 9 steps, now with the derivative's function checks, extra bench, layout through global placement, early sign-off, floorplan check and integration check) passes in a fresh clone with an empty HOME (11.8 min on commit f6fa7b3, side by side with run 021). CI leaves to `make signoff` the derivative's routed layout, every full sign-off run, the own checks on the final layouts and the hand-off views; it routes the main block only for the `frozen` check.
- The IHP reference takes the main block's RTL without the define, stays equal to it outside the macros and passes the workload.

### Open, and known weaknesses

- The locked bench's library checks read only unstored words on the derivative, so they test its address map but not its stored words; the derivative's own bench covers those (F33). Its weaknesses: each reset point checks word 6 and its neighbour of set 15, a wrong write elsewhere shows only at the full read-back after the sweep; the "access surely over" bound is generous; a read-hold cut by a core reset is accepted byte by byte as old or new; the unstored words' access edge and wait behind a burst are not measured; `map` covers 14 of 64 sets; the clock phase between `ring_clk` and `clk` is fixed.
- The derivative's worst hold in the integration check is +0.026 ns at ff (`rf_data[4]` of a copy), against +0.113 ns for the main block; its cause inside the block was not traced.
- The pockets east of the derivative's libraries hold no cells: with logic in them, two 2:1 outlines (2,320 x 1,160 and 2,340 x 1,170 um) ended global routing 1 track over in the thinner band (run 019). A smaller die than 2,928,200 um2 was therefore not reached.
- At 10.0 ns the locked bench's ring-reset sweep (steps of 14/45 of a ring period, 12.44 ns) reaches 45 of the 55 to 56 core cycles of a transfer, so about ten cycles see no ring reset in the grade's run; the 80 MHz runs of both blocks reach every cycle (F26).
- `signoff/pending` holds one row of our own: the sign-off command reads an early check derate below 1 on the SRAM as easing its hold checks, though the macro's hold times are negative and the fast ratio tightens them. The constraints keep the typical hold values, and our SRAM hold check stands in, with the requirement held at zero (+0.203 ns on the main block, +0.099 ns on the derivative). It was tried again with signoff 1.6d on the derivative's layout (`--only sdc` with the fast early check derate of 0.61 on the SRAM, run 020) and fails the same way: "the derate helps, by 39%".
- Mutants: four survive on the main block, as in 1.2 and 1.3 (lost resets of `u_combine.cmb_zone_last` and `u_f_acorr.trail`, an inverted valid in the fundamental band's term of `iq_line_start`, and `u_h_lib.ram_addr[3]` stuck at 0, which the locked bench never addresses at 16 taps); the first three survive on the derivative, whose own bench catches the fourth.
- The sign-off command's RTL check rests on 20,000 random cycles for 979 of 17,674 compare points on the main block and for 986 of 17,554 on the derivative, mostly multiplier partial products and CORDIC stages.
- Placed cells are 40,496 (main) and 35,753 (derivative) against about 37,000: the spares add 495 and the scan and clock cells the rest; 16 taps is the smallest setting that the requirement accepts, and the derivative holds no more.
- Power of the main block at 80 MHz is 1.106 mW above release 1.2 (larger cells from synthesis at 10.0 ns, and a clock tree without the `clkbuf_4` clusters), and stays 54.0% below release 1.1 above the fixed 16.0 mW. Combinational power is not reduced, and glitches are not counted by the sign-off command.
- Branch coverage is 99.7% in both blocks: the configuration registers' hold branch is reached only with `scan_en` at 1.
- The SRAM has only a typical Liberty view: timing, power and drop through it are estimates. The timing models cannot carry the mean clock arrival and give the resets optimistic recovery arcs (main block 1.28 and 2.98 ns, derivative 1.43 and 2.97 ns at ss), so the chip must bound both resets itself (integration notes). Scan timing at the copies' pins, the chip's antenna ratios on long ring links and Magic's full rule deck were not checked.
- The F31 condition (the two bands never start a rotation in the same cycle) rests on the structure of the input stream and on the bench, which compares every estimate with the model; no formal proof or RTL assertion holds it.

## Releases

| Release | Commit | Layout | How to rebuild |
|---|---|---|---|
| 1.0 | eeb9e44 | full flow from the 1.0 RTL | check out the commit with an empty build folder, then `make signoff`, `make handoff` and `make integration-check` |
| 1.1 | 0ebe098 | the 1.0 layout with the metal-only ECO | check out the commit with an empty build folder, then `make signoff` (which rebuilds the 1.0 layout from that commit's `release/1.0/hsp.v.gz` with `make start` and runs the ECO with `make eco-final`), `make views-checks` and `make integration-check` |
| 1.2 | 26145e0 | full flow from the 1.2 RTL, on 1.1's pins and outline | check out the commit with an empty build folder, then `make signoff`, `make views-checks` and `make integration-check` |
| 1.3 | 590d1e8 | full flow from the 1.3 RTL at 10.0 ns, on 1.1's pins and outline, judged at 80 and 100 MHz | check out the commit with an empty build folder, then `make signoff` (both configurations), `make views-checks` and `make integration-check` |
| 1.4 | 7e49b02 | the main block as in 1.3, and the compact derivative from the same RTL with `HSP_COMPACT` at 12.5 ns on its own outline | check out the commit with an empty build folder, then `make signoff` (both layouts, three configurations), `make views-checks`, `make compact-views-checks`, `make integration-check` and `make compact-integration-check` |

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
| `make signoff` | a clean rebuild of both layouts (the main block at 10.0 ns, the derivative at 12.5 ns) and their hand-off views, the full sign-off run in the three configurations (`signoff/hsp.toml` at 80 MHz, `signoff/hsp_100.toml` at 100 MHz, `signoff/hsp_compact.toml`), and the project's own checks with their self-tests on both layouts (about 45 minutes on 8 threads) |
| `make compact-TARGET` | any target on the compact derivative, in `build/compact/` (for example `make compact-final`, `make compact-handoff`, `make compact-bench-extra`) |
| `make power-window` | the workload with a probe that prints where the line pairs start and the last word leaves, and how many samples they hold (`DESIGN_JSON=design_100.json` for the grade) |
| `make release-1.1-pins` | rebuild release 1.1 at its commit and write its outline, macros and pins to `release/1.1/hsp_pins.def` |
| `make handoff` | GDS, LEF, netlist, DEF, SPEF and a timing model per corner, and an SDC per mode, corner and grade, in `build/handoff/` |
| `make views`, `make views-checks` | release the LEF and timing models into `views/`; compare the views with the block |
| `make integration-check` | four copies of the views in a test top, routed and timed |
| `make bench`, `make bench-selftest` | the testbench runs on the RTL; the bench's bad inputs |
| `make compact-bench-extra`, `make compact-bench-extra-selftest` | the derivative's own bench on its RTL; the bench on a derivative whose unstored writes land on word `k - 8` |
| `make ihp-ref` | IHP synthesis, its equivalence with the RTL and the workload on its netlist |
