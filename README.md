# HSP: harmonic subband processor on sky130hd

`hsp` is the depth-tracking harmonic subband processor of an ultrasound receive chip, ported from IHP SG13G2 to sky130hd. It pairs the two lines of each pulse-inversion transmit, forms their sum (harmonic band) and difference (fundamental band), filters each band with a complex, conjugate-symmetric FIR decimating by two, and retunes each filter zone by zone from the measured frequency downshift. The block is one flat level with 16 taps per band, a register ring for configuration, and SRAM macros (`sky130_sram_2kbyte_1rw1r_32x512_8`) for the line buffer and the two coefficient libraries. The chip holds four copies.

The current commit holds new layouts of both blocks, built by the flow from RTL that mends three faults of the ring crossing and the library arbitration (F76 to F78), with the ECO stage's split of the nets that the current-density bound puts near its limit (F79), on the outlines and pins of release 1.1:

- `hsp`, the main block: eight macros on 2575.84 x 1317.92 um, judged at 80 MHz (`clk` at 12.5 ns) and at 100 MHz (10.0 ns) on one layout.
- `hsp_compact`, a derivative for a lower-cost chip, built with the define `HSP_COMPACT`: each library keeps the 8 words a set that 16 taps read in one macro, so it has six macros, on 2420 x 1210 um, judged at 80 MHz.

**These layouts are not signed off.** Run 035 judged them in the three configurations: every check of the sign-off command passed but `drc`, whose Magic run of the kit's full rules cannot end within its 270-minute time-out on this machine (F74). Its read stood below 80% after an hour, the plan's sign of a run that will not end, and it was stopped, so the verdicts are SIGNOFF OPEN under the `hsp*:drc:run` row of `signoff/pending`. KLayout's deck and our tiled run of Magic's rules find no marker. Release 1.8 (commit f3b2f1b) is the last signed-off release, and it has the faults F76 to F78 (section Open).

![Layout of hsp](doc/layout.png)

The main block's macro rows hold three flat macros and one turned by 90 degrees around a logic band that runs west to east (plan, section Floorplan); the picture is the current commit's layout (run 035). The derivative's rows hold three flat macros each around a full-height band (plan, section Compact derivative), in [doc/layout_compact.png](doc/layout_compact.png).

## After release 1.8

The RTL of both blocks and both kits changes in three places, and the interface specification with it (findings F76 to F78 in `doc/design_review.rst`):

- Core reset against a frame. The ring side learned of a core reset only through its in-reset flag's synchronizer, so a frame whose status byte passed up to about 2 `ring_clk` cycles after `rst_n` fell was accepted and never performed. `rst_n` at the pin now clears the flag's synchronizer directly, and only its release is synchronized. A frame whose status byte is taken 8 ns or more after the fall is refused with status 3 (specification, section Resets); `make check-refusal-window` times that path at ss: 6.032 ns to the status byte, 5.592 ns to the request toggle (run 035).
- Library access against first lines. Every first line cancels the running burst and requests a start-set burst, and the ring access's grant waited for a cycle without a burst request, so first lines in every second cycle held a ring library access off for as long as they came, and every later frame was refused busy. A waiting ring access now takes the port in the cycle of the start-set request (`f + 1`), and that burst starts one cycle later, writing the shadow at `f + 6` to `f + 5 + H`. A zone's burst keeps the port, so the retune keeps its `13 + H` cycles. The wait behind a burst is at most `H` cycles, and an access is in progress at most 5 `clk` and 5 `ring_clk` cycles for a register and `H + 5` `clk` cycles more for a library word.
- Ring reset under a waiting library access. The library port read the crossing's held address and data, which a ring reset let the next frame reload under the waiting access, so the access wrote or read the next frame's address. The core now copies the access at its start, and the held words are used only in that cycle, as the crossing's entry in the sign-off configurations says.
- Tests: `core_reset_status`, `library_starve` and `ring_reset_library` in the extra benches of both blocks, each failing on the RTL before the mends, and `start_behind_ring`, which needs a probe inside the design and runs as an own test (`make bench-probe`), since the sign-off command builds its mutants from a flattened design. The reference model follows the start-set deferral where the probe reports it.
- Current density (F79). The main block's first new layout (run 034) put two signal nets over the bound at 100 MHz (1.075 and 1.065 of the limit). The ECO stage now splits each net that the bound puts over 0.85 of the limit on a minimum-width wire (14 nets in the main block, 9 in the derivative); `make check-em` gives 0.828 (main block, other nets) and 0.968 (derivative) in run 035.
- The interface specification also states five things exactly that a reader had to guess: `OUT_OF_SLOT` set alone, `START_EST` signed, the bound of an access in progress, the first byte after a ring reset, and the minimum reset length in test mode.

