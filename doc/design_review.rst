=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the requirements and the plan. Each finding below was worked through as a concrete case and the plan now carries its fix. A second reading of the plan added the cases S1 to S5, which were handled the same way. The floorplan was then redrawn at 2:1, and a reading of the changed Floorplan, Outline and Power sections, again by a reader with only the requirements and the plan, gave F2 to F8. F1 is the outline itself, and F9 and F10 were found by the first placements of the new floorplan, F4 by its first routed layout as well. F11 was found in a review of release 1.0 and is fixed in release 1.1. The plan of release 1.2, power recovery in a new base layer, was read before work began, and that reading found F12 to F15. F16 to F21 are the RTL changes of release 1.2, each made for a figure of the power report, and F22 was found at the first global routes of the new layout. The plan of release 1.3, a 100 MHz speed grade on the same layout, was read before it was taken up, and that reading found F23 to F27; F28 was found while the plan was revised. F29 to F31 are the RTL changes of release 1.3, each made for a path or an area figure of the grade's first measurement (run 016), and F32 was found at the first global routes of the grade's layout. The plan of release 1.4, the compact derivative in six macros, was read before it was taken up, and that reading found F33 to F37. The plan of release 1.5, verification and integration closure on the released layouts, was read before it was filed, and that reading found F38 to F42. F43 to F45 and F47 are that plan's items, and F46 was found while the test top of F41 was built. The plan of release 1.6, capture mode, current density and Magic's rules on the released layouts, was read before it was filed, and that reading found F49, F50 and F52 to F56. F48 is that plan's first item, F51, F57 to F59 were found by its first runs, and F50's fix was changed after its first run. The plan of release 1.7, the derivative's clock insertion and the sign-off command's Magic run measured to its end, was read before it was filed, and that reading found F60 to F64; F65 to F67 were found by its first runs. The plan of release 1.8, the sign-off command's Magic run to its end on release 1.7's layouts, was read before it was filed, and that reading found F68 to F72; F73 was found in the Magic logs of its sign-off run. F74 and F75 were found by run 033, the release bars on the fill fix, on a replaced machine. F76 to F78 are faults of the ring crossing and the library arbitration, found after release 1.8 by directed inputs at the ports, and fixed in the RTL of both blocks with a new layout run. F79 was found by the own checks of that layout run (run 034) and fixed in the ECO stage. The last column names the testbench run or flow step that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Z = 16 at 24 taps: no cycle is left for the lag-one product, so a 16-sample zone's set lands one zone late
     - serious
     - Two 16x16 two-stage lag multipliers per band with the accumulate in their second stage; zone end 7 cycles after the last multiply; the retune may take 27 cycles and takes 13 + TAPS/2 (21 at the 16 taps of this build); TAPS capped at 28
     - bench ``zones``; the workload's ``FIGURE retune_cycles``
   * - R2
     - Utilization counted over blocked area puts the band near 60%, 70% after repair
     - serious
     - Utilization is cell area over the band; band sized at 45% from the measured cell area; gaps and slivers blocked
     - floorplan check in CI
   * - R3
     - A reset of one domain leaves the ring handshake out of step and executes a write that no frame carried
     - serious
     - Each side cleared by either reset; held data without reset; core-in-reset flag refuses frames
     - bench ``resets``
   * - R4
     - Line-buffer word 0 is needed before the line start is seen
     - moderate
     - The new sample waits two cycles; front end 5 cycles, worst latency 15 of 20
     - bench ``lines``
   * - R5
     - A 4096-sample line leaves its last sample pending, and the first words of a line mix in the previous line
     - moderate
     - Delay lines cleared at a second line's start; one zero pushed after its last sample
     - bench ``lines``
   * - R6
     - A zone boundary during a burst swaps in a half-loaded set
     - moderate
     - Shadow-complete flag set by the last shadow write, cleared by the swap; no swap without it
     - bench ``short``
   * - R7
     - A zero autocorrelation gives a large false downshift
     - moderate
     - Quiet zones (below ``2^FLOOR``) hold the estimate and set
     - bench ``quiet``
   * - R8
     - Odd zone lengths drift from the depth zones
     - moderate
     - Zones counted in depth from the line start; a band zone holds the samples whose newest input lies in it
     - bench ``zones``
   * - R9
     - Western macros' side pins face the die edge, and port 1 ties are misplaced
     - moderate
     - Slots N1 MY, N2 R0, N3 MY, N4 R0, S1 R180, S2 MX, S3 R180, S4 MX with shared gaps; ties from band, gaps and edge strips
     - floorplan check in CI
   * - S1
     - Each line starts with the deepest zone's set and smoothing state
     - moderate
     - Start estimate and start set per band; each first line reloads the start set, and zone 0 smooths from the start estimate
     - bench ``pairs``
   * - S2
     - One domain's reset clears handshake flops that feed running logic in the other domain, inside its setup window
     - serious
     - The other domain's reset reaches the handshake through a synchronizer and clears it synchronously
     - bench ``resets``
   * - S3
     - Back-to-back ring writes overrun the handshake when a retune burst delays the first
     - moderate
     - A frame that finds an access in progress is refused (status 2) and the host sends it again
     - bench ``ring``
   * - S4
     - An incomplete last zone overruns the retune unit or leaks into the next line
     - moderate
     - An incomplete zone gives no estimate; R1 and the previous sample cleared at line start; the pushed zero stays out of R1 and uses the last sample's set
     - bench ``pairs``
   * - S5
     - A 10% derate on the typical-only SRAM view does not cover the slow corner on the half-cycle read
     - moderate
     - Macros derated by the kit's own slow and fast cell ratios (2.11 and 0.64) on top of OCV
     - sign-off timing
   * - F1
     - The first outline, two rows of four flat macros, is 2,930.2 x 1,156.0 um, 2.53:1 against the requirement's about 2:1
     - serious
     - Each row holds three flat macros and one turned one, at opposite corners; 2,575.84 um wide; die area within the frozen 3,400,000 um2 goal
     - own outline check (aspect 1.9 to 2.1); sign-off ``goals``
   * - F2
     - The plan named one ring side of each net for a turned macro, which read as an asymmetric ring; placed by it, the north-east macro would meet no met5 strap
     - serious
     - The plan states both ring sides at each short end (2.23 and 5.63 um in); met5 pitch 27.56 um; the north-east macro stands a whole number of pitches above the south-west one
     - floorplan check (via rows over each turned macro); sign-off ``grid`` and ``ir``
   * - F3
     - A turned macro's met4 long-edge pins lie on a vertical edge and its met3 side pins on a horizontal one, so the router may find no access
     - serious
     - Pins reached by a via on the pin; judged at the first detailed route
     - router's pin access in detailed routing; sign-off ``routing`` and ``drc``
   * - F4
     - Clock insertion may reach the 3.5 ns limit: the first 427 um from ``clk`` run up a gap with no rows, and the farthest registers are about 2 mm away
     - serious
     - Rows under a soft blockage in the clock's entry gap, so that the tree's root stands at the pin (3.696 ns at the latest register without them, 3.166 ns with them)
     - own insertion check (latest register at most 3.5 ns); sign-off ``clocks``
   * - F5
     - The outline changed after the RTL freeze
     - moderate
     - The die area stays frozen (goal 3,400,000 um2); the outline was redrawn within it, and the plan's RTL freeze section says so
     - sign-off ``goals``
   * - F6
     - Pins facing a gap were miscounted (28), and met4 straps in the gaps take routing tracks
     - minor
     - 27 pins counted from the macro's LEF; the straps' cost (about 4 of 32 met4 tracks) stated
     - global route of each trial
   * - F7
     - A line-buffer bit's two macro pins (south-west turned macro and its flat neighbour) stand up to 1 mm apart, and the fast-corner derate of the macro's hold checks eases a positive hold
     - moderate
     - Read register between the pins; the constraints keep the macro's typical hold values at the fast corner, and an own check times every SRAM input's hold at ff in both modes with the requirement held at zero
     - sign-off timing; own SRAM hold check
   * - F8
     - Port-1 tie-offs and flat macros' pins without a halo
     - minor
     - Ties routed in strips and gaps from band cells; flat macros' band edges unchanged from the first layout, which routed
     - sign-off ``routing``, ``antenna`` and ``drc``
   * - F9
     - The turned macros' read data pins that face a gap drive more than the macro's 27.6 fF limit before any buffer can stand (23 pins at the first placement)
     - serious
     - Short rows under a soft blockage in the gap beside each turned macro's port-0 edge, where repair buffers stand
     - sign-off ``electrical``
   * - F10
     - The narrowed band ends are necks: logic placed there overflowed global routing at the south-west macro's corner (34 tracks)
     - serious
     - Die eight rows taller, to the area goal's limit; past a 270 um port strip the ends take repair buffers only; 15 um halo on the turned macros, a 4 um strip along the flat macros' pin edges, met4 straps 40.71 um apart; 1 track over the adjusted capacity is left
     - global route of each trial (run 006) and of runs 007 and 008; sign-off ``routing`` and ``drc``
   * - F11
     - In capture (``test_mode`` 1, ``scan_en`` 0) every clock gate is held open by its test enable, which is ``test_mode``, so the gated registers load in every cycle. Filter data, ``HSTATE`` and ``FSTATE`` then differ from functional mode (the capture sequence on the 1.0 RTL: 9,330 mismatches), and a stuck-at fault in a gate's enable logic cannot be seen in capture
     - serious
     - The gates' test enable is ``scan_en``, so they are open while the chains shift and follow their enables in capture. Release 1.1 carries the change in the RTL, and its layout is the 1.0 layout with the 100 ``SCE`` pins moved to the ``scan_en`` network by a metal-only ECO
     - bench ``registers``, which runs the capture sequence (also alone as ``+test=capture``); sign-off ``frozen``, ``equiv`` and ``rtl``
   * - F12
     - A gate on a macro's clock inside a wrapper that has no test-enable input cannot be opened in shift, so the macro's clock pin would follow a functional enable that the shifting flops drive
     - serious
     - Both kits' ``hsp_ram_1024x32`` take a ``test_en`` input, which ``hsp`` drives from ``scan_en``, and every gate in the wrapper takes it
     - sign-off ``slack`` in ``shift``; scan shift check through all eight chains of the final netlist
   * - F13
     - ``power_mw`` averaged the whole workload run, about half of which is the library set-up over the ring before the first line, so it mixed the block at work with the block idle (release 1.1: 56.4 mW over the run, 61.8 mW over the line pairs)
     - serious
     - The power window of the sign-off configuration holds the line pairs alone, from the first sample of the first pair (474,206.2 ns) to the last word out (884,081.2 ns), read by ``make power-window``
     - sign-off ``power`` (its note names the window); run 013
   * - F14
     - The abstract's antenna lines follow the routing, so a new layout cannot give a LEF byte-identical to release 1.1's, and a comparison of whole files would fail or be dropped
     - moderate
     - The sign-off ``frozen`` check compares the layout with release 1.1's die, rows, macros and pins (``release/1.1/hsp_pins.def``, written by ``make release-1.1-pins``) and keeps ports, pins, pin order and outline. The integration notes ask the chip to run its antenna check again
     - sign-off ``frozen`` and ``rebuilt``; ``make integration-check``
   * - F15
     - A spare flip-flop with ``dont_touch`` stops the tree builder (ODB-0370), and the 45 groups that the plan recommended need 47.3% at release 1.1's cell area, over the 47% bound at placement
     - serious
     - ``dont_touch`` goes on the spare gates and tie cells only. The count follows from the room that the power measures leave, spread evenly over the band
     - floorplan check (utilization at placement, 43 to 47%); sign-off ``placement`` and ``clocks``
   * - F16
     - Every macro's ``clk0`` runs in every cycle, and the macro's timing model charges 13.8 pJ on each edge whether or not the macro is selected: 17.8 mW of the 33.8 mW that the eight macros take over the line pairs (run 013), though a line-buffer macro is selected in about 3 cycles of 32 and a library macro only while a set is loaded
     - serious
     - Each macro's ``clk0`` goes through the kit's gating cell (``hsp_clock_gate``) whose enable is that macro's select. The macro takes its inputs on the rising edge and ends the access on the falling edge of the selected cycle, so a stopped clock loses nothing. The read register and the one-cycle read stay
     - every bench run; sign-off ``gatesim``, ``equiv``, ``rtl`` and ``slack`` (gating checks); own SRAM hold check at ff in both modes; own clock check (macro clock pins within 0.5 ns of the flops' mean)
   * - F17
     - Each wrapper's 32-bit read register is clocked in every cycle but loads only in the cycle after a read: 128 flip-flops, 0.53 mW (run 013)
     - minor
     - The read register is clocked through a gate whose enable is the pending read
     - every bench run; sign-off ``equiv`` and ``rtl``
   * - F18
     - The band filters' multiplier and adder stages (``part_low``, ``part_high``, ``product``, ``partial``, ``total``, ``res_data``, ``word_i``) are clocked in every cycle but take a sample's real and imaginary parts in two cycles of each sample's four: 1,646 flip-flops, 6.19 mW (run 013)
     - serious
     - Each stage is clocked through a gate whose enable covers the two cycles in which the stage ahead of it holds the sample (``stage_valid`` taps), and holds otherwise. The words and estimates are taken only in the cycles that the tags mark, which are unchanged
     - every bench run (words and estimates compared with the model in every cycle); sign-off ``equiv`` and ``rtl``
   * - F19
     - The autocorrelator's stage-1 products and previous word are clocked in every cycle but used in two cycles of a word and loaded in one: 260 flip-flops, 1.07 mW (run 013)
     - moderate
     - Stage 1 is clocked while a word's I or Q is on its inputs (``res_valid`` or ``lead``), and the previous word in the cycle that loads it (``lead``)
     - bench runs ``zones``, ``pairs`` and the workload (estimates compared with the model); sign-off ``equiv`` and ``rtl``
   * - F20
     - The libraries' port registers (address, write data, ring read data) are clocked in every cycle and load only when a burst or a ring access steps them: 148 flip-flops, 0.58 mW (run 013)
     - minor
     - Each group is clocked through a gate whose enable is its load condition
     - bench runs ``ring``, ``registers`` and the workload; sign-off ``equiv`` and ``rtl``
   * - F21
     - The retune's zone and rotation registers are clocked in every cycle and load once a zone: 92 flip-flops, 0.36 mW (run 013)
     - minor
     - Each group is clocked through a gate whose enable is its load condition (``zone_end``, ``lead_valid``)
     - bench runs ``zones``, ``latency`` and the workload (retune time unchanged); sign-off ``equiv`` and ``rtl``
   * - F22
     - Each unused port-1 pin of a macro had a tie cell of its own, and on the flat macros these pins face the gaps, whose mouths the ring ports and the neighbours' port-0 pins already crowd: global routing of the first layouts of 1.2 ended 1 to 2 tracks over at the mouth of the gap between S3 and S4
     - moderate
     - The port-1 pins of one macro and one level share a single tie cell (``flow/macro_ties.tcl``), so two nets, not eleven, enter each gap
     - global route of each trial (run 013) and of run 014
   * - F23
     - The locked bench fixes every cycle: it fails unless the output latency is exactly 15, places each zone end at ``c + 13`` and reads the retune flag only 14 to 28 cycles after it, so a grade that adds a pipeline stage anywhere on these paths fails the workload and latency runs
     - serious
     - The grade keeps every edge of the interface specification, and long paths are fixed within their stages: logic moved between existing registers, arithmetic restructured, logic duplicated or shared (F29 to F31). No register stage is added on a data path
     - bench runs ``workload`` and ``latency`` at both periods (``FIGURE latency_cycles 15``, ``FIGURE retune_cycles 21``); sign-off ``bench`` in both configurations
   * - F24
     - The area has about 0.2 points of room: 46.8% at placement against the 47% bound is some 1,700 um2, while one register stage across the filter slices is about 14,000 um2 and synthesis at 10.0 ns maps larger cells (run 016: +18,592 um2 synthesized, 49.0% at placement)
     - serious
     - Synthesized area and placed utilization at 10.0 ns were measured first; each fix carries an area figure; fixes that add no registers came first, and the one that removes a unit (F31) pays for the others. The spare groups may fall to 20; they stay at 45, since the placement is at 45.6%
     - floorplan check (utilization at placement, 43 to 47%); run 016
   * - F25
     - CI builds the routed layout (``ci-frozen``) and the ECO stage stops on a setup miss, so moving the flow to 10.0 ns in the first commit would fail every landing until the grade closed
     - moderate
     - The flow's period is a make variable (``HSP_CLK_PERIOD``), and trials at 10.0 ns ran outside CI until placed timing at ss, with the clock tree, scan and uncertainty in, was within 5% of the period (-0.284 ns before repair, run 016); only then did the build move to 10.0 ns
     - CI (``ci-frozen`` with the ECO stage); run 016
   * - F26
     - The locked bench's ring-reset sweep steps by 14/45 of a ring period (12.44 ns), one core cycle at 12.5 ns; at 10.0 ns its 45 points reach 45 of the 55 to 56 core cycles of a transfer, so about ten cycles see no ring reset
     - moderate
     - The 80 MHz run keeps covering every cycle of a transfer; the grade's run lists the gap as a known weakness, with the count of cycles that it reaches (README, section Open)
     - bench run ``resets`` at 12.5 ns (every cycle) and at 10.0 ns (45 of about 56)
   * - F27
     - The bench already has the twelve runs that the sign-off command allows, so adding 12.5 ns runs to the design file would fail the ``design`` check
     - moderate
     - The grade has its own configuration (``signoff/hsp_100.toml``) and design file (``design_100.json``), each running the twelve runs at its own period
     - sign-off ``design`` and ``bench`` in both configurations; CI runs ``lock``, ``design`` and ``bench`` of the grade
   * - F28
     - A single configuration moved to 10.0 ns would leave the block without an 80 MHz sign-off for as long as the grade is open
     - serious
     - The 80 MHz configuration (``signoff/hsp.toml``) stays as it was, with the period given as a mode variable, and the grade is a second configuration on the same layout; ``make signoff`` runs both
     - ``make signoff``; ``signoff run --release`` for both configurations
   * - F29
     - Each filter slice selected its multiplier's operand (pre-added sum or difference) and weight (real or imaginary) in front of the multipliers, by ``stage_valid[1]``, which drives 272 select pins a band through a buffer tree: release 1.2 timed at 10.0 ns missed by -1.799 ns on ``u_f_fir.stage_valid[1]`` to ``g_slice[7].u_slice.part_low[26]`` (31 cells deep), with 524 of its 1,357 failing endpoints in the slices' ``part_low``, ``part_high`` and pre-add registers, and synthesis at 10.0 ns saw the multipliers' inputs settle at 2.204 ns (run 016)
     - serious
     - The operand register takes the sum of the taps in the cycle of the taps and the held difference in the next cycle, so the multipliers read it straight (18 registers replace ``sum_taps``, none added); each slice's weight select is its own register, loaded with the operand (one register a slice, 16 in all). Measured: the multipliers' inputs settle at 1.619 ns in synthesis at 10.0 ns, and the slices' area there falls from 161,195 to 159,513 um2 (run 016)
     - every bench run at both periods (words compared with the model in every cycle); sign-off ``equiv``, ``rtl`` and ``slack`` in both configurations
   * - F30
     - The autocorrelator chose its right operands (previous I or Q, or zero for a line's first word) and the sign of the I*Q' product by ``res_valid``, which is the filter's ``stage_valid[6]`` and ``stage_zero[6]`` combined and drives 81 select pins: release 1.2 timed at 10.0 ns missed by -1.770 ns on ``u_f_fir.stage_valid[6]`` to ``u_f_acorr.b_high[23]`` (27 cells deep), 154 failing endpoints in the two autocorrelators (run 016)
     - moderate
     - The two previous-word registers hold I and Q for the cycle of I and swap them for the cycle of Q, and every select is the registered ``lead``, since a band's words are four cycles apart and ``res_valid`` and ``lead`` are never high together. No register is added. Measured: the autocorrelators' worst path after the clock tree starts at ``res_data`` or ``lead``, with +0.492 ns at ss (run 016)
     - bench runs ``zones``, ``pairs`` and the workload at both periods (estimates compared with the model); sign-off ``equiv``, ``rtl`` and ``slack``
   * - F31
     - Synthesis at 10.0 ns maps the arithmetic of the near-critical paths into larger cells: +18,592 um2 (2,624,348 to 2,642,939 um2 with the macros), 49.0% at placement against the 47% bound, and F29 and F30 take back only 3,779 um2 of it (run 016). Each band's retune had its own six-stage CORDIC, 22,433 um2 each at 10.0 ns with 312 registers, used for six cycles once a zone
     - serious
     - One pipelined CORDIC serves both bands, with a tag that travels with each rotation and routes its angle back. The two bands' zone ends come from different samples of the one combined stream, which carries at most one sample a cycle, through equal pipelines, so the two retunes never start a rotation in the same cycle (in the twelve bench runs the starts were at least 2 cycles apart). Measured: synthesized area at 10.0 ns 2,619,776 um2 (below release 1.2's at 12.5 ns), 5,708 registers (-262), 45.6% at placement with the 45 spare groups (run 016). The retune time and every edge of the interface are unchanged
     - every bench run at both periods (each band's estimates and sets compared with the model, retune time 21 cycles); sign-off ``equiv``, ``rtl`` and ``gatesim``; floorplan check (utilization)
   * - F32
     - The ring ports come up the gap between S3 and S4, and at its mouth their wires turn along the band across the fundamental library's buses, which run over both macros; with logic placed right at the mouth, global routing of the grade's layout ended 1 track over the adjusted capacity on one gcell edge there (1849 to 1856 um, 442 to 448 um). Squares over all three flat gaps' mouths cleared it but left two edges over beside S1 (run 016)
     - moderate
     - A soft square over the mouth of the ring ports' gap alone, the gap's width and 15 um on either side, 30 um deep (``HSP_MOUTH_KEEPOUT``, ``HSP_MOUTH_MARGIN``), takes repair buffers only. Global routing then ends with no overflow, at 45.7% at placement
     - floorplan check (``band-mouth``, with a self-test that opens the square); global route of run 016's trial G and of run 017
   * - F33
     - The locked bench loses its power on the derivative: its core-reset and ring-reset sweeps aim every odd step at word 14 of set 15, and its library access checks use words 13 and 15, all unstored there, so they only ever read 0. A one-macro wrapper that writes stale data when a reset cuts the access passes it, and so does one whose unstored writes land on word ``k - 8`` (the random library batches catch that in about 6% of batches)
     - serious
     - The derivative has its own testbench (``tests/compact/hsp_compact_tb.sv``), written from the specification: it repeats both sweeps on stored words in every cycle of a transfer and checks words 0 to 7 of a set in use, and the bursts that read them, after writes to its words 8 to 15. It is an extra bench of ``signoff/hsp_compact.toml``, so coverage and mutants count it, and it runs as an own test in CI and in ``make signoff``, because the sign-off command does not count an extra bench at a release
     - ``make compact-bench-extra`` and its self-test on a derivative whose unstored writes land on word ``k - 8``; sign-off ``coverage`` and ``mutants`` of ``hsp_compact``
   * - F34
     - A first outline of 2,330 x 1,165 um reached 45% only by counting the pockets at the rows' ends as open area, while the floorplan keeps the macro rows free of cells and its check fails on open rows there; over its band alone it is at 55.5%, and the narrowed band ends of such a floorplan overflowed global routing by 34 tracks
     - serious
     - The outline is derived from the band alone (section Compact derivative of the plan: 2,420 x 1,210 um at 2:1 and 45.2%), the die area goal is 3,000,000 um2, and the pockets take logic only after a global-routing trial with them ends with no overflow. Two such trials ended 1 track over (run 019), so they hold no rows
     - floorplan check of the derivative (``utilization``, ``keep-out``); global routing of run 019's trials
   * - F35
     - A guard that stops elaboration for other ``TAPS`` needs ``$error`` or ``$fatal``, which the sign-off command's ``design`` check refuses in the RTL
     - minor
     - An assertion states the 16 taps under the define (``initial assert (TAPS == 16)``)
     - sign-off ``design`` of ``hsp_compact``
   * - F36
     - The locked bench instantiates ``hsp``, so both blocks' netlists, GDS, LEF and Liberty would carry the cell name ``hsp``, and a chip could bind the main block's views to the derivative without an error. The ID register is shared as well
     - serious
     - The hand-off step renames the derivative's cell to ``hsp_compact`` in its netlist, GDS, LEF and Liberty, the view checks compare the renamed views with the block under that name, and the integration notes say how software tells the blocks apart (an unstored library word reads 0)
     - ``make compact-views-checks``; ``make compact-integration-check``
   * - F37
     - ``make power-window`` did not pass the design's defines to the simulator, so with the derivative's design file it would have run the main block's libraries and model
     - moderate
     - It passes the RTL's and the bench's defines as the bench targets do
     - ``make compact-power-window`` (its file list carries ``-DHSP_COMPACT``)
   * - F38
     - The 10.0 ns reset sweep was checked nowhere that could fail: ``make bench-extra`` ran at the design file's 12.5 ns, CI's ``bench`` check and a release run no extra bench, and a printed count is not read
     - serious
     - The main block's own bench (``tests/main/hsp_main_tb.sv``) measures the transfer's length in core cycles in the same run and prints BENCH FAIL unless each sweep (ring reset, core reset, both) reached every cycle of it. Each extra-bench run takes the period of its configuration's design file, and CI and ``make signoff`` run the bench with ``signoff/hsp_100.toml`` (``design_100.json``, 10.0 ns) as well as at 12.5 ns
     - ``make bench-extra`` at both periods (library access 46 of 46 cycles at 12.5 ns, 57 of 57 at 10.0 ns, run 023); self-test case ``extra_bench_sweep_step_two`` (step of 2 cycles) fails with "not every cycle of the transfer reached"
   * - F39
     - Extra-bench self-test cases ignored the block: the derivative's case edits a wrapper that the main block does not compile, so run on the main block it would report a miss, and the derivative's configuration would never see tests written for the shared survivors
     - moderate
     - Each case names its block on its third line (``# block: hsp`` or ``hsp_compact``) and runs only for that block, and the self-test fails on a case without it or when no case is left for the block. The runs aimed at the shared survivors (``midline``, ``both_reset``) also go into the derivative's bench
     - ``make bench-extra-selftest`` (two cases) and ``make compact-bench-extra-selftest`` (two cases), run 023
   * - F40
     - Shift timing at the copies' pins had nothing to time, because the released models hold the scan pins constant
     - serious
     - Shift-mode models at ss and ff (``views/*_shift.lib``), written from the hand-off shift SDC and held by the ``rebuilt`` checks; the model check compares them with the block in shift mode and fails unless every scan pin has its arcs. The integration notes give the chains' joining rule (copy to copy in ring order), and the integration check joins them so and times shift mode at 25 MHz at ss and ff, failing on any scan pin of a copy without a timed check
     - ``make views-checks`` and ``make compact-views-checks`` with their self-tests (``scan_in[3]`` setup and ``scan_out[7]`` clock-to-output removed); ``make integration-check`` (128 of 128 scan checks timed at each corner) and its self-test with a shift model lacking ``scan_in[3]``'s setup arc, run 023
   * - F41
     - An antenna check on the test top of release 1.4 would fail on the good design: it had no rows, and the router left ring links over the antenna ratio (six ring-link nets of each block, and the four ``rf_data[4]`` nets of the main block, whose pin is at the side-area limit in the abstract)
     - serious
     - The test top does what the notes ask of a chip: a repeater of the SDC's driver type under each receiving pin of every ring and scan link, rows in each channel and in the west strip, and diode repair after global routing. The check judges antenna ratios after routing, and a separate rule that every linked input has its repeater, because diodes alone also cure a bare link
     - ``make integration-check`` (``antenna``, ``link``) and its self-test with a bare link into ``ring_in_valid`` of copy 3 and with an ``rf_data[4]`` gate area cut a thousandfold, run 023
   * - F42
     - The CORDIC assertion cannot reach mutants or netlists: mutants are made without assertions, and synthesis drops them
     - minor
     - A plain RTL assertion (``cordic_starts_apart`` beside ``u_cordic`` in ``rtl/hsp.sv``), with the claims limited to the RTL runs
     - every RTL run of the locked bench at both periods, of the workload and of the extra benches of both blocks; self-test case ``bench_rtl_cordic_starts_meet``
   * - F43
     - F31's condition, that the two bands never start a rotation in the same cycle, rested on the structure of the input stream alone and was held by no check that names it
     - moderate
     - The assertion of F42. Synthesis ignores it: the main block's netlist at 10.0 ns, the derivative's at 12.5 ns and the IHP reference are byte-identical to release 1.4's. It never fired in a run of the real design. On a copy of the RTL whose fundamental retune takes the harmonic band's zone ends, the sign-off command's bench fails in every run with "Assertion failed in hsp_tb.dut.cordic_starts_apart", and the project's simulator fails the same way
     - sign-off ``design`` and ``bench`` in the three configurations; ``make bench-selftest`` (``bench_rtl_cordic_starts_meet``), run 023
   * - F44
     - Four mutants survived the locked bench on the main block and three on the derivative: ``u_h_lib.ram_addr[3]`` stuck at 0 (main block), lost resets of ``u_combine.cmb_zone_last`` and ``u_f_acorr.trail``, and an inverted valid in the fundamental band's term of ``iq_line_start``
     - moderate
     - The main block's bench writes different data to words ``k`` and ``k - 8`` of the sets in use and compares the read-backs and the bursts' output with the model (``library_alias``), which catches ``ram_addr[3]``. The other three change no port in any sequence that the specification allows, so no test is written for them and they are listed as equivalent (README, section Mutants). ``cmb_zone_last``: without its reset it takes the reset ``stage_zone_last`` at the first ``clk`` edge of the reset, and the one stale bit that it can pass on enters the filter's flag pipeline beside a valid bit that the reset has cleared, so no zone end can come of it. ``trail``: it takes the reset ``lead`` at that edge, and the one extra accumulate that it may open changes ``r1``, which the retune reads only at a zone end and which the first word of the next zone, the first word of every line, loads from zero. ``iq_line_start``: a line's first word is always the harmonic band's (sample 0, phase 0), and both bands' unreset line-start pipelines carry the same bits, so the mutant's term can differ only where the flag runs in a slot whose valid the reset has cleared; the pipeline is 8 cycles deep and a reset lasts at least 8 ``ring_clk`` cycles (more than 25 ``clk`` cycles at 12.5 ns) with the clocks running, so the flag has left before the reset ends
     - sign-off ``mutants`` of the three configurations: ``ram_addr[3]`` caught by ``library_alias``; the three survive ``midline`` (226 core resets cut into lines around their starts and zone ends, every word, estimate and valid cycle compared with the model) and the three reset sweeps, run 023
   * - F45
     - The derivative's worst hold at the copies' pins, +0.026 ns at ff on ``rf_data[4]`` against +0.113 ns for the main block, had no traced cause
     - minor
     - Traced: the top's driver, wire and inner arrival are nearly equal for both blocks, and the models' hold arc at the pin differs (0.944 against 0.723 ns at ff). The derivative's ``rf_*`` port buffers stand about 600 um inside, beyond the line buffer's macros, and none is a delay cell, where the main block's hold repair made 16 of its port buffers ``dlygate4sd3_1`` beside the pins. No fault of the block: every budget is met in sign-off and in the test top, and the integration notes tell the chip to count on the derivative's figure
     - ``make compact-integration-check`` (+0.024 ns at ff with the repeaters), run 023
   * - F46
     - With a repeater under the receiving pin alone, the long leg of a link (2.4 to 3.5 mm around a copy) driven by one ``buf_2`` broke the slew limit at ss (up to 2.87 ns against 1.5 ns), and a copy's south output driving the wire to the strip broke its 0.20 pF load limit; the check judged neither
     - moderate
     - Each south output leaves through a ``buf_4`` under its pin, and each link turns into and out of the strip through a ``buf_4`` at the ends of the channel rows; the check now fails on any slew or load violation of the top's nets and copy pins at either corner
     - ``make integration-check`` (``electrical``) and its self-test with a slow model whose ``ring_out_valid`` may drive only 1 fF, run 023
   * - F47
     - The plan's section Compact derivative said "Two macros take 569,081 um2 and 4.0 mW" without saying which two
     - minor
     - It names them: the two macros that the derivative saves, one in each library
     - reading of the section
   * - F48
     - The plan timed capture as ``func``, which holds ``scan_en`` and ``test_mode`` at 0, while ``shift`` holds both at 1. The change of ``scan_en`` at every scan enable and clock gate's test enable, and the resets that test mode takes past their synchronizers to the flip-flops, were timed in no mode
     - serious
     - A third mode ``capture`` in the three configurations with its own SDC (``constraints/hsp_capture.sdc``): both clocks at 40 ns, ``test_mode`` at 1, ``scan_en`` free, ``scan_en`` and both resets budgeted 18.0 / 0.0 ns from each clock's mean arrival, single-cycle, setup and hold, recovery and removal. The plan's statement on modes is corrected
     - sign-off ``slack``, ``sdc``, ``constrained`` in capture at ss, tt and ff; ``make capture-figures``, runs 026 and 027
   * - F49
     - The reset crossing entries name only ``func``, so the resets that bypass their synchronizers in capture would fail ``crossings`` there
     - serious
     - A crossing entry of capture's own, scheme ``other``, for ``rst_n`` and ``ring_rst_n``, with the reason. ``scan_en`` needs none: it has an input delay against each clock and no exception, so the command takes it as synchronous
     - sign-off ``crossings`` (11 of 11 items in each configuration), run 026
   * - F50
     - An 18.0 ns budget from one clock cannot meet the locked bound of one core period into the other clock's registers (about -5.5 ns at 12.5 ns and -8.0 ns at 10.0 ns; -14.65 ns at ``u_ring.ring_wdata[27]/SCE`` with the scan enable tree's 8.4 ns at ss)
     - serious
     - The specification states the capture clocking: the tester's two channels, asynchronous at the block. Cutting each test input's launch toward the other clock, as first planned, left 7,314 endpoints with no bound, which the ``constrained`` check fails, and its exceptions matched no path in the ``exceptions`` check (run 026). The crossing bound now starts at registers (``all_registers -clock``), where every real crossing starts, and a test input's launch toward the other clock is timed single-cycle at the two clocks' common edges, which adds checks and removes none
     - sign-off ``constrained``, ``exceptions`` and ``slack`` in capture, run 026
   * - F51
     - In capture each reset reaches its synchronizer's own two flip-flops straight from the port buffer, well ahead of the rest of its tree, and a release at the start of the tester's window missed their removal check: -0.078 ns at ss at ``u_ring_rst_sync`` (main block), -0.085 ns at ``u_core_rst_sync`` (derivative); at the copies' pins -0.239 and -0.177 ns
     - serious
     - The ECO stage puts a ``dlygate4sd3_1`` ahead of each synchronizer's two reset pins, one on each net that feeds them: 3 cells in the main block and 2 in the derivative (release 1.6's netlists), placed and routed by the stage, nothing else moved. Views rebuilt from the new layouts
     - sign-off ``slack`` (removal in capture at ss, tt, ff); ``make integration-check`` capture removal at the copies' pins, run 026
   * - F52
     - The kit gives its current-density limits at a junction temperature of 90 C and no way to carry them to the specification's 100 C, so a check could neither pass honestly nor assume a factor
     - moderate
     - Black's equation with exponent 2 (Black, IEEE Transactions on Electron Devices, 1969) and an activation energy of 0.9 eV, the pessimistic end of the range for aluminium-alloy conductors in JEDEC JEP122: a factor of 0.680 on every limit. The ratios are estimates that rest on it
     - ``make check-em`` for both blocks, run 026
   * - F53
     - A mean current from capacitance, supply and frequency was called RMS; on a clock net it is several times too kind, because the RMS current grows as the edge shortens
     - serious
     - Each edge moves the net's whole charge (extracted and pin capacitance at 1.95 V) as a triangular pulse over the driver's fastest transition at ff, put on the net's narrowest wire on each layer. Clock nets rise and fall every cycle; other nets change once a cycle, the most that a register output does. A first run at two edges a cycle for every net found 15 nets over the limit (up to 1.308, the ring reset's tree), which stay listed
     - ``make check-em`` and its self-test (a clock net with 2 pF of wire), run 026
   * - F54
     - The drop check's currents are the typical corner's, at 1.80 V, not a bound
     - moderate
     - The currents come from a power and drop run at ff_n40C_1v95 (1.95 V) of a configuration that a script writes from the released one with ``[power] corner`` alone changed (``flow/em_config.py``, which fails if the key is already set)
     - ``make check-em`` (``em-power``), run 026
   * - F55
     - At the copies' pins a check per pin would still pass with ``scan_en``'s arc to one clock removed, and the resets had no bad input
     - moderate
     - The model check and the integration check judge each test input per pin and per clock, and fail on a model without ``scan_en``'s setup arc against ``ring_clk`` and on one without ``rst_n``'s recovery arc
     - ``make views-checks``, ``make integration-check`` and their self-tests, both blocks, run 026
   * - F56
     - The capture budgets are not locked, so a commit could loosen them together with the SDC and no check would fail
     - moderate
     - The budgets stand in the interface specification (section Capture timing) and as ``[[timing.clock]]`` and ``[[timing.port]]`` entries with ``modes = ["capture"]`` in the three configurations; a locked file would fail the lock check of every earlier release rebuilt beside it. Copies of the capture SDC with ``rf_*`` at 4.0 ns, or with ``scan_en`` and the resets at 17.0 ns from both clocks, fail the ``sdc`` check. One with the three at 17.0 ns from ``clk`` alone passes, because the check takes a port's largest delay over its clocks, so that budget is held by the reviewed SDC alone (README, section Open)
     - ``signoff validate`` of the three files; sign-off ``sdc`` on the loosened copy, run 026
   * - F57
     - The first test top fed ``scan_en``, ``test_mode`` and both resets through one chain of ``buf_4`` taps, each driving the next tap and its copy's channel wire: 8 slew and 2 load violations at ss (1.75 ns, 0.39 pF)
     - moderate
     - A drop cell beside each tap drives the channel wire to the repeater under the copy's pin (integration notes, section Shared test inputs)
     - ``make integration-check`` (``electrical``, ``link``), run 026
   * - F58
     - Magic's full rules were never run on the layouts. With ``magic = true`` on the flow's own copy of the cells' layouts, a tiled run of Magic's rules found 6 ``licon.8a`` markers in the main block and 1 in the derivative, inside the flow's copies of standard cells
     - moderate
     - The GDS merge streams the standard cells from the kit's own layouts (the stock flow's ``GDS_FILES`` replaced on the make call), and a checksum of that file drops the merged GDS alone when it changes. Only the cells' layouts change: eight cells of the main block and seven of the derivative differ, and the top cell, its instances, wires, fill and pins are unchanged (``make gds-compare``). The abstracts, netlists and timing views stay byte-identical
     - ``make check-magic-tiles`` on both layouts (no marker) and its self-test; on release 1.5's GDS the same check finds the 6 ``licon.8a`` markers; sign-off ``lvs``, runs 027 and 028. The command's own run of Magic's rules does not finish on these layouts (``signoff/pending``)
   * - F59
     - Streamed from the kit's own layouts, ``and2_0`` puts its npc shape 0.16 um from a neighbouring ``o21ai_0``, ``o21ai_1`` or ``buf_1``, and KLayout's deck fails ``npc.2`` at 5 places in the main block and 3 in the derivative; the flow's copy of the cell had not
     - serious
     - The library set-up removes ``and2_0`` (``flow/platform.tcl``) and synthesis leaves it out, so both layouts are built again from new netlists (36,348 and 32,633 cells synthesized, against 37,128 and 32,629). The ECO stage then finds the main block's synchronizer pins on two nets and puts a cell on each
     - sign-off ``drc`` (KLayout's deck) and every other check on the new layouts, runs 027 and 028; from release 1.7 ``make check-removed-cells`` fails on any ``and2_0`` in the final netlist or DEF (F61)
   * - F60
     - Taking Magic's rules out of the sign-off bar to reach SIGNOFF PASS would pass a bar that missed release 1.5's six ``licon.8a`` markers, leave the tiled check standing in for nothing, and leave the time-out unmeasured
     - serious
     - ``magic = true`` stays in the three configurations and the ``tool:`` row in ``signoff/pending`` stays while the command's run cannot end. The run was measured once, on the main block's final layout, from a copy of the configuration with only ``patience`` changed (``make magic-measure``), and the row gives the figures
     - ``make magic-measure``, run 029
   * - F61
     - The planned swap ECO of ``and2_0`` for ``and2_1`` on release 1.5's layouts could not be rebuilt, since synthesis and the library set-up leave ``and2_0`` out, and nothing stopped a repair from choosing ``and2_0`` again
     - serious
     - Release 1.7 fixes the clock tree at its cause instead (F65), on the netlists without ``and2_0``, so no swap is built. A new own check fails on any cell that the library set-up removes, ``and2_0`` among them, in the final netlist or DEF, and its self-test fails on a netlist that keeps one
     - ``make check-removed-cells`` and its self-test on both layouts, run 029
   * - F62
     - The swap ECO had no configuration with a ``[frozen]`` table, and the derivative's configuration has none, so nothing would have proved that placement and trees were kept
     - moderate
     - Not needed by the way taken: release 1.7 rebuilds both trees and claims no kept placement or tree. The main block's ``frozen`` check holds its ports, pins, pin order and outline to release 1.1 as before, and the derivative's floorplan check holds its pin order and outline
     - sign-off ``frozen`` (``hsp``, ``hsp_100``); ``make compact-check-floorplan``, run 029
   * - F63
     - ``and2_1`` is not a drop-in for ``and2_0``: its pins A, B and X have other shapes in the kit's LEF, so a swapped cell's old wires could miss its pins
     - moderate
     - Not needed by the way taken: no cell is swapped, and every net is routed by the router on the new trees
     - sign-off ``routing`` and ``lvs``, run 029
   * - F64
     - With figures and views moving, a clean run before the record and the views were renewed would fail ``record`` and ``rebuilt``, and a ``--release`` run in the same folder would empty what the capture figures read
     - moderate
     - The release order: build both layouts and views and commit ``views/``; renew ``runs/signoff.csv`` with ``--record`` and commit; run ``make signoff`` from a clean checkout and an empty build folder; run ``--release`` only if nothing is open, each configuration with its own ``--out``
     - runs 029 and 030
   * - F65
     - Release 1.6's derivative put its latest register at 3.714 ns at ss, over the specification's 3.5 ns. The builder had chosen a ``clkbuf_8`` for the first branch and heavily loaded ``clkbuf_16`` below it, and placed the root 218 um up the clock gap, so the port drove 0.165 ns of wire; the tree is balanced to its latest branch, so every register waited for that trunk (earliest 3.501 ns)
     - serious
     - The buffers between the root and the leaves are ``clkbuf_16`` (``-tree_buf``, ``flow/config.mk``), in both blocks: the root stands at the pin, and the latest register is at 3.314 ns in the derivative and 3.394 ns in the main block (3.443 before). Clearing rows at the clock pins before the tree was built was tried first and left the derivative's tree unchanged, and its legalization moved the main block's latest register from 3.38 to 3.96 ns in the placement estimate, so the tree is sensitive to small placement changes and its margin rests on the insertion check at every rebuild. The plan gives both paths stage by stage and what a spare flip-flop on the latest leaf costs
     - own insertion check (``make check-clock``) and sign-off ``clocks`` on both layouts; ``make clock-path``, run 029
   * - F66
     - The tiled Magic check cut its tiles with a 10 um margin, but the latch-up rules ``LU.2`` and ``LU.3`` of the ``drc(full)`` style look 14.915 um from a tap (and ``rdl.6`` 19.66 um), so a cut could drop the n-well between a tap in the margin and diffusion beyond it and hide a missing tap near a tile edge
     - moderate
     - The margin is 20 um. ``flow/magic_reach.py`` reads every rule of the style with the reach of the generated layers it tests and fails unless the margin is wider than the longest reach; markers are assigned to tiles in whole nanometres, so one on a tile line counts once. Self-tests: the reach at 10 um, a band strip of 60 um without tap cells across a tile line (``LU.2``, ``LU.3``), and a met1 line across a tile line (exactly one marker)
     - ``make check-magic-tiles`` and its self-test on both layouts, run 029
   * - F67
     - On the derivative's first layout of release 1.7, ``ring_out_data[5]`` carried 688 um2 of met4 side area inside the block behind a ``buf_2`` driver (drain diffusion 0.4455 um2), after the repair had left that output's driver as placed. At the ``buf_4`` receiver of the test top the side-area ratio was 2,782.7 against 2,778.2, at four copies' links, and the router could not repair it with diodes, so the derivative's integration check failed
     - serious
     - The ECO stage gives every output that a ``buf_1``, ``buf_2``, ``clkbuf_1`` or ``clkbuf_2`` drives a ``buf_4`` (28 outputs in the main block, 59 in the derivative; the scan ports' own buffers at their pins are left). The doubled diffusion raises the ratio that the chip's receiver may see, and the stronger driver suits the chip's long wires. Only the resized cells' nets are routed again
     - ``make compact-integration-check`` (antenna: no net over the ratio, 13 diodes) and ``make integration-check``; sign-off on the new layouts, runs 029 and 030
   * - F68
     - The plan for release 1.8 first removed the ``hsp*:drc:run`` row before the run that should remove it. A Magic time-out on either layout then gives SIGNOFF FAIL, and a later commit that puts the row back would be released on no run
     - serious
     - The row stays for the clean run, where a ``tool:`` row under which nothing fails only gives a note, so a clean Magic run still gives SIGNOFF PASS. The row goes after that run has passed, in a commit that changes only ``signoff/pending`` and documents, which is the release commit
     - run 031 (``make signoff`` at ``patience = 4.5``)
   * - F69
     - For a Magic marker the plan wrote one row without ``tool:`` under ``hsp*`` naming the ``run`` item. A marker on one layout leaves nothing failing under that row in the other configurations, a row without ``tool:`` that covers nothing fails itself, and a ``:run`` row misses the ``rule/...`` item that a marker opens
     - moderate
     - A marker is a fault of the layout: it gets a review row and a fix at its cause, and until a rebuilt layout passes, one row per configuration whose layout has the marker, naming its item (for example ``hsp_compact:drc:rule/licon.8a``), without ``tool:``. The ``hsp*:drc:run`` row then goes, since its item passed
     - run 031
   * - F70
     - The plan started the three ``--release`` runs beside the clean run. Six sign-off runs' early checks at once on the machine's 15 cores and 47 GB put the only clean run of the session at risk; run 028b lost its sign-off runs to memory exhaustion in their early checks
     - moderate
     - The release runs follow the clean run, each with its own ``--out``, on a build folder whose final DEFs and GDS are byte-identical to the clean run's. No layout build starts while the clean run's early checks run; the view and integration checks and CI go beside its three Magic runs only, one at a time
     - runs 031 and 032
   * - F71
     - A time-out that the session cannot hold: at ``patience = 5`` a Magic time-out ends ``make signoff`` 5 h 16 min after it starts, and its records could not be committed within the six hours of a session. Its first figures also gave 300 minutes for patience 7.5, though Magic's time-out is its base of 60 minutes times patience (450 minutes)
     - moderate
     - ``patience = 4.5`` (270 minutes, 29% over the measured 211), derived in the plan's section Verification from run 029's figures, the 16 minutes of the run outside Magic and the hour that the checks and records need after it; the 300-minute figure is corrected in the Magic row and the records
     - run 031
   * - F72
     - The README gave ``make signoff`` about two hours and the Makefile said that Magic's rules run for most of an hour. An engineer who started it late in a session would lose the run at the session's end
     - minor
     - Both give the new length, about four hours when Magic passes and the build plus the 270-minute time-out (about 4 h 50 min) when it does not, and both say that the run is started at the beginning of a session
     - run 031
   * - F73
     - The final GDS of both blocks holds its metal fill (the fill cell ``hsp_DEF_FILL``: 243,649 shapes in the main block, 375,643 in the derivative) on ``68/28`` to ``72/28``, the metals' own layer numbers with datatype 28, because the flow's stream-out map gives each ``metN.FILL`` that number. The kit's fill layers are ``36/28``, ``41/28``, ``34/28``, ``51/28`` and ``59/28`` (``cmm1.fill`` to ``cmm5.fill`` in the kit's KLayout layer table, ``MET1FILL`` to ``MET5FILL`` in its Magic technology). So the fill is on layers that the kit does not define: Magic's read names them unknown and skips them, KLayout's deck does not read them, and a mask flow would not make them. The placement blockages stream to ``14/0``, another layer outside the kit (20 and 8 shapes). Found by reading the Magic logs of run 031
     - moderate
     - Fixed at its cause after release 1.8, not yet signed off: the stream-out map in ``flow/platform.tcl`` gives ``met1.FILL`` to ``met5.FILL`` the kit's fill layers and writes no placement blockage (the DEFs and netlists stay byte-identical). The tiled Magic check now fails on any layer that Magic's input style does not know. ``make check-gds-layers`` fails on any shape on a layer that the kit's layer table does not hold; it fails on both layouts of release 1.8, passes on the fixed ones and is one of the own checks (self-test: boxes on ``14/0`` and ``68/28`` fail, the fill moved to the kit's layers passes). A probe on run 031's main layout with its fill moved to the kit's layers (a copy of the GDS, KLayout) found no marker of Magic's full rules in the tiled check (91 tiles, 11.7 min on 4 workers), so the fill as generated keeps Magic's rules; on the fixed layouts KLayout's deck with the density bound (``drc`` without Magic) and the tiled Magic check pass on both blocks (run 032); the sign-off command's Magic run and a full ``make signoff`` on them are not yet run. For release 1.8's GDS the integration notes tell the chip how to treat the fill cell
     - Magic logs of run 031 (``signoff/excerpts/run-031.txt``); probe of run 031; run 032
   * - F74
     - The Magic time-out (270 minutes at ``patience = 4.5``) was set from runs 029 and 031 on one machine, where the command's Magic run took 197 to 211 minutes. On the machine of run 033, a replacement with the same 15 cores and 47 GB, the same flattened layout read about three times slower: the main block's copy stood at 77.7% after 90 minutes, a position that run 031 passed at 27 minutes. The fill is not the cause: its 243,649 boundaries lie in the last 3% of the copy (96.9 to 99.9%), the slow part of the read from 73% on holds none, and the same copy with and without the five fill layers, read side by side, stood at the same byte offset minute by minute for 39 minutes (probe of run 033). What the fill costs at the end of the read was not measured. The sign-off checks before ``drc`` also took 1.5 to 1.8 times as long (``coverage`` 1,498 against 968 s, ``mutants`` 2,818 against 1,619 s). So no run on that machine ends within the time-out: in run 033 the main block's copy was read to 84.9% at 270 minutes, and the derivative's to its last byte at 267 minutes with its rules not begun, and a time-out that would hold such runs is more than a session. The 57-minute margin of run 031 covered the load of one machine, not a change of machine
     - serious
     - No fix within a session: the ``hsp*:drc:run`` row is back in ``signoff/pending`` with run 033's figures, the tiled Magic check (about 12 minutes, our own) stands in, and the release runs wait for a machine on which the command's Magic run ends. The plan (section Verification) gives the read position after an hour as the sign of a run that will end: 81.8 to 82.1% at 57 minutes in run 031, against 76.5% in run 033, so a run that is slower can be stopped in its first hour instead of at its time-out. The record of each run now names its machine's speed by the same figures
     - run 033 and its probe (``runs/033-release-bars-fill.rst``)
   * - F75
     - ``flow/magic_watch.py`` gave up when no Magic process had appeared 20 minutes after the ``drc`` check's folder, but the check runs KLayout's deck first, which took 19 minutes for the main block in run 033, so the watcher of ``hsp`` ended before Magic started; a second watcher, started once Magic ran, logged it from 0.4 minutes after its start
     - minor
     - The watcher waits up to 90 minutes and stops as soon as the run's status file appears (``--ended``). ``make signoff`` now starts a watcher for each configuration, as ``make release-runs`` did, and both print the watch logs
     - run 033; a watch of a folder without Magic fails after the wait, and one whose status file exists fails at once (both run once, run 033)
   * - F76
     - A frame whose status byte passed up to about 2 ``ring_clk`` cycles after ``rst_n`` fell was accepted with status 1 and never performed, because the ring side learned of the core reset only through the in-reset flag's two-stage synchronizer. A host that read with two frames then took the read-hold register's older value for the address it had asked for
     - serious
     - The core reset clears the flag's synchronizer directly (its reset is ``ring_rst_n & rst_n``), and only the release is synchronized. The interface specification (Resets) gives status 3 for a status byte taken 8 ns or more after the fall at the pin, and ``make check-refusal-window`` times that path at the slow corner, and names the flag as the one ring register that the core reset's edge changes
     - extra bench ``core_reset_status``; ``make check-refusal-window``
   * - F77
     - A ring library access waited as long as first lines kept starting: the grant needed no burst requested in the same cycle, and every first line cancels the running burst and requests a start-set burst. With first lines in every second cycle the access never got the port, and every later frame was refused busy, so the host could not even clear ``CTRL``
     - serious
     - A waiting ring access takes the port in the cycle in which a first line's start-set burst would begin (``f + 1``), and the start-set burst starts one cycle later (shadow written at ``f + 6`` to ``f + 5 + H``, first line of ``H/2 + 1`` samples for a ready start set). A zone's burst keeps the port, so the retune keeps its ``13 + H`` cycles. The wait behind a burst is at most ``H`` cycles
     - extra benches ``library_starve`` and ``start_behind_ring``
   * - F78
     - A ring reset under a waiting library access let the next frame reload the crossing's held address and data, which the library port read at its grant, so the waiting access wrote or read the next frame's address with its data; a pending read became a write
     - serious
     - The core copies a library access's write flag, address and data at its start (``hsp_regs``), and the read data is chosen by the acknowledge, so the core uses the held words only in the access's first cycle, as the crossing's qualified entry says. With F77's fix the wait is too short for the case to arise at the ports, so the test guards the two together
     - extra bench ``ring_reset_library``
   * - F79
     - The main block's new layout broke the current-density bound at 100 MHz on two signal nets: ``_00800_`` (line-buffer address bit 7 to the four line-buffer macros behind a ``clkinv_16``, 401.5 fF, 1.075 of the 100 C limit on 0.14 um met1 and met2) and ``scan_out_gated_6`` (the gated scan output of chain 6 behind a ``buf_12`` far from its pin, 307.7 fF, 1.065). A wider route alone did not help: with a double-width rule on the heavy nets the wire next to each driver stayed at the minimum width and carried the whole charge (1.151 and 1.369 after that trial)
     - moderate
     - The ECO stage splits every signal net that the check's bound puts over 0.85 of the limit on a 0.14 um wire: a ``buf_8`` takes the half of the loads farther from the driver, at their centre, or the single load or port, half way to it (14 nets in the main block, 9 in the derivative). Worst other nets 0.828 in the main block at 100 MHz and 0.968 in the derivative
     - ``make check-em`` in every ``make signoff``; run 035
