# HSP: harmonic subband processor on sky130hd, release 1.8

`hsp` is the depth-tracking harmonic subband processor of an ultrasound receive chip, ported from IHP SG13G2 to sky130hd. It pairs the two lines of each pulse-inversion transmit, forms their sum (harmonic band) and difference (fundamental band), filters each band with a complex, conjugate-symmetric FIR decimating by two, and retunes each filter zone by zone from the measured frequency downshift. The block is one flat level with 16 taps per band, a register ring for configuration, and SRAM macros (`sky130_sram_2kbyte_1rw1r_32x512_8`) for the line buffer and the two coefficient libraries. The chip holds four copies.

Release 1.8 holds the layouts of release 1.7 unchanged, built from the same committed files: the two blocks of release 1.6 on the same outlines and pins, from the same netlists, with the `clkbuf_16` clock trunk of release 1.7:

- `hsp`, the main block: eight macros on 2575.84 x 1317.92 um, signed off at 80 MHz (`clk` at 12.5 ns) and at 100 MHz (10.0 ns) on one layout.
- `hsp_compact`, a derivative for a lower-cost chip, built with the define `HSP_COMPACT`: each library keeps the 8 words a set that 16 taps read in one macro, so it has six macros, on 2420 x 1210 um, signed off at 80 MHz.

![Layout of hsp](doc/layout.png)

The main block's macro rows hold three flat macros and one turned by 90 degrees around a logic band that runs west to east (plan, section Floorplan); the picture is its layout of release 1.7 (run 029), which release 1.8 keeps. The derivative's rows hold three flat macros each around a full-height band (plan, section Compact derivative), in [doc/layout_compact.png](doc/layout_compact.png) (run 029).

## After release 1.8

Commit 81aa145 fixes F73 at its cause: the stream-out map puts the fill on the kit's fill layers and no longer streams the placement blockages. The DEFs and netlists of both blocks stay byte-identical to release 1.8's, and only the GDS changes. On the new GDS the layer check, KLayout's deck with the density bound and our tiled Magic check pass on both blocks (run 032). The own checks now include `make check-gds-layers`, and the tiled Magic check fails on any layer that Magic does not read.

Run 033 judged these layouts at the release bars (`make signoff SIGNOFF_FLAGS=--release` in a clean clone of commit f714329, on a replaced machine). Every check passed in all three configurations but `drc`, whose Magic run timed out at 270 minutes (the main block's copy read to 84.9%, the derivative's to its end with its rules not begun; peak memory 911 and 2,580 MB), and the run printed SIGNOFF FAIL, with nothing else failing. On that machine the sign-off command's Magic run reads the same flattened layout about three times slower than on the machine of run 031, in a part of the file that holds no fill record, and a copy without the fill read at the same rate (F74), so it cannot end within the time-out there, and no time-out that a session can hold would let it. The `hsp*:drc:run` row is therefore back in `signoff/pending` with run 033's figures, and our tiled Magic check stands in for Magic's rules. **The layouts that the current commit builds are not signed off.** Release 1.8 (commit f3b2f1b) is, by run 031, without its release bars (section Open).

## Release 1.8

Release 1.8 signs off release 1.7's layouts with Magic's full rules in the bar: `make signoff` at `patience = 4.5` gives SIGNOFF PASS in the three configurations, the sign-off command's own Magic run ending with no marker on both layouts (run 031, findings F68 to F73 in `doc/design_review.rst`). No build input changed: the RTL, netlists, constraints, flow scripts and layouts are those of commit ae1cda8. Release 1.8 is signed off by that run. Its release bars (`signoff run --release`) are not run, since the sign-off command's Magic run cannot end within its time-out on the machine that replaced the one of run 031 (F74), and the GDS's fill lies on layers outside the kit, which neither deck reads (F73); both stand in section Open.