Commit 81aa145 had fixed F73 after release 1.8: the stream-out map puts the fill on the kit's fill layers and streams no placement blockage. The layouts above carry it.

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

The figures below are from run 035: `make signoff SIGNOFF_FLAGS=--record` in a clean clone of commit 010344c with an empty build folder, beside the specification's lock, on the machine of runs 033 to 035. It built both layouts from the committed files, judged them in the three configurations and ran every own check with its self-test; its Magic runs were stopped after an hour (above). The view checks and both integration checks ran on the same views after it, the integration checks with the fix of commit ab2003f (section Open). `runs/035-ring-crossing-signoff.rst` and `signoff/excerpts/run-035.txt` hold the excerpts. Release 1.8's figures are in `runs/031-release-1.8-signoff.rst`.

| Target | Specification | 80 MHz (`hsp`) | 100 MHz (`hsp_100`) | Compact, 80 MHz (`hsp_compact`) | Source |
|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF OPEN, 30 passed, `drc` open (Magic stopped, F74) | SIGNOFF OPEN, 30 passed, `drc` open | SIGNOFF OPEN, 29 passed, `drc` open | sign-off, run 035 |
| Setup at ss | 0 or more | +2.532 ns (func), +3.931 ns (shift), +4.283 ns (capture) | +0.318 ns (func), +1.431 ns (shift), +1.783 ns (capture) | +1.145 ns (func), +2.363 ns (shift), +4.480 ns (capture) | sign-off |
| Hold | 0 or more | +0.122 ns at ff in every mode, +0.486 ns at ss | same | +0.135 ns (func), +0.106 ns (shift and capture) at ff, +0.437 ns at ss | sign-off |
| Capture, `scan_en` at scan enables and clock gates (setup at ss, hold at ff) | 18.0 / 0.0 ns from each clock | +14.501 / +0.460 ns (`clk`), +13.664 / +1.120 ns (`ring_clk`); gates +14.827 / +0.648 ns | same | +12.360 / +0.350 ns (`clk`), +12.137 / +1.397 ns (`ring_clk`); gates +11.775 / +0.819 ns | own figures (`make capture-figures`) |
| Capture, reset recovery at ss and removal at ff | 18.0 / 0.0 ns | +16.054 / +0.253 ns (`rst_n`), +17.568 / +0.183 ns (`ring_rst_n`) | same | +14.476 / +0.762 ns (`rst_n`), +17.456 / +0.267 ns (`ring_rst_n`) | own figures |
| Frame refused after a core reset | status 3 for a status byte 8 ns or more after `rst_n` falls | 6.032 ns at ss (status byte), 5.594 ns (request toggle) | same layout | 7.864 ns, 7.015 ns | own check (`make check-refusal-window`) |
| Library access among first lines in every second cycle | at most 5 `ring_clk` and `H + 10` `clk` cycles in progress | met (longest seen 7 `ring_clk` cycles over seeds 1 and 2) | met | met | extra bench `library_starve` |
| Power over the line pairs (tt) | 80 MHz: at least 40% less than 1.1 above the macros' fixed 16.0 mW | 37.342 mW, 21.342 above 16.0: -53.4% (1.1: 45.848, 1.2: 19.969) | 42.552 mW, 26.552 above 16.0 | 32.934 mW, 4.408 mW (11.8%) below `hsp`; 20.934 above its six macros' fixed 12.0 | sign-off |
| Clock insertion delay | at most 3.5 ns at ss | latest register 3.395 ns, mean 3.162 ns (own check); 3.218 ns mean (sign-off) | same layout | latest register 3.312 ns, mean 3.066 ns (own check); 3.092 ns mean (sign-off) | own check; sign-off |
| Clock-pin slew at typical | at most 150 ps | 97.0 ps | 97.0 ps | 91.1 ps | sign-off |
| Port budgets, skew at port registers | 5.0 / 6.25 / 18 ns from the mean arrival | met; port skew 0.172 ns over the three modes | met | met; port skew 0.103 ns | sign-off |
| Static IR drop | 1% per rail | 0.188% | 0.231% | 0.183% | sign-off |
| Current density, worst of the limit at 100 C (estimates) | 1.0 or less | judged at 100 MHz | grid wires 0.193, vias 0.528, SRAM pins 0.151, clock nets 0.879, other nets 0.828 | grid wires 0.125, vias 0.523, SRAM pins 0.117, clock nets 0.775, other nets 0.968 | own check |
| DRC, LVS, antennas | clean | KLayout's deck: 0 markers; the command's Magic run stopped after an hour (78.7% read); our tiled Magic check: 0 markers in 91 tiles; LVS pass; 0 router markers, 0 antenna faults | same, Magic stopped at 78.8% | KLayout's deck: 0 markers; Magic stopped at 78.3%; tiled check: 0 markers; LVS pass | sign-off; own check |
| Placed cells | about 37,000 | 40,168 placed, 36,614 synthesized | same | 36,277 placed, 32,778 synthesized | sign-off |
| Outline, die area | about 2:1; `hsp` at most 3,400,000 um2, `hsp_compact` at most 3,000,000 um2 | 2575.84 x 1317.92 um, 3,394,751 um2 | same | 2420 x 1210 um, 2,928,200 um2 | own check, sign-off goals |
| Utilization | 43 to 47% at placement | 45.8% at placement, 49.5% final | same | 45.2% at placement, 50.0% final | own check |
| SRAM hold at ff, requirement not eased | 0 ns or more | +0.136 ns | same layout | +0.103 ns | own check |
| Throughput, latency, retune | 2 cycles a sample, at most 20 and 28 cycles | 2.000, 15, 21 cycles | 2.000, 15, 21 cycles | 2.000, 15, 21 cycles | bench |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches (locked bench alone 99.7% and 99.0%) | same | 100% lines, 99.7% branches (locked bench alone 99.7% and 99.0%) | sign-off |
| Mutants | 85% and 70% caught | 93.3% (28 of 30), 95% in control (19 of 20); locked bench alone 93.3% and 90.0% | same | 93.3% (28 of 30), 95% in control (19 of 20); locked bench alone 93.3% and 95.0% | sign-off |
| Integration, functional (four copies) | budgets met | worst setup +1.690 ns ss over both grades, hold +0.209 ns ff | (with `hsp`) | setup +3.699 ns ss, hold +0.103 ns ff | integration check (after commit ab2003f) |
| Integration, shift at 25 MHz | every scan pin timed, budgets met | 128 of 128 pins; hold +0.110 ns ff | same | 128 of 128 pins; hold +0.129 ns ff | integration check |
| Integration, capture at 25 MHz | every test input timed against each clock, budgets met | 48 of 48 checks; worst removal +0.052 ns ff (`ring_rst_n`) | same | 48 of 48 checks; worst removal +0.149 ns ff (`ring_rst_n`) | integration check |
| Integration, top nets | no antenna, slew or load violation | 0, 0, 0 (31 diodes) | same | 0, 0, 0 (18 diodes) | integration check |

