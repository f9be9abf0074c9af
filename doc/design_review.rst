=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the requirements and the plan. Each finding below was worked through as a concrete case and the plan now carries its fix. A second reading of the plan added the cases S1 to S5, which were handled the same way. The floorplan was then redrawn at 2:1, and a reading of the changed Floorplan, Outline and Power sections, again by a reader with only the requirements and the plan, gave F2 to F8. F1 is the outline itself, and F9 and F10 were found by the first placements of the new floorplan, F4 by its first routed layout as well. F11 was found in a review of release 1.0 and is fixed in release 1.1. The plan of release 1.2, power recovery in a new base layer, was read before work began, and that reading found F12 to F15. F16 to F21 are the RTL changes of release 1.2, each made for a figure of the power report, and F22 was found at the first global routes of the new layout. The last column names the testbench run or flow step that covers the case.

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