- The time-out. Magic's time-out is its base of 60 minutes times `patience`. The three configurations take 4.5, so 270 minutes, 29% over the 211 minutes measured in run 029, and chosen so that a run whose Magic still times out ends about 4 h 50 min after it starts, early enough in a session to record it; the plan (section Verification) gives the arithmetic (F71). Run 029's record had given 300 minutes for patience 7.5, which is 450; corrected.
- The clean run (run 031): Magic took 206 minutes on the main block at 80 MHz, 203 at 100 MHz and 197 on the derivative (read 160, 157 and 152 minutes, rules about 45), with a peak of 3,327, 3,327 and 3,185 MB, and found no error. `make signoff` took 3 h 43 min. The `hsp*:drc:run` row left `signoff/pending` after that run, in the release commit (F68).
- Each Magic process is logged once a minute (`flow/magic_watch.py`); the watcher now waits until Magic has opened the flattened layout before it judges the read ended.
- `make same-layout REF_BUILD=FOLDER` holds both blocks' final DEFs and netlists byte for byte, and their GDS record by record without the dates of writing, to another build folder; `make release-runs` runs the three configurations' release bars side by side on the build folder, each in its own folder.
- Finding F73: release 1.8's GDS carries its metal fill on `68/28` to `72/28` and the placement blockages on `14/0`, layers that the kit does not define, so neither Magic nor KLayout's deck reads those shapes; fixed after the release and not yet signed off (sections After release 1.8 and Open).

Release 1.7 had brought:

- Clock insertion. Release 1.6's derivative put its latest register at 3.714 ns at ss, over 3.5 ns. The tree builder had chosen a `clkbuf_8` for the first branch and placed the root 218 um up the clock gap, and because the tree is balanced to its latest branch every register waited for that trunk. The buffers between the root and the leaves are now `clkbuf_16` in both blocks (F65): the root stands at the pin, and the latest register is at 3.314 ns in the derivative and 3.394 ns in the main block. The plan (section Clock tree, Tree of release 1.7) gives both paths stage by stage and what a spare flip-flop on the latest leaf costs (+0.014 and +0.021 ns).
- The sign-off command's Magic run, measured once on release 1.6's main layout with only `patience` changed (`make magic-measure`, F60): 211 minutes, 3.4 GB, no marker (run 029).
- The tiled Magic check cut its tiles with a 10 um margin, but the latch-up rules reach 14.915 um from a tap (F66). The margin is now 20 um, and `flow/magic_reach.py` fails unless it exceeds the longest reach of any rule in the kit's `drc(full)` style (19.66 um). A marker on a tile line counts once, and the SRAMs enter as black boxes with their pins; the plan (section Verification) says what that leaves out, why it is safe, and what the check is kept for now that the command's run ends.
- No cell that the library set-up removes comes back: `make check-removed-cells` fails on any `and2_0` in the final netlist or DEF (F61).
- Output drivers. With the new trunk the derivative's `ring_out_data[5]` was left behind a `buf_2` with 688 um2 of met4 side area inside the block, and the test top's receiver broke the antenna rule by 0.2%, which the router could not repair. The ECO stage now gives every output that a smaller buffer drives a `buf_4` (F67).

The figures below are from run 031: `make signoff` in a clean clone of commit a14c2e5 (the configurations at patience 4.5, build inputs of commit ae1cda8) with an empty build folder, beside the specification's lock, which built final DEFs and netlists of both blocks byte-identical to those of run 030, and GDS equal to run 030's but for the dates of writing. The view checks and both integration checks passed with their self-tests on its build. Release 1.8 is commit f3b2f1b, which changes only `signoff/pending` (the `hsp*:drc:run` row removed) and documents after run 031. `runs/031-release-1.8-signoff.rst` and `signoff/excerpts/run-031.txt` hold the excerpts; the release bars (`signoff run --release`) have not been run yet (section Open).