The main block's current density is judged at 100 MHz, the harder grade. Setup and hold in capture at the copies' pins and the capture figures of the blocks are the same at both grades; only the block's crossing bounds follow the grade.

### Closed

- The three faults of the ring crossing and the library arbitration (F76 to F78), in the RTL of both blocks and both kits, each with a test that fails on the RTL before the mend (section After release 1.8). The interface specification and the plan give the new figures: the status 3 window, the start-set edges after a ring access and the first line that has the start set ready, the wait behind a burst and the time an access is in progress.
- The current-density bound on the new layouts (F79), by the ECO stage's split of the nets near it.
- Every check of the sign-off command but `drc` passes on the current commit's layouts in the three configurations (run 035), `rebuilt` with the views of commit 010344c; `record` was renewed by the run (`runs/signoff.csv`).
- Every own check and self-test passes on run 035's build, the extra benches of both blocks, the library probe run and their self-tests included (65 lines of bad inputs failing as they should in the own checks, the new refusal window's and library probe's cases among them).
- Both integration checks and their self-tests pass on the committed views with the fix of commit ab2003f, and the derivative's view checks with their self-tests pass (run 035).
- From release 1.7, still holding: clock insertion under 3.5 ns at ss (F65), the tiled Magic check's margin over the reach of every rule (F66), no removed library cell in the final netlist or DEF (F61), every output driven by a `buf_4` or stronger (F67).
- F73's fix (the fill on the kit's fill layers) is in the current commit's GDS, and `make check-gds-layers` passes on it (run 035).
- CI (`.ci/run`, 9 steps) passes in a fresh clone of commit ce5d597 with an empty HOME and a bare PATH in 1,188 s (19.8 minutes) on the machine of run 035; later commits change documents only.

