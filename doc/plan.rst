=====================
HSP design plan
=====================

The harmonic subband processor (``hsp``) is the depth-tracking filter stage of the ultrasound receive chip. It pairs the two lines of each pulse-inversion transmit, splits them into a harmonic band (the sum) and a fundamental band (the difference), filters each band with a complex decimating FIR, and retunes each filter zone by zone from the measured frequency downshift. The chip holds four copies, one per receive line, and every figure here is for one copy. The block was first built in IHP SG13G2. This plan covers its port to sky130hd, signed off at 80 MHz as one flat level named ``hsp``. The same RTL still synthesizes for IHP as a reference.

What is seen at the ports and registers is specified in the interface specification (*HSP interface and behaviour*). This plan gives the structure, the sizes and margins, the clocking and the floorplan.

Data flow
=========

- Samples arrive on the west edge every second cycle (40 MS/s on the 80 MHz ``clk``). The first line of a pair is written to the line buffer, two 16-bit samples per 32-bit word. Every sample writes its word at once, so an odd-length line needs no extra write at its end.
- While the second line arrives, the stored word at the same depth is read. Word 0 can only be addressed once the registered line start shows a second line, so the new sample waits two cycles for it. Later words are read ahead.
- The combiner forms the 17-bit sum for the harmonic band and the 17-bit difference for the fundamental band.
- Both delay lines are cleared when a second line starts. One zero sample is pushed in the slot after a second line's last sample, so the band whose phase did not come up still emits a word that contains it.
- Each band is a complex FIR with conjugate-symmetric taps, decimating by two. Slice ``k`` forms ``p = x[k] + x[TAPS-1-k]`` and ``q = x[k] - x[TAPS-1-k]`` and its 18x16 multiplier computes ``Re(h_k) p`` in one cycle and ``Im(h_k) q`` in the next. It is idle in the other two cycles of the band's four-cycle output period.
- A two-stage adder tree sums the slices. I and Q are rounded and saturated to 16 bits. The harmonic band decimates on even depths and the fundamental band on odd ones, so their words alternate on one output stream.
- Each band's autocorrelator accumulates the lag-one product over a depth zone of ``Z`` input samples (16 to 128). Two 16x16 two-stage multipliers per band form the four partial products, with the accumulate merged into their second stage.
- At each zone end the retune unit normalizes R1, takes its angle with a CORDIC, forms the 12-bit estimate, smooths it across zones, maps it to one of 64 sets, and reads that set from the band's library into shadow registers. The set is swapped into all slices of the band at the next zone boundary, but only if the shadow set is complete. A quiet zone holds the estimate and the set.
- Configuration arrives over the chip's register ring in its own 25 MHz ``ring_clk`` domain and crosses into ``clk`` through a toggle handshake.

Units
=====

=================== ========================================================= ===================================================
Unit                Modules                                                   Holds
=================== ========================================================= ===================================================
input               ``hsp_input``                                             port registers, line and pair tracking, depth and zone counters, errors
line buffer         ``hsp_line_buffer``, ``u_lbuf_ram0``, ``u_lbuf_ram1``       write during first lines, read-ahead during second lines
combiner            ``hsp_combine``                                           sum and difference
band filter (x2)    ``hsp_band_fir``, ``hsp_fir_slice``, ``hsp_adder_tree``   delay line, slices, tree, rounding, active and shadow sets
autocorrelator (x2) ``hsp_autocorr``                                          two lag multipliers, zone accumulators
retune (x2)         ``hsp_retune``, ``hsp_cordic``                            normalize, angle, estimate, smoothing, set index
library (x2)        ``hsp_coef_library``, ``u_hlib_ram``, ``u_flib_ram``         arbiter between retune bursts and ring accesses
output              ``hsp_output``                                            tagged I/Q stream and estimates
ring                ``hsp_ring``, ``hsp_regs``, ``hsp_cdc_handshake``         frame decode and forwarding, register file, crossing
wrappers            ``hsp_ram_1024x32``, ``hsp_clock_gate``, ``hsp_sync``,    the only kit-specific files, one set per kit
                    ``hsp_reset_sync``
=================== ========================================================= ===================================================

The kit wrappers live in ``rtl/sky130/`` and ``rtl/ihp/`` under the same module names, and each flow lists its own.

Sizing
======

``TAPS`` sets the size (even, 16 to 32 by the requirement). The retune loop caps it at 28 (see below). Our estimate at 24 taps, before buffering, is about 36,400 cells: the 24 filter multipliers take about 19,000, slices and coefficient registers 4,500, the two autocorrelators 3,400, the two CORDICs 2,800, trees and delay lines 2,600, ring and registers 1,500 and the rest 2,600. The cells are counted at the first synthesis, and ``TAPS`` is then set to the value that comes nearest 37,000 placed cells.