| Target | Specification | 80 MHz (`hsp`) | 100 MHz (`hsp_100`) | Compact, 80 MHz (`hsp_compact`) | Source |
|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 31 passed | sign-off, run 031 |
| Setup at ss | 0 or more | +2.792 ns (func), +4.261 ns (shift), +5.236 ns (capture) | +0.339 ns (func), +1.761 ns (shift), +2.736 ns (capture) | +0.896 ns (func), +3.416 ns (shift), +4.595 ns (capture) | sign-off |
| Hold | 0 or more | +0.129 ns (func), +0.094 ns (shift and capture) at ff, +0.409 ns at ss | same | +0.122 ns at ff in every mode, +0.433 ns at ss | sign-off |
| Capture, `scan_en` at scan enables and clock gates (setup at ss, hold at ff) | 18.0 / 0.0 ns from each clock | +14.577 / +0.364 ns (`clk`), +14.616 / +0.814 ns (`ring_clk`); gates +15.102 / +0.849 ns | same | +12.038 / +0.634 ns (`clk`), +11.598 / +1.696 ns (`ring_clk`); gates +11.390 / +0.758 ns | own figures (`make capture-figures`) |
| Capture, reset recovery at ss and removal at ff | 18.0 / 0.0 ns | +17.062 / +0.148 ns (`rst_n`), +17.882 / +0.191 ns (`ring_rst_n`) | same | +15.418 / +0.304 ns (`rst_n`), +17.753 / +0.232 ns (`ring_rst_n`) | own figures |
| Power over the line pairs (tt) | 80 MHz: at least 40% less than 1.1 above the macros' fixed 16.0 mW | 36.747 mW, 20.747 above 16.0: -54.7% (1.1: 45.848, 1.2: 19.969) | 41.808 mW, 25.808 above 16.0 | 32.848 mW, 3.899 mW (10.6%) below `hsp`; 20.848 above its six macros' fixed 12.0 | sign-off |
| Clock insertion delay | at most 3.5 ns at ss | latest register 3.394 ns, mean 3.123 ns (own check); 3.135 ns mean (sign-off) | same layout | latest register 3.314 ns, mean 3.050 ns (own check); 3.047 ns mean (sign-off) | own check; sign-off |
| Clock-pin slew at typical | at most 150 ps | 106.6 ps | 106.6 ps | 95.6 ps | sign-off |
| Port budgets, skew at port registers | 5.0 / 6.25 / 18 ns from the mean arrival | met; port skew 0.130 ns over the three modes | met | met; port skew 0.117 ns | sign-off |
| Static IR drop | 1% per rail | 0.188% | 0.230% | 0.185% | sign-off |
| Current density, worst of the limit at 100 C (estimates) | 1.0 or less | judged at 100 MHz | grid wires 0.202, vias 0.530, SRAM pins 0.151, clock nets 0.845, other nets 0.878 | grid wires 0.130, vias 0.523, SRAM pins 0.117, clock nets 0.780, other nets 0.968 | own check |
| DRC, LVS, antennas | clean | KLayout's deck: 0 markers; the command's Magic run (full rules): no error, 206 min; our tiled check: 0 markers; LVS pass; 0 router markers, 0 antenna faults; the fill is on layers that neither deck reads (F73) | same, Magic 203 min | KLayout's deck: 0 markers; the command's Magic run: no error, 197 min; our tiled check: 0 markers; LVS pass; fill as for `hsp` | sign-off; own check |
| Placed cells | about 37,000 | 39,806 placed, 36,340 synthesized | same | 35,997 placed, 32,627 synthesized | sign-off |
| Outline, die area | about 2:1; `hsp` at most 3,400,000 um2, `hsp_compact` at most 3,000,000 um2 | 2575.84 x 1317.92 um, 3,394,751 um2 | same | 2420 x 1210 um, 2,928,200 um2 | own check, sign-off goals |
| Utilization | 43 to 47% at placement | 45.2% at placement, 49.0% final | same | 44.8% at placement, 49.4% final | own check |
| SRAM hold at ff, requirement not eased | 0 ns or more | +0.126 ns | same layout | +0.063 ns | own check |
| Throughput, latency, retune | 2 cycles a sample, at most 20 and 28 cycles | 2.000, 15, 21 cycles | 2.000, 15, 21 cycles | 2.000, 15, 21 cycles | bench |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | same | 100% lines, 99.7% branches | sign-off |
| Mutants | 85% and 70% caught | 93.3% (28 of 30), 95% in control (19 of 20); at the release bars, locked bench alone, 93.3% and 90.0% (run 033) | same | 93.3% (28 of 30), 95% in control (19 of 20); at the release bars 90.0% and 95.0% (run 033) | sign-off |
| Reset sweeps, cycles of a library transfer reached | each reset, alone and together, in every cycle | 46 of 46 (each sweep) | 57 of 57 (each sweep; locked bench 45) | 46 of 46 (each sweep) | extra benches |
| Integration, functional (four copies) | budgets met | setup +3.853 ns ss, hold +0.066 ns ff | setup +1.353 ns ss, hold +0.066 ns ff | setup +3.756 ns ss, hold +0.022 ns ff | integration check |
| Integration, shift at 25 MHz | every scan pin timed, budgets met | 128 of 128 pins; hold +0.066 ns ff | same | 128 of 128 pins; hold +0.115 ns ff | integration check |
| Integration, capture at 25 MHz | every test input timed against each clock, budgets met | 48 of 48 checks; worst removal +0.078 ns ff (`ring_rst_n`), worst hold +0.328 ns ff (`scan_en`) | same | 48 of 48 checks; worst removal +0.093 ns ff (`ring_rst_n`) | integration check |
| Integration, top nets | no antenna, slew or load violation | 0, 0, 0 (25 diodes) | same | 0, 0, 0 (13 diodes) | integration check |