### Mutants

| Mutant | `hsp`, `hsp_100` | `hsp_compact` | State |
|---|---|---|---|
| `u_combine.cmb_zone_last` never reset | survives | survives | equivalent: the unreset register takes the cleared `stage_zone_last` at the reset's first `clk` edge, and the one stale bit that it can pass on travels in a slot whose valid the reset has cleared, so no zone end comes of it |
| `u_f_acorr.trail` never reset | survives | survives | equivalent: it takes the cleared `lead` at that edge, and the one extra accumulate that it may open changes `r1`, which the retune reads only at a zone end and which the next zone's first word, the first word of every line, loads from zero |
| inverted valid in the fundamental term of `iq_line_start` | survives | survives | equivalent: a line's first word is always the harmonic band's, and both bands' unreset line-start pipelines carry the same bits, so the term differs only where a flag runs beside a cleared valid; the pipeline is 8 cycles deep and a reset lasts at least 8 `ring_clk` cycles with the clocks running |

These three are the only survivors in run 035, in every configuration. With the locked bench alone, `u_h_lib.ram_addr[3]` stuck at 0 also survives in the main block, which its own bench's `library_alias` run kills, and that gives the 90.0% in control. The sequences tried against them are the `midline` run (226 core resets cut into lines around their starts and zone ends, every word, estimate and valid cycle compared with the model) and the three reset sweeps of each block. F44 gives the cycle-by-cycle reasons.

### Open, and known weaknesses