The counts at each setting tried are below (synthesis at ss_100C_1v60 with registers kept, before scan, run ``make synth TAPS=N`` on the RTL of the commit that set ``TAPS``). Placement adds repair buffers and the tree on top of these, a few percent, so 16 taps comes nearest 37,000 placed cells and is the setting of this build. The retune loop then takes ``13 + 8 = 21`` cycles.

====== ============ ============ ================
TAPS   Cells        Registers    Cell area (um2)
====== ============ ============ ================
16     36,349       5,954        354,875
18     38,882       6,478        382,716
20     41,753       6,920        409,738
22     44,127       7,362        437,187
24     46,737       7,804        469,059
26     51,359       8,322        499,452
28     53,069       8,764        528,279
====== ============ ============ ================

The first synthesis at the planned 24 taps gave 46,737 cells, 28% over the plan's estimate. The filter slices came out larger than estimated (about 970 cells each with their coefficient registers), and the kept registers add about 5%.

RTL freeze
----------

The RTL was frozen at commit d81f5b1, with ``TAPS`` at 16, once the first full layout had been signed off with it. Later RTL changes need a reason from a report, a review or a failing test. The outline was frozen with it from the cell area measured at placement, 400,733 um2 with scan flops over a band of 111 rows (301.92 um, 869,649 um2 open to placement), which is 46.1%, the row count nearest 45%. The die is 2930.2 x 1156.0 um, 3,387,311 um2, at 2.53:1 (run 004). The sign-off configuration holds the die area to it as a goal.

Memories
========

Four logical memories of 1024 x 32 sit behind ``hsp_ram_1024x32``, whose interface is single-port. Read data is registered in the wrapper at the first rising edge after the macro's output, so it is available one cycle after the address edge on both kits.