The main block's current density is judged at 100 MHz, the harder grade. Setup and hold in capture at the copies' pins and the capture figures of the blocks are the same at both grades; only the block's crossing bounds follow the grade.

### Closed

- Magic's full rules through the sign-off command on release 1.8's layouts: the `drc` check's Magic run ended within its time-out on both layouts and found no error on the machine of run 031, so all three configurations gave SIGNOFF PASS (run 031), and the `hsp*:drc:run` row left `signoff/pending` in the release commit (F68). It is back at the current commit, whose layouts run 033 judged on a slower machine (section After release 1.8). The configurations keep `magic = true`.
- The plan's five faults found before work began are entered as F68 to F72: the row kept for the clean run, one marker row per configuration with its rule item, the release runs after the clean run, the time-out derived from a session's six hours, and the run's length in this README and the Makefile.
- The release bars on the current commit's layouts (run 033, `make signoff SIGNOFF_FLAGS=--release`): every check but `drc` passed in the three configurations, coverage (100% lines, 99.7% branches) and mutants (above, Open) with the locked bench alone; the figures equal run 031's. The own checks with their self-tests (the new layer check among them), the view checks and both integration checks with their self-tests passed on its build; the hand-off checks printed the same lines as on run 031's build.
- Every own check and self-test passes on run 031's build (55 bad inputs failing as they should), and so do the view checks and both integration checks with their self-tests (32), with the figures of run 030.
- From release 1.7, still holding: the derivative's clock insertion at 3.314 ns and the main block's at 3.394 ns at ss, under 3.5 ns (F65); the tiled Magic check's margin over the reach of every rule (F66); no removed library cell in the final netlist or DEF (F61); every output driven by a `buf_4` or stronger (F67).
- CI (`.ci/run`, 9 steps) passes in a fresh clone with an empty HOME: commit 264a00f in 1,084 s (18.1 min, beside run 031's three Magic runs), 75956ba in 1,048 s and adcfc62 (the fill fix) in 830 s; later commits change documents only. On the slower machine of run 033 it passed in fresh clones of 3050408 (1,787 s) and 1dc985b (1,616 s, beside three Magic runs), over the 20 minutes that CI is held to there; CI's length follows the machine as Magic's does.

### Mutants

| Mutant | `hsp`, `hsp_100` | `hsp_compact` | State |
|---|---|---|---|
| `u_h_lib.ram_addr[3]` stuck at 0 | caught; survives at the release bars (run 033) | caught | killed by the main block's `library_alias` run; on the derivative, whose words `k >= 8` read 0, by the locked bench's `ring` run |
| `u_combine.cmb_zone_last` never reset | survives | survives | equivalent: the unreset register takes the cleared `stage_zone_last` at the reset's first `clk` edge, and the one stale bit that it can pass on travels in a slot whose valid the reset has cleared, so no zone end comes of it |
| `u_f_acorr.trail` never reset | survives | survives | equivalent: it takes the cleared `lead` at that edge, and the one extra accumulate that it may open changes `r1`, which the retune reads only at a zone end and which the next zone's first word, the first word of every line, loads from zero |
| inverted valid in the fundamental term of `iq_line_start` | survives | survives | equivalent: a line's first word is always the harmonic band's, and both bands' unreset line-start pipelines carry the same bits, so the term differs only where a flag runs beside a cleared valid; the pipeline is 8 cycles deep and a reset lasts at least 8 `ring_clk` cycles with the clocks running |
| `'burst_req \|\| burst_more'` stuck at 1 in the enable of `u_f_lib`'s address clock gate | set aside by the sign-off command's rule (runs 031 and 033) | set aside in run 031; survives at the release bars (run 033) | equivalent: the address register then also loads `lib_addr` in cycles where `ram_en` is 0; the macro's select is `en & ~addr[3]`, `read_stored` takes the address bit at the read's edge, and the shadow pipeline reads `read_index` only behind `burst_on`, so only the idle RAM's address pins change |

The sequences tried against the three are the `midline` run (226 core resets cut into lines around their starts and zone ends, every word, estimate and valid cycle compared with the model) and the three reset sweeps of each block. F44 gives the cycle-by-cycle reasons.

### Open, and known weaknesses

- The release bars of release 1.8 (`signoff run --release`, which allows nothing open and counts only the locked bench for coverage and mutants) are not run. Its layouts were rebuilt from the release commit on the machine of run 033, with final DEFs and netlists byte-identical to run 033's (and so, by run 032, to run 031's), and `make release-runs` started, but it was stopped in its early checks once the probe of run 033 showed that the sign-off command's Magic run reads about three times slower on that machine than on the one of run 031 (F74): at patience 4.5 it would time out. The release runs need a machine on which the command's Magic run ends within 270 minutes; the read position after an hour tells it (above 80%; plan, section Verification). Every other check passed at the release bars on the same DEFs and netlists in run 033, whose layouts differ only in the fill's GDS layers.
- The current commit's layouts (the fill on the kit's layers, F73 fixed) are not signed off: the command's Magic run timed out in run 033 (F74; the `hsp*:drc:run` row, with its figures). KLayout's deck with the density bound passed on them, and our tiled Magic check finds no marker on either layout (runs 032 and 033).
- The fill and the blockages in release 1.8's GDS (F73): the fill cell holds its 243,649 (main) and 375,643 (derivative) shapes on `68/28` to `72/28`, where the kit's fill layers are `36/28`, `41/28`, `34/28`, `51/28` and `59/28`, and the placement blockages stream to `14/0`. Magic names these layers unknown and skips them, KLayout's deck does not read them, and a mask flow would not make them, so release 1.8's sign-off did not judge its fill. `make check-gds-layers` fails on both layouts of release 1.8. The current commit's GDS has the fill on the kit's layers (runs 032 and 033) but is not signed off (above), so the integration notes tell the chip how to treat release 1.8's fill cell.
- Magic's time depends on the machine (F74): on the machine of run 031 the longest `drc` check ended 213 minutes after its start, 57 minutes inside the 270-minute time-out; on the machine of run 033 the same read ran about three times slower and timed out. The sign-off of any layout therefore rests on the machine that runs it.
- The records before run 031 counted the lines of bad inputs failing as they should together with make's echo of each command; run 030's counts are corrected (55 and 32), and the earlier ones were not recounted.
- The derivative's worst current-density ratio is 0.968 of the limit (`net915`, met2, 283 fF, at one edge a cycle), against 0.752 in release 1.6; it passes, but with little room.
- The clock tree is sensitive to small changes in placement: clearing two rows at the clock pins moved the main block's latest register by 0.58 ns in the placement estimate (run 029). The margins of 0.106 and 0.186 ns hold a few spare flip-flops on the latest leaf, and the insertion check must pass again after every rebuild and ECO.
- The sign-off command's `sdc` check takes a port's largest delay over its clocks, so a capture budget of `scan_en` or a reset against one clock could be loosened alone without a failure (run 026: 17.0 ns from `clk` alone passes, while 17.0 ns from both clocks and `rf_*` at 4.0 ns fail). The capture budgets are not locked either, so these rows are held by the reviewed SDC and the interface specification.
- A test input's launch from one clock toward the other clock's registers is timed at the two clocks' common edges, which the tester's phase does not give; the check is harmless (12 ns or more of setup) and stands because the command requires every path between the clocks to be timed or bounded (F50).
- The current-density figures are bounds and estimates: the limits rest on Black's equation at 0.9 eV for 100 C, the grid and SRAM pin currents on the SRAM's fixed 2.0 mW, and signal nets are taken at one edge a cycle, and the buffer trees of the test inputs and resets at one edge in the tester's 40 ns cycle, so glitches beyond that are not counted. At the core clock's rate the main block's scan enable tree would reach 1.075 (`net2371`), and on release 1.5's layouts two edges a cycle for every net put 11 nets of the main block and 4 of the derivative over. Vias of signal nets have no RMS limit in the LEF and are not judged.
- The integration check counts the capture budgets at the copies' pins, and the block's SDC at the input of the driver that it names, so the chip gets the thinner figure (integration notes, section Integration check).
- The three equivalent mutants stay survivors in the sign-off command's count (28 of 30 and 19 of 20 in every configuration); no test can catch them within the specification.
- At the release bars only the locked bench counts for mutants (run 033). The main block then catches 28 of 30 (93.3%) and 18 of 20 in control (90.0%): `u_h_lib.ram_addr[3]` stuck at 0 survives, which the main block's own bench kills (`library_alias`). The derivative catches 27 of 30 (90.0%) and 19 of 20 (95.0%): besides the three equivalent mutants, `'burst_req || burst_more'` stuck at 1 in the enable of `u_f_lib`'s address clock gate survives. It is equivalent as well: it only lets the library RAM's address register load `lib_addr` in cycles where `ram_en` is 0, the macro's select is `en` and the stored bit (`sel = en & ~addr[3]`), `read_stored` takes the address bit at the read's own edge, and the shadow pipeline reads `read_index` only behind `burst_on`. The sign-off command set it aside by rule ("changes only a RAM's idle pins") in run 031 and in the main block's release run, but counted it in the derivative's. The bars (85% and 70%) are met.
- The CORDIC assertion runs in RTL simulations only. Mutants are made without assertions and netlists drop them, so F31's condition is held in the gate-level runs by the model comparison alone, and it has no formal proof.
- The derivative's worst hold at the copies' pins is +0.022 ns at ff (`rf_data[10]`), against +0.066 ns for the main block (`ring_in_valid`). The worst capture removal at the copies' pins fell to +0.078 ns (main block) and +0.093 ns (derivative) at ff with the new trees, from +0.125 and +0.112 ns. The derivative's cause is known (F45) and every budget is met, but a chip should count on those figures.
- The derivative's bench: each reset point checks word 6 and its neighbour of set 15, and a wrong write elsewhere shows only at the full read-back after the sweep; a read-hold cut by a core reset is accepted byte by byte as old or new; the unstored words' access edge and wait behind a burst are not measured; `map` covers 14 of 64 sets. Both blocks' benches measure each transfer once, at one clock phase of the run and without a burst in the way.
- The pockets east of the derivative's libraries hold no cells, so a smaller die than 2,928,200 um2 was not reached (run 019).
- Besides the `hsp*:drc:run` row of the current commit (above), `signoff/pending` holds one row of our own: the sign-off command reads an early check derate below 1 on the SRAM as easing its hold checks, though the macro's hold times are negative and the fast ratio tightens them. The constraints keep the typical hold values, and our SRAM hold check stands in, with the requirement held at zero (+0.126 ns on the main block, +0.063 ns on the derivative). It was tried again with signoff 1.6d on the main block's layout of release 1.7 (run 029) and on the current commit's layout (run 033), each with `--only sdc` and the fast early check derate of 0.61 on the SRAM, and fails the same way: "the derate helps, by 39%".
- The test top's diodes come from the router's repair, so their count changes with the top, and a chip must run its own antenna check with the abstracts.
- The sign-off command's RTL check rests on 20,000 random cycles for 976 of 17,674 compare points on the main block and for 983 of 17,554 on the derivative (run 033; 775 and 774 in run 031, so the number that its proofs leave varies from run to run), mostly multiplier partial products and CORDIC stages.
- Placed cells are 39,806 (main) and 35,997 (derivative) against about 37,000: the spares add 495 and the scan and clock cells the rest; 16 taps is the smallest setting that the requirement accepts.
- Power of the main block at 80 MHz is 0.778 mW above release 1.2 (larger cells from synthesis at 10.0 ns, and a clock tree without the `clkbuf_4` clusters), and stays 54.7% below release 1.1 above the fixed 16.0 mW. The derivative's `clkbuf_16` trunk costs it 1.0 mW against release 1.6 (32.848 against 31.839 mW), so it stands 10.6% below the main block instead of 13.3%. Combinational power is not reduced, and glitches are not counted by the sign-off command.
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
| 1.7 | e6a52f2 | both layouts from the netlists of 1.6 with a `clkbuf_16` clock trunk, on the same outlines and pins | check out the commit with an empty build folder, then `make signoff` (both layouts, three configurations, the Magic item open), `make views-checks`, `make compact-views-checks`, `make integration-check` and `make compact-integration-check` |
| 1.8 | f3b2f1b | the layouts of 1.7, from the same committed files; sign-off at patience 4.5 with Magic's full rules run to their end | check out the commit with an empty build folder, then `make signoff` at the beginning of a working session (about four hours), `make views-checks`, `make compact-views-checks`, `make integration-check` and `make compact-integration-check`, and then `make release-runs` (about four hours), on a machine where the sign-off command's Magic run ends (F74) |