- The current commit's layouts are not signed off: the sign-off command's Magic run cannot end within its 270-minute time-out on the machine of runs 033 to 035 (F74), and its runs were stopped after an hour at 78.3 to 78.8% read, below the 80% that a run which ends shows (plan, section Verification). The `hsp*:drc:run` row holds it. KLayout's deck and our tiled Magic check find no marker. A run on a machine as fast as run 031's (about 3 h 45 min) is what signs these layouts off.
- Release 1.8, the last signed-off release, has the faults F76 to F78. Its release bars were never run either (F74).
- `make views-checks` fails on the main block's shift and capture models at ss: the late clock-to-output of `scan_out[0]` and `scan_out[2]` is 11.0 and 10.1 ps later in the view than in the block's own timing, over the 10 ps tolerance (run 035). The view is the pessimistic side for the chip's setup; the cause is not found. The derivative's view checks pass.
- The integration check timed `rst_n` to `ring_clk` as a synchronous `clk` input once F76's fix gave the functional models that arc, and failed by up to 2.66 ns on run 035's build; commit ab2003f applies the block's reset bound at the copies' pins (integration notes, section Hand-off views). The chip must do the same.
- The derivative's refusal window is 7.864 ns against the specification's 8 ns at ss (the main block's 6.032 ns), counted from the pin without the ring clock's insertion delay, which adds margin. A frame whose status byte is taken closer to the fall than the window may still be accepted and is then abandoned.
- The fault of F78 cannot be reached at the ports once F77 is fixed, because a library access no longer waits long enough for a ring reset and a new frame; `ring_reset_library` guards the two together, and no one-file self-test shows it alone.
- `start_behind_ring` reads the libraries' deferral from inside the design, so it runs only as an own test (`make bench-probe`), not in the sign-off command's coverage and mutants. The other extra-bench runs have no probe, and the model there keeps the start-set timing without deferral, which no output of those runs depends on.
- The worst capture removal at the copies' pins is +0.052 ns at ff (`ring_rst_n`, main block; +0.078 ns in release 1.8), and the derivative's worst functional hold there +0.103 ns. Every budget is met, but a chip should count on these figures.
- The derivative's worst current-density ratio is 0.968 of the limit (other nets), and the main block's clock nets 0.879; they pass with little room. The figures are bounds and estimates: Black's equation at 0.9 eV for 100 C, the SRAM's fixed 2.0 mW, one edge a cycle for signal nets and one in the tester's 40 ns cycle for the test inputs' trees, glitches not counted.
- The clock tree is sensitive to small changes in placement (run 029); the margins of 0.105 and 0.188 ns under 3.5 ns must hold again after every rebuild and ECO.
- The sign-off command's `sdc` check takes a port's largest delay over its clocks, so a capture budget of `scan_en` or a reset against one clock could be loosened alone without a failure (run 026). A test input's launch from one clock toward the other's registers is timed at the two clocks' common edges (F50).
- The CORDIC assertion runs in RTL simulations only, and has no formal proof.
- `signoff/pending` also holds one row of our own: the sign-off command reads an early check derate below 1 on the SRAM as easing its hold checks, though the macro's hold times are negative. Our SRAM hold check stands in (+0.136 and +0.103 ns).
- The sign-off command's RTL check leaves some compare points to random cycles, a number that varies from run to run (976 and 983 in run 033).
- Placed cells are 40,168 (main) and 36,277 (derivative) against about 37,000: the spares, the scan and clock cells and the ECO's buffers; 16 taps is the smallest setting that the requirement accepts.
- Power of the main block at 80 MHz is 0.595 mW above release 1.8 (new layouts with the access copy's registers and the ECO's buffers; not broken down further) and stays 53.4% below release 1.1 above the fixed 16.0 mW. Glitches are not counted.
- The records before run 031 counted bad-input lines together with make's echo of each command; those counts were not recounted.
- The SRAM has only a typical Liberty view: timing, power, drop and current density through it are estimates, and the functional and shift models give the resets optimistic recovery arcs, so the chip must bound both resets itself (integration notes).
- The pockets east of the derivative's libraries hold no cells, so a smaller die was not reached (run 019).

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

The current commit is not a release: its layouts (run 035) wait for a sign-off run whose Magic run ends (section Open).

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
| `make bench-extra`, `make bench-extra-selftest` | the main block's own bench on its RTL at 12.5 ns (`EXTRA_BENCH_CONFIG=signoff/hsp_100.toml` for 10.0 ns); its cases with a coarser reset sweep, with library address bit 3 stuck at 0, with the core-in-reset flag cleared only by the ring reset, and with a ring access that waits behind a start-set request |
| `make bench-probe`, `make bench-probe-selftest` | `start_behind_ring` with the probe of the libraries' start-set deferral (`HSP_LIBRARY_PROBE`), which the sign-off command's flattened builds cannot take; its case with the model ignoring the deferral |
| `make check-refusal-window`, `make check-refusal-window-selftest` | the path from the `rst_n` pin through the core-in-reset flag to the status byte and the launch at ss, held to the specification's 8 ns; the flag's output loaded with 1 pF must fail |
| `make compact-bench-extra`, `make compact-bench-extra-selftest` | the derivative's own bench on its RTL; its cases with a coarser reset sweep and with unstored writes landing on word `k - 8` |
| `make ihp-ref` | IHP synthesis, its equivalence with the RTL and the workload on its netlist |