- sky130: two ``sky130_sram_2kbyte_1rw1r_32x512_8`` per wrapper, selected by address bit 9. Port 0 reads and writes. Port 1 is tied inactive (``csb1`` high, ``clk1`` low, ``addr1`` zero), because the RTL never issues two accesses in one cycle.
- IHP: one ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` per wrapper.

============== ========================================== ==============
Instance       Use                                        sky130 macros
============== ========================================== ==============
u_lbuf_ram0    line buffer, samples 0 to 2047             2
u_lbuf_ram1    line buffer, samples 2048 to 4095          2
u_hlib_ram     harmonic library                           2
u_flib_ram     fundamental library                        2
============== ========================================== ==============

The line buffer is written only during first lines and read only during second lines. A library has two requesters: a retune burst wins and a ring access waits, at most ``H + 4`` cycles.

The macros have only a typical Liberty view. Their read data leaves after the falling edge and is captured at the next rising edge, which leaves 6.25 - 0.375 = 5.875 ns. A 10% derate does not cover the slow corner, where sky130 logic is about twice as slow as typical. We take the ratios from the kit's own cells (``cell_rise`` at the middle of the table):

============== ========= ========= ========= =========
Corner         buf_2     nand2_1   dfxtp_1   clkbuf_4
============== ========= ========= ========= =========
ss_100C_1v60   1.91      1.78      2.11      1.89
ff_n40C_1v95   0.71      0.83      0.64      0.70
============== ========= ========= ========= =========

The constraints therefore derate the macros' delays and checks by the largest slow ratio (2.11, times 1.05 for OCV) on late paths at the slow corner, and by the smallest fast ratio (0.64, times 0.95) on early paths at the fast corner. Figures that rest on this derate are estimates, because the macro has no characterized slow or fast view.

Latency budgets
===============

Output latency runs from the cycle a sample is on ``rf_data`` to the first word of a band whose window contains it. The requirement is at most 20 cycles for both bands.

=================================================================== ======
Stage                                                               Cycles
=================================================================== ======
input register, line-buffer address, read register, sum, delay line 5
pre-add, multiply (two stages)                                      3
adder tree (two stages), rounding, Q one cycle after I              4
output register                                                     1
newest sample to its own band's word                                13
wait for the other band's phase, or for the pushed zero             2
worst case                                                          15
=================================================================== ======

Retune latency runs from the zone end (the edge at which the zone's last lag product is accumulated) to the edge that writes the last shadow word. The requirement is at most 28 cycles.

=================================================================== ======
Stage                                                               Cycles
=================================================================== ======
leading-zero count, normalizing shift                               2
CORDIC, 12 iterations at two a cycle                                6
estimate and smoothing                                              1
set index and first library address                                 1
library reads, one word a cycle (``H = TAPS/2``)                    8
wrapper read register, distribution register, shadow write          3
total at 16 taps (``13 + H``)                                       21
=================================================================== ======

The loop must also close for the shortest band zone, 8 band samples (Z = 16, or the short zones of Z = 17). The zone's last band sample is multiplied 7 cycles before its zone end (Q one cycle after I, the multiplier's second stage, two tree stages, rounding, and the two-stage lag multiply-accumulate). The first sample of the zone after next is multiplied 18 input samples, or 36 cycles, after that sample. That leaves 29 cycles from zone end to that multiply. The swap takes one of them and the shadow must be stable one before it, so the retune may take 27 cycles. At the 16 taps of this build it takes 21 (6 cycles of margin), at 24 taps 25, and at 28 taps 27, so ``TAPS`` is capped at 28.

The start of a pair reloads the start set. Its burst starts one cycle after the first line's first sample and writes the last shadow word ``4 + H`` cycles after it, so a first line of ``H/2`` samples or more (4 at 16 taps) has the start set ready for the next second line.

Clocks, resets and modes
========================

============= ========== ================================ ============================================
Clock         Port       Period                           Holds
============= ========== ================================ ============================================
``clk``       clk        12.5 ns in func, 40 ns in shift  all but the ring frame logic
``ring_clk``  ring_clk   40 ns in both modes              ring frame logic, asynchronous to ``clk``
============= ========== ================================ ============================================

- ``rst_n`` (``clk`` domain) and ``ring_rst_n`` (ring domain) are active low, asserted asynchronously and released through ``hsp_reset_sync`` in their own domain.
- A ring request crosses as a toggle through ``hsp_sync``, with the frame's address and data held stable in the ring domain. The acknowledge and the read data return the same way.
- Each domain's side of the handshake is cleared by its own reset directly, and by the other domain's reset through a synchronizer and a synchronous clear. So a reset of one domain changes no register of the other on its asynchronous edge, and leaves no toggle out of step. Requests are masked while the other domain's reset flag is seen, and that flag outlasts the settling of the cleared toggle.
- A synchronized core-in-reset flag makes ``hsp_ring`` refuse frames for this block while the core is in reset.
- Minimum reset length. A reset must be seen by the other domain's two-stage synchronizer (up to 3 cycles of that clock) and must hold long enough for the cleared toggle to pass the synchronizer behind it (another 3). With ``ring_clk`` the slower clock, 6 ``ring_clk`` cycles suffice, and the specification asks for 8 (320 ns) to leave margin.
- Clock gates (``hsp_clock_gate``: ``sky130_fd_sc_hd__sdlclkp_*``, IHP ``sg13g2_slgcp_1``) enable the delay lines, coefficient registers, accumulators and register file. Their test enable is ``test_mode``.
- Clock trees use only ``sky130_fd_sc_hd__clkbuf_*`` and ``clkinv_*`` cells. The flow's platform is made by a script from the installed sky130hd platform that only removes cells (the low-power and delay clock cells). Beside that it maps the fill layers in the copied stream-out map, and makes run-time copies of the SRAM's Liberty without its 0.04 ns pin slew limit and of its LEF with an antenna gate area on each input. The kit's own files and decks are used unchanged.
- Modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en`` are 1, both clocks run at 25 MHz, and the reset synchronizers are bypassed.

Scan
====

Eight chains are stitched by location after global placement, chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``, so no chain mixes clocks. ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]`` stand in the RTL, with the outputs tied low. No chain ends on a synchronizer's first stage.

Ports and budgets
=================

===== ================================================ ======= ===== ======== ==============
Edge  Port                                             Dir     Width Clock    Budget
===== ================================================ ======= ===== ======== ==============
west  ``rf_data``                                      in      16    clk      input 5.0 ns
west  ``rf_valid``, ``rf_line_start``, ``rf_polarity`` in      1     clk      input 5.0 ns
east  ``iq_data``                                      out     32    clk      output 6.25 ns
east  ``iq_valid``, ``iq_band``, ``iq_line_start``     out     1     clk      output 6.25 ns
east  ``ds_data``                                      out     12    clk      output 6.25 ns
east  ``ds_valid``, ``ds_band``                        out     1     clk      output 6.25 ns
south ``clk``, ``rst_n``                               in      1
south ``ring_clk``, ``ring_rst_n``                     in      1
south ``ring_in_data``, ``ring_in_valid``              in      8, 1  ring_clk input 18 ns
south ``ring_out_data``, ``ring_out_valid``            out     8, 1  ring_clk output 18 ns
south ``scan_en``, ``test_mode``                       in      1              case analysis
south ``scan_in``, ``scan_out``                        in, out 8     both     18 ns in shift
===== ================================================ ======= ===== ======== ==============

Budgets count from the mean clock arrival at the registers. Minimum delays are 0 ns. Data ports are driven by ``sky130_fd_sc_hd__buf_2`` and clocks by ``clkbuf_4``. Outputs drive 20 fF on the east edge and 30 fF on the south edge. Scan ports are budgeted like the ring ports, because the chip's test controller shares the ring's timing on the south edge.

Floorplan
=========

- Two rows of four macros, along the north and south edges, face a central logic band that runs west to east. Port 0's 70 pins on the macro's bottom edge face the band, and its 10 side pins face a gap between two macros.
- Slots from west to east: north N1 MY, N2 R0, N3 MY, N4 R0, and south S1 R180, S2 MX, S3 R180, S4 MX. Each pair shares gap 1 or gap 3 for its side pins. Gap 2 in the middle is left for port 1's tie-offs and, in the south row, the clock.
- ``u_lbuf_ram0`` takes N1 and N2, ``u_lbuf_ram1`` S1 and S2, next to the input logic. The harmonic library takes N3 and N4 and the fundamental library S3 and S4. The harmonic filter sits in the north half of the band and the fundamental filter in the south half, each next to its library, with the output logic at the east end.
- The gaps (about 60 um) and the end slivers are blocked for placement, because logic placed between SRAMs overflows global routing. A routing-only strip of about 10 um lies between each macro row and the die edge.
- Input pins are on the west edge within the band's height, output pins on the east edge, and the clock, ring and scan pins in the gaps of the south row, with ``clk`` at the middle gap.

Outline
-------

The macro is 683.1 x 416.54 um. Four macros and three 60 um gaps set the width at about 4 x 683.1 + 3 x 60 = 2,912 um, plus the end slivers, so about 2,930 um. Utilization is standard-cell area (synthesized, with scan flops) over the area open to placement, the band, and starts at 45%. At the estimated 0.5 mm2 of cells the band is 0.5 / 0.45 / 2.93 = 380 um high, and the outline is 2 x (416.5 + 10) + 380 = about 1,240 um high, 3.6 mm2 at 2.4:1. A 2:1 outline would need about 0.9 mm2 of cells at 45%. We keep 45%, because taps, buffers and the tree add 7 to 10 points and a band near 70% will not route on four layers, and we report the aspect ratio that results. The outline is frozen at RTL freeze from the measured cell area.

Power
-----

The grid has met1 rails, met4 straps off the macros and met5 straps west to east over everything, joined to each macro's met4 ring. The block is fed at the met5 strap ends on the west and east edges, where the chip's grid joins, and these are the sources of the drop analysis. Each macro counts 2 mW. The chip is a hierarchy of its top and four copies of this block, and their static drops add. The requirement allows 2% per rail in all, so we share it out: 1% for this block, from its strap ends to its cells, and 1% for the chip's grid from the bumps to those strap ends. The specification's limits give the block 2%, the whole budget, and a configuration cannot tighten a locked limit. A check of our own therefore holds the sign-off run's ``ir_drop_pct`` to 1%, and the item stands in the pending list until the limits are corrected.

Signals use met1 to met4, and met5 carries only power. Clock insertion delay must be at most 3.5 ns at the slow corner, with the macros' clock pins balanced to the flops' mean.

Timing
======

The block is one flat level, so the sign-off command's timing of ``hsp`` is its flat timing. No separate flat analysis across levels is needed.

Verification
============

- The interface specification, a bit-exact reference model in SystemVerilog and the self-checking testbench come before the RTL. The testbench is written from the specification by a different author than the RTL.
- One run is the sustained workload: full 4096-sample line pairs at one sample every two cycles, with adaptive retune on. It prints ``FIGURE cycles_per_sample``, ``FIGURE latency_cycles`` and ``FIGURE retune_cycles``, and gives the activity for power.
- The other runs cover the zone sizes that bound the loop, each reset alone in mid-traffic and at its minimum length, both resets together from a random start state, ring access in every cycle of a crossing, pairing errors and short lines, library rewrites, and the start of a pair.
- IHP reference: every landing synthesizes the same commit for IHP, proves it equal to the RTL outside the macros, and runs the sustained workload on that netlist.