`release/1.1/hsp_pins.def` is a generated file: `make release-1.1-pins` writes it again from the layout that commit 0ebe098 builds, and needs the repository's history.

## Documents

- `doc/plan.rst`: the design plan, with data flow, sizing, latency budgets, the retune loop closure, clocks and resets, floorplan, outline and power.
- `doc/interface.rst`: everything seen at the ports and registers, with the ring frame format and the full register map.
- `doc/design_review.rst`: the review findings, their fixes and the runs or checks that cover them.
- `doc/integration.rst`: the hand-off views, how to place and time the block and the derivative, the integration check and the port note from IHP SG13G2.
- `runs/`: the table of layout runs and a record of each run that decided something.
- `release/`: the outline, macros and pins of release 1.1, which the main block's layout keeps, and from which the derivative takes its pin order.
- `signoff/excerpts/`: excerpts of the sign-off report; from run 033 on they are written by `flow/run_excerpts.sh` from the run's logs.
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
| `make signoff` | a clean rebuild of both layouts (the main block at 10.0 ns, the derivative at 12.5 ns) and their hand-off views, the full sign-off run in the three configurations side by side (`signoff/hsp.toml` at 80 MHz, `signoff/hsp_100.toml` at 100 MHz, `signoff/hsp_compact.toml`), meanwhile the project's own checks with their self-tests on both layouts, the current-density check and the extra benches of both blocks included, and then the capture figures (about four hours when the sign-off command's Magic runs end, most of it those runs; the build plus their 270-minute time-out, about 4 h 50 min, when they do not; start it at the beginning of a working session and build no layout beside it). `SIGNOFF_FLAGS=--release` runs the release bars. Each Magic process is logged once a minute in `build/signoff/NAME.watch.tsv`; a read below 80% after an hour will not end within the time-out (plan, section Verification), as on the machine of run 033, where Magic reads about three times slower (F74) |
| `make compact-TARGET` | any target on the compact derivative, in `build/compact/` (for example `make compact-final`, `make compact-handoff`, `make compact-bench-extra`) |
| `make power-window` | the workload with a probe that prints where the line pairs start and the last word leaves, and how many samples they hold (`DESIGN_JSON=design_100.json` for the grade) |
| `make release-1.1-pins` | rebuild release 1.1 at its commit and write its outline, macros and pins to `release/1.1/hsp_pins.def` |
| `make handoff` | GDS, LEF, netlist, DEF, SPEF and a timing model per corner, and an SDC per mode, corner and grade, in `build/handoff/` |
| `make views`, `make views-checks` | release the LEF, the timing models and the shift and capture models into `views/`; compare the views with the block |
| `make integration-check` | four copies of the views in a test top with their ring and scan chains joined and the test inputs shared, routed and timed in the functional, shift and capture modes |
| `make check-em`, `make check-em-selftest` | current density of the supply grid, its vias, the SRAM supply pins and every routed net, with the currents of a power and drop run at ff; its bad inputs |
| `make capture-figures` | the worst capture-mode paths from `scan_en` and both resets by clock and check, after a sign-off run |
| `make clock-path` | the clock paths of the earliest and the latest register, stage by stage at ss, and the latest register's move with a spare flip-flop on its leaf |
| `make check-magic-tiles`, `make check-magic-tiles-selftest` | Magic's full rules on 200 um tiles of the final GDS with 20 um margins, held to the longest rule reach; its bad layouts |
| `make check-removed-cells` | no cell that the library set-up removes (`and2_0` among them) in the final netlist or DEF |
| `make magic-measure` | the sign-off command's `drc` check alone on the main block's final layout, from a copy of its configuration with only `patience` changed (`MAGIC_MEASURE_PATIENCE`, 7.5 by default), with the Magic process's memory and read position logged once a minute |
| `make same-layout REF_BUILD=FOLDER`, `make same-layout-selftest` | both blocks' final DEFs and netlists byte for byte and their GDS record by record (dates of writing left out) against another build folder; a point moved by 1 nm, a stream cut short and the two blocks against each other must fail |
| `make check-gds-layers`, `make check-gds-layers-selftest` | every shape of the final GDS on a layer of the kit's layer table (one of the own checks; fails on release 1.8's GDS, F73); boxes on `14/0` and `68/28` must fail and the fill on the kit's fill layers must pass |
| `make release-runs` | the release bars (`signoff run --release`) of the three configurations side by side on the build folder as it stands, each in `build/signoff/release-NAME` with its Magic process logged; with `REF_BUILD` the layouts are first held to that folder's (about four hours: start it at the beginning of a working session) |
| `make gds-compare` | holds a new stream of the final GDS to the older one, but for the standard cells' layouts |
| `make bench`, `make bench-selftest` | the testbench runs on the RTL; the bench's bad inputs |
| `make bench-extra`, `make bench-extra-selftest` | the main block's own bench on its RTL at 12.5 ns (`EXTRA_BENCH_CONFIG=signoff/hsp_100.toml` for 10.0 ns); its cases with a coarser reset sweep and with library address bit 3 stuck at 0 |
| `make compact-bench-extra`, `make compact-bench-extra-selftest` | the derivative's own bench on its RTL; its cases with a coarser reset sweep and with unstored writes landing on word `k - 8` |
| `make ihp-ref` | IHP synthesis, its equivalence with the RTL and the workload on its netlist |
