=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the requirements and the plan. Each finding below was worked through as a concrete case and the plan now carries its fix. A second reading of the plan added the cases S1 to S5, which were handled the same way. The last column names the testbench run or flow step that covers the case.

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
     - Start estimate and start set per band; each first line reloads b the start set, and zone 0 smooths from the start estimate
     - ench ``pairs``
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
