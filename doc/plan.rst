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
retune (x2)         ``hsp_retune``                                            normalize, estimate, smoothing, set index
CORDIC              ``hsp_cordic``                                            angle, one pipeline shared by both bands (1.3)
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

The first synthesis at the planned 24 taps gave 46,737 cells, 28% over the plan's estimate. The table's slope, about 1,300 cells a tap, is a third more than the estimate's 980, and the kept registers add about 5%.

The size target is this count, about 37,000 placed cells, and each run reports its own figure. The specification's limits plan 74,000 cells. That figure is the basis of the sign-off size check, not the target: it is set at twice the estimate, because synthesis settings alone move the count by about half.

RTL freeze
----------

The RTL was frozen at commit d81f5b1, with ``TAPS`` at 16, once the first full layout had been signed off with it. Later RTL changes need a reason from a report, a review or a failing test. The die area was frozen with it from the cell area measured at placement, 400,733 um2 with scan flops (run 004). The first outline at that area was 2930.2 x 1156.0 um, 3,387,311 um2, at 2.53:1. The specification's limits hold the die area to 3,400,000 um2 as a goal, and the outline was then redrawn at 2:1 within it (see Floorplan).

Memories
========

Four logical memories of 1024 x 32 sit behind ``hsp_ram_1024x32``, whose interface is single-port. Read data is registered in the wrapper at the first rising edge after the macro's output, so it is available one cycle after the address edge on both kits.

- sky130: two ``sky130_sram_2kbyte_1rw1r_32x512_8`` per wrapper, selected by address bit 9. Port 0 reads and writes. Port 1 is tied inactive (``csb1`` high, ``clk1`` low, ``addr1`` zero), because the RTL never issues two accesses in one cycle.
- IHP: one ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` per wrapper.
- From release 1.2 each macro's clock goes through the kit's gating cell, whose enable is that macro's select, and the read register is clocked only in the cycle after a read (F16, F17). The gates take the wrapper's ``test_en``, which ``hsp`` drives from ``scan_en``.

============== ========================================== ==============
Instance       Use                                        sky130 macros
============== ========================================== ==============
u_lbuf_ram0    line buffer, samples 0 to 2047             2
u_lbuf_ram1    line buffer, samples 2048 to 4095          2
u_hlib_ram     harmonic library                           2
u_flib_ram     fundamental library                        2
============== ========================================== ==============

The line buffer is written only during first lines and read only during second lines. A library has two requesters. A running retune burst, or a zone's burst that starts in the same cycle, keeps the port, and a ring access waits for it, at most ``H`` cycles. A ring access goes before a start-set burst: the first line that starts the set abandons the running burst, and the start-set burst waits one cycle if the ring access takes the port then. So first lines in every second cycle cannot hold a ring access off, and a zone's burst keeps the timing of the retune loop below.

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

The start of a pair reloads the start set. Its burst starts one cycle after the first line's first sample and writes the last shadow word ``4 + H`` cycles after it, so a first line of ``H/2`` samples or more (4 at 16 taps) has the start set ready for the next second line. Where a ring access takes the library's port in the cycle after the first line's first sample, which is the burst's own first cycle, the burst starts a cycle later and the last word is written ``5 + H`` cycles after that sample, so the first line needs ``H/2 + 1`` samples (5 at 16 taps).

Clocks, resets and modes
========================

============= ========== ================================ ============================================
Clock         Port       Period                           Holds
============= ========== ================================ ============================================
``clk``       clk        12.5 ns in func (10.0 ns at  all but the ring frame logic
                         the 100 MHz grade), 40 ns in
                         shift
``ring_clk``  ring_clk   40 ns in both modes              ring frame logic, asynchronous to ``clk``
============= ========== ================================ ============================================

- ``rst_n`` (``clk`` domain) and ``ring_rst_n`` (ring domain) are active low, asserted asynchronously and released through ``hsp_reset_sync`` in their own domain.
- A ring request crosses as a toggle through ``hsp_sync``, with the frame's address and data held stable in the ring domain until the core starts the access. A library access copies its write flag, address and data into the core domain at that start, because it may wait behind a burst while a ring reset lets the ring domain take the next frame. The acknowledge and the read data return the same way.
- Each domain's side of the handshake is cleared by its own reset directly, and by the other domain's reset through a synchronizer and a synchronous clear. So a reset of one domain leaves no toggle out of step. Requests are masked while the other domain's reset flag is seen, and that flag outlasts the settling of the cleared toggle.
- The core-in-reset flag makes ``hsp_ring`` refuse frames for this block while the core is in reset. The core reset clears the flag's synchronizer directly, so that no frame is accepted once ``rst_n`` has fallen (the interface specification gives an 8 ns window before the status byte's edge, and ``make check-refusal-window`` times the path at the slow corner), and only its release is synchronized. This is the one register of the ring domain that the core reset's asynchronous edge changes.
- Minimum reset length. A reset must be seen by the other domain's two-stage synchronizer (up to 3 cycles of that clock) and must hold long enough for the cleared toggle to pass the synchronizer behind it (another 3). With ``ring_clk`` the slower clock, 6 ``ring_clk`` cycles suffice, and the specification asks for 8 (320 ns) to leave margin. The same holds in test mode, where each reset still reaches the other domain only through that synchronizer. A library access that the core still runs after a ring reset adds nothing to the length, because it runs from its own copy of the frame.
- Clock gates (``hsp_clock_gate``: ``sky130_fd_sc_hd__sdlclkp_*``, IHP ``sg13g2_slgcp_1``) enable the delay lines, coefficient registers, accumulators and register file, and from release 1.2 also the macros' clocks, the read registers, the filters' multiplier and adder stages, the autocorrelators' first stage and previous word, the libraries' port registers and the retune's zone and rotation registers (section Power recovery). Their test enable is ``scan_en``, so they are open while the chains shift and follow their enables in capture. Release 1.0 took it from ``test_mode``, which held every gate open in capture (finding F11).
- Clock trees use only ``sky130_fd_sc_hd__clkbuf_*`` and ``clkinv_*`` cells, planned as section Power recovery gives. The flow's platform is made by a script from the installed sky130hd platform that only removes cells (the low-power and delay clock cells, and from release 1.6 ``and2_0``, whose own layout in the kit breaks ``npc.2`` beside some neighbours, finding F59). Beside that it maps the fill layers in the copied stream-out map, and makes run-time copies of the SRAM's Liberty without its 0.04 ns pin slew limit and of its LEF with an antenna gate area on each input. The kit's own files and decks are used unchanged.
- Modes are ``func``, ``shift`` and ``capture``. In ``shift``, ``test_mode`` and ``scan_en`` are 1, both clocks run at 25 MHz, and the reset synchronizers are bypassed. ``capture`` holds ``test_mode`` at 1 and leaves ``scan_en`` free, with both clocks at 25 MHz, so that the change of ``scan_en`` and the bypassed resets are timed at every flip-flop and clock gate that they reach (interface specification, section Capture timing). Until release 1.6 capture was taken as timed by ``func``, which holds ``scan_en`` and ``test_mode`` at 0 and so timed neither (finding F48).

Scan
====

Eight chains are stitched by location after global placement, chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``, so no chain mixes clocks. ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]`` stand in the RTL, with the outputs tied low. No chain ends on a synchronizer's first stage.

============= ==================================================================================
Pin           Drives
============= ==================================================================================
``scan_en``   every scan flop's scan select and every clock gate's test enable
``test_mode`` the two reset synchronizers' bypass, and the gates that let each chain's last flop
              reach its ``scan_out`` (the scan outputs are 0 while it is 0)
``scan_in``   the first flop of each chain
============= ==================================================================================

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

The eight macros stand in two rows along the north and south edges and face a central logic band that runs west to east. Each row holds three flat macros and one macro turned by 90 degrees, and the two turned macros sit at opposite corners, north-east and south-west. Their 683 um height reaches into the band from opposite ends, so the band is full height in the middle and narrows to about 158 um at each end.

======== ============================ ================ =========================================
Slot     Macro                        Orientation      Side pins face
======== ============================ ================ =========================================
S1       ``u_lbuf_ram1.u_macro_lo``   MYR90 (turned)   band, on the macro's north edge
S2       ``u_lbuf_ram1.u_macro_hi``   R180             gap S2-S3
S3       ``u_flib_ram.u_macro_lo``    MX               gap S2-S3
S4       ``u_flib_ram.u_macro_hi``    MX               gap S3-S4
N1       ``u_lbuf_ram0.u_macro_lo``   MY               gap N1-N2
N2       ``u_lbuf_ram0.u_macro_hi``   MY               gap N2-N3
N3       ``u_hlib_ram.u_macro_lo``    R0               gap N2-N3
N4       ``u_hlib_ram.u_macro_hi``    MXR90 (turned)   band, on the macro's south edge
======== ============================ ================ =========================================

- Slots run from west to east in each row. The north row and the south row map onto each other by a turn of the die through 180 degrees.
- Port 0 has 70 pins on the macro's long bottom edge (two address bits, mask, write and read data), beside two of port 1's address bits, and 10 side pins near one end of a short edge (``clk0``, ``csb0``, ``web0`` and seven address bits). The long-edge pins are met4 and the side pins met3. Every flat macro turns port 0 to the band. A turned macro turns port 0 to the east (S1) or west (N4), along its neighbour's gap and the band end. Its pins beyond 272 um from the side-pin end (``din0[28]`` to ``din0[31]``, ``dout0[11]`` to ``dout0[31]`` and the two port-1 bits, 27 in all) then face the 30 um gap beside it and are routed through that gap into the band. The rest, with ``addr0``, ``wmask0`` and the side pins, face the band end directly.
- On a turned macro the met4 long-edge pins lie on a vertical edge and the met3 side pins on a horizontal one, so each is reached by a via on the pin rather than along its own layer. The router's pin access is judged at the first detailed route of the new floorplan.
- The line buffer is next to the input logic at the west end, so a line-buffer macro takes the turned south-west slot. Its read data leaves after the falling edge and is registered in the wrapper at the next rising edge. That path had 2.7 ns of slack at ss in the first layout. Both macros of the wrapper feed one read register, so on the new floorplan a bit's two pins (S1's east edge and S2's north edge) stand up to about 1 mm apart, and the register sits between them. That costs up to about 0.8 ns at ss, within the slack, and sign-off timing shows it.
- The harmonic library takes N3 and N4 and the fundamental library S3 and S4, each next to its filter, and the output logic sits at the east end. A library's burst runs from the wrapper's read register to a distribution register and on to the shadow registers, all three inside the band, so the turned slot N4 changes only the wire from the macro to the read register.
- Port 1 is tied inactive, and its pins face the die edge. The tie-offs are routed in the edge strips and the gaps. From release 1.2 the port-1 pins of one macro share one tie cell per level, kept from repair, so two tie nets enter each gap (F22).
- Gaps are 30 um wide. The gap beside a turned macro carries its 27 long-edge pins, the middle gaps carry the side pins of two macros, and the outer gap those of one. Edge strips and the other gaps hold no rows.
- The read data pins that face a gap would drive up to 260 um of wire before the band, more than the macro's 27.6 fF output limit. The gap beside each turned macro's port 0 therefore holds rows under a soft blockage, where the repair places buffers next to the pins and the placer puts no logic. The middle gap of the south row, where ``clk`` enters, holds such rows too, so that the tree's root stands at the pin and drives the 427 um up the gap (about 0.3 ns less insertion than with the port driving it).
- The band keeps a 15 um placement halo around the turned macros, where their port-0 and side pins enter the band, and a 4 um strip along the flat macros' pin edges under a soft blockage.
- The narrowed ends are necks for the traffic between their logic and the rest of the band, so past a 270 um port strip at the die edge they take repair buffers only. The traffic between a band end and the gap beside its turned macro turns round that macro's corner on the gap side, so from release 1.2 a 30 um square beyond the halo there takes repair buffers only too. The ring ports come up the gap between S3 and S4, whose mouth their wires cross along the band with the fundamental library's buses, so from release 1.3 a 59.9 x 30 um square over that mouth takes repair buffers only as well (F32).
- Input pins (``rf_*``) are on the west edge within the band's narrowed west end, and output pins (``iq_*``, ``ds_*``) on the east edge within its narrowed east end, about 150 um each, on met3 at 0.68 um pitch. ``clk``, ``rst_n``, the test pins and scan chains 0 to 6 are in the south row's middle gap, and the ring pins with chain 7 in its eastern gap. The gap beside the turned south-west macro carries no pins, because its own pins fill it. From release 1.2 the pins are read from release 1.1's layout (``release/1.1/hsp_pins.def``), so they stay where the chip has them.

Outline
-------

The macro is 683.1 x 416.54 um. A row holds three flat macros and one turned macro, 3 x 683.1 + 416.54 = 2,465.84 um, and three 30 um gaps and two 10 um edge strips bring the width to 2,575.84 um. Utilization is standard-cell area (synthesized, with scan flops, at placement, without taps) over the area open to placement, the rows that no blockage covers, and starts at 45%. The band is the die height less two macro rows and their strips, on the row grid (2.72 um). Run 004 placed 400,733 um2 of cells, so about 890,000 um2 must be open.

======================= ========================= ==============================
Figure                  Paper (no rows, no halo)  Drawn
======================= ========================= ==============================
Die                     2,575.8 x 1,288 um        2,575.84 x 1,317.92 um
Aspect                  2.00:1                    1.95:1
Die area                3.32 mm2                  3,394,751 um2
Band height             435 um                    170 rows, 462.40 um
Band area               1.120 mm2                 1,190,930 um2
Corner intrusions       2 x 416.5 x 266.6 um      2 x 441.2 x 284.6 um (halo 15)
Band ends past ports    none                      2 x about 171 x 178 um
Pin-edge strips         none                      2 x 4 um
Area open to placement  0.898 mm2                 862,202 um2
Utilization             44.6% (at 400,733 um2)    46.9% (404,053 um2, run 007)
======================= ========================= ==============================

- The first draw on paper gave 46.0% once the band was cut to whole rows and the turned macros kept a halo, and its global routing overflowed at the necks where the narrowed ends meet the band (run 006). The die was therefore made as tall as the 3,400,000 um2 goal allows (eight rows more), and the area that the ends, halos and pin-edge strips keep free came out of the open area, which leaves 46.9%, within the 43 to 47% that the floorplan check holds.
- The turned macros sit about 5 um further from their edges than the flat ones, so that both meet the met5 straps in step (see Power).
- We keep near 45%, because taps, repair buffers and the tree add 7 to 10 points, and the first layout showed 15 tracks of global-route overflow at about 48% final utilization on four layers.
- The first outline, two rows of four flat macros with 60 um gaps, was 2,930.2 x 1,156 um at 2.53:1. A 2:1 die of that width would be 4.29 mm2, over the area goal, at 22% utilization, and with 30 um gaps four flat macros still take 2,842 um.

Power
-----

The grid has met1 rails, met4 straps off the macros and met5 straps west to east over everything. The block is fed at the met5 strap ends on the west and east edges, where the chip's grid joins, and these are the sources of the drop analysis. Each macro counts 2 mW. The chip is a hierarchy of its top and four copies of this block, and their static drops add. The requirement allows 2% per rail in all, so we share it out: 1% for this block, from its strap ends to its cells, and 1% for the chip's grid from the bumps to those strap ends. The specification's limits hold the block to its 1%.

- A flat macro's ring has vertical met4 sides, which every met5 strap crosses.
- A turned macro's met4 ring sides run west to east, in line with the met5 straps. Each short end has a ground side 2.23 um and a supply side 5.63 um inside the macro's edge, so the lower ground side lies 2.23 um above the lower edge and the upper supply side 677.47 um above it, 675.24 um apart. The ring is the same in both turned orientations. The met5 pitch is therefore 27.56 um (24.5 x 27.56 = 675.22, 20 nm short, which the 1.6 um straps absorb), with ground straps on the odd half pitches, so that one ground strap lies along the lower ground side and one supply strap along the upper supply side of each turned macro, joined over their whole 407 um length. The grid's offset is taken from the south-west macro's place, and the north-east macro is placed a whole number of pitches above it.
- The met4 straps are 1.6 um wide, 40.71 um apart, and keep 2 um from the macros, so they stop short of the turned macros' ends and do not touch their rings. met3 is the layer that overflows, and each strap's via stack takes a met3 track at every row, so they stand further apart than the first layout's 27.14 um. They also run in the gaps, where they join nothing but take about 2 of the 32 met4 tracks.
- Each turned macro is joined by one ground and one supply via row 407 to 414 um long (254 and 258 cuts). Each flat macro has 15 crossings a net.

Signals use met1 to met4, and met5 carries only power. Clock insertion delay must be at most 3.5 ns at the slow corner, with the macros' clock pins balanced to the flops' mean.

Current density
===============

The sign-off command's drop analysis does not judge current density, so we check it ourselves (``make check-em``, run by ``make signoff`` on both blocks with its self-test). The check runs the sign-off command's power and drop analysis at ff_n40C_1v95, the highest supply, in a copy of the configuration that differs only in its ``[power]`` corner (``flow/em_config.py`` writes it into the build folder). The main block is judged in ``hsp_100`` at 10.0 ns and the derivative in ``hsp_compact`` at 12.5 ns. All limits are read from the technology LEF.

- Supply grid. Each segment of the analysis's current files is matched to the supply wire, block pin or SRAM ring shape of the DEF that holds it, and its current over that shape's width is held to the layer's ``DCCURRENTDENSITY AVERAGE``. Each via connection is matched to its via array and held to the cut layer's limit a cut. The analysis splits the turned macros' long via rows (254 and 258 cuts) into connections a few um apart without saying how many cuts each stands for, so each of those counts as one cut. A segment or via that no shape holds fails the check, and so does any current on a layer without a limit (li1 has none).
- SRAM supply pins. Segments on the macros' ``vccd1`` and ``vssd1`` rings form their own class. The SRAM has no power view, so its current is the specification's fixed 2.0 mW a macro, and the grid and pin figures near the macros are estimates.
- Signal and clock nets. Each edge moves the net's whole charge (extracted capacitance at ff plus pin capacitance, at 1.95 V) as a triangular pulse that lasts the driver's shortest transition at ff. Its RMS current is held to the layer's ``ACCURRENTDENSITY RMS`` on the narrowest wire of every layer that the net uses. A clock net rises and falls in every core clock cycle. Every other net is taken to change in every cycle, one edge a cycle, the most that a register output makes. The ring clock's nets are judged at the core clock's period. The buffer and inverter trees of ``scan_en``, ``test_mode`` and both resets change only when the tester changes those ports, at most once in its 40 ns cycle, or at a reset, so they are taken at one edge in 40 ns (417 nets in the main block). At the core clock's rate the main block's scan enable tree of release 1.6 would reach 1.075 of the limit (``net2371``, 64 scan enables on 0.14 um met2).

The ECO stage holds signal nets to this bound before the check runs: each net that it puts over 0.85 of the limit on a 0.14 um wire, from the routed layout's own extraction at ff, is split by a ``buf_8`` that takes the half of the loads farther from the driver (or the single load or port, half way to it). A wider route does not serve, because the wire next to the driver keeps the minimum width and carries the whole charge (finding F79).

The figures are bounds. The triangle carries its charge with more RMS current than the real edge, which is rounder and lasts longer than the 20 to 80% transition (10 to 90% for the SRAM), and RMS current grows as the edge shortens. A wire carries only the charge downstream of it, not the whole net's. The rate leaves out glitches in combinational logic, which the sign-off command's zero-delay workload does not show either.

The LEF gives its limits at a junction temperature of 90 C, and the specification's slow corner is 100 C. Black's equation, MTTF = A J^-n exp(Ea/kT) with n = 2 (J. R. Black, "Electromigration - A Brief Survey and Some Recent Results", IEEE Transactions on Electron Devices, 1969), gives the same lifetime at 100 C for J100/J90 = exp(Ea/(nk) (1/373.15 K - 1/363.15 K)). We take Ea = 0.9 eV, the upper end of the range that JEDEC's "Failure Mechanisms and Models for Semiconductor Devices" (JEP122, section on electromigration) gives for aluminium-alloy conductors, which is the pessimistic end here. It gives a factor of 0.680 on every limit (0.741 at 0.7 eV). Every ratio below rests on that factor.

Worst current over its 100 C limit in each class (ff, 1.95 V, layouts of release 1.6, run 028):

============ ============================================================ ============================================================
Class        ``hsp`` at 100 MHz                                           ``hsp_compact`` at 80 MHz
============ ============================================================ ============================================================
Grid wires   0.203, met1 rail at (1,140, 432), VPWR                       0.122, met1 rail at (704, 432), VPWR
Grid vias    0.530, via4 next to the east feed (2,559, 219), VPWR         0.519, via4 next to the west feed (15, 219), VPWR
Macro pins   0.150, ``u_lbuf_ram0.u_macro_lo`` ``vccd1`` met4 ring        0.116, ``u_lbuf_ram0.u_macro_lo`` ``vssd1`` met4 ring
Clock nets   0.837, ``clknet_leaf_3_clk`` on met2, 150 fF                 0.795, ``clknet_leaf_1_clk`` on met2, 166 fF
Other nets   0.852, ``net2612`` on met2, 247 fF                            0.752, ``_00520_`` on met2, 264 fF
============ ============================================================ ============================================================

The grid, its vias and the SRAM rings keep at least 47% of their limits, and the thinnest margins are on 0.14 um met1 and met2 wires of clock and signal nets. The first runs, on the layouts of run 026, took two edges a cycle for every net, as for a clock. That bound put 11 nets of the main block and 4 of the derivative over the limit (up to 1.308 on ``net662``, which carries the ring reset after its test-mode multiplexer to 56 reset pins). Seven and three of them are in the ``scan_en`` buffer tree, and in the main block ``net171`` (a ``nand2_8`` through an ``inv_16`` to 42 loads, 1.065) and two register-driven nets (1.019 and 1.018) were over as well. These figures would hold only for a net that glitches once in every cycle.

Timing
======

The block is one flat level, so the sign-off command's timing of ``hsp`` is its flat timing. No separate flat analysis across levels is needed.

Metal-only changes
==================

Release 1.1 is the routed layout of release 1.0 with a change in wiring alone. Every cell, filler and tap keeps its master and place, so the base layers and met5 with its vias stay as they were, and the change lies in met1 to met4, their vias, and the li1 pads and mcon cuts where the router reaches a moved pin. The ECO stage (``flow/eco_metal.tcl`` at commit 0ebe098) walks the ``test_mode`` network from the port through its buffers and inverters and moves each clock gate's ``SCE`` pin, or the input of a buffer that drives gates alone, to the nearest ``scan_en`` net of the same polarity. A ``scan_en`` net takes at most three such pins. Only the nets that lose or gain a pin are routed again, and the router may move a few neighbours to clear its own markers.

1.0 has no spare cells, so a change in wiring can only reconnect what is already there.

- It can move a load to another existing net, join a pin to either polarity of a signal where the layout already has both (the buffer trees of ``scan_en``, ``test_mode`` and the resets contain inverters), tie an input to a constant from an existing tie cell, and reuse a cell that the change leaves idle, such as a buffer that drove only moved pins.
- It cannot add a gate, a flip-flop or a buffer, so it cannot change a function that needs new logic, change a state machine, repair a setup or hold miss by buffering or sizing, or add an antenna diode. A new long wire must therefore meet its slew and antenna limits as drawn.

Release 1.1 is the last layout of that kind at its commit (0ebe098). From release 1.2 the base layer carries spare cells, so that a small logic change can be made in metal.

- Kinds, in each group: two ``inv_2``, two ``nand2_2``, two ``nor2_2``, one ``mux2_2``, one ``xor2_1``, one ``buf_4`` and one ``dfrtp_2``, with the group's own tie cell, which holds every input low, the flip-flop's clock and reset included: 11 cells and 90 um2. The cells are named ``spare_NN_KIND_N`` and the tie net ``spare_NN_lo``, so that an ECO finds them.
- The gates and tie cells have ``dont_touch``, which keeps them from repair and resizing. The flip-flop has none, because a ``dont_touch`` flip-flop can stop the tree builder (ODB-0370). Repair may therefore resize it (to ``dfrtp_1`` in run 014), and it stays a usable flip-flop.
- Count and spread. 45 groups are made after global placement (``flow/spares.tcl``), on a grid of 15 x 3 over the open rows of the band (pitch about 121 x 152 um), with one grid row where the band narrows. Every point of the open rows is within 115.3 um of a group, and every point of the band within 168.7 um, because no group stands in the soft-blocked necks. The power measures took about 5,000 um2 off the cell area, so the 45 groups that the plan recommended fit: utilization at placement is 46.8% (run 014) with them, within 43 to 47%.
- Use. An ECO reconnects a spare's inputs from its tie net to the signals it needs, takes its output to the loads, and routes the touched nets, as the metal-only ECO of release 1.1 did with moved pins. A flip-flop's clock is taken from the nearest leaf of the tree, which the insertion and hold checks must then pass again.

Power recovery
==============

Release 1.2 lowers the block's power with no change of function, in a new base layer on the outline, macro places, pins and grid of release 1.1. The figure is the sign-off command's ``power`` at tt_025C_1v80 with extracted parasitics, averaged over the line pairs of the workload run, from the first sample of the first pair to the last word out (474,200 to 884,100 ns, 409.9 us, 32,792 cycles of ``clk``). Each macro counts the specification's fixed 2.0 mW, 16.0 mW in all, which no layout changes, and the target is that the power above it falls by at least 40%.

Where the power went
--------------------

Release 1.1 over that window (run 013):

=================== ========= ===================================================================
Part                mW        Where
=================== ========= ===================================================================
total               61.85     45.85 above the macros' fixed 16.0
macros              33.82     16.0 fixed, 17.82 from 13.8 pJ on every ``clk0`` edge of eight macros
sequential          12.57     5,954 flip-flops; the 2,946 outside a gate take 11.09 (3.76 uW each)
clock                7.89     533 tree buffers (205 ``clkbuf_16``, 328 ``clkbuf_8``) and 100 gates
combinational        7.57     multipliers and adders, 5.55 of it in cells without a module name
internal            34.71
switching           11.00
leakage              0.14
=================== ========= ===================================================================

By unit, after the macros: the two band filters 3.94 mW each, the autocorrelators 0.70 and 0.67, the input 0.68, each retune 0.39 and each library 0.38. The largest single consumers after the macros are the level-6 ``clkbuf_16`` of the tree (about 50 uW each).

Measures and estimates
----------------------

Each estimate was made from the run 013 figures before the measure was built, and the measured saving is that of run 014 against run 013 for the same cells.

========================== ======= ================================================ =========== ===========
Measure                    Finding Estimate, before it was built                     Estimate    Measured
========================== ======= ================================================ =========== ===========
macro clocks               F16     17.82 mW of edges; a line-buffer macro selected  17.0 mW     16.50 mW
                                   in 3 cycles of 32, a library macro almost never
read registers             F17     128 flops, 0.53 mW, loading after a read only    0.45 mW     0.48 mW
filter pipeline            F18     1,646 flops, 6.19 mW, each stage loading in 2    2.9 mW      3.98 mW
                                   cycles of 4
autocorrelator             F19     260 flops, 1.07 mW, stage 1 in 2 of 4 cycles,    0.55 mW     0.78 mW
                                   previous word in 1 of 4
library ports              F20     148 flops, 0.58 mW, loading on bursts only       0.55 mW     0.57 mW
retune registers           F21     92 flops, 0.36 mW, loading once a zone           0.34 mW     0.35 mW
clock tree                 -       not estimated; judged by the trials below         -           see below
========================== ======= ================================================ =========== ===========

The register measures are counted on the flip-flops alone, and the clock tree behind the new gates is counted in the clock part below. The estimates left out that a stopped flip-flop still draws about 0.1 to 0.5 uW from its data pins and that a gate draws about 3.4 uW from its clock.

Before and after, over the same window (run 013 for release 1.1, run 014 for release 1.2):

=================== ========== ========== ==========
Part (mW)           1.1        1.2        Change
=================== ========== ========== ==========
total               61.848     35.969     -25.879
above the fixed 16  45.848     19.969     -56.4%
macros              33.820     17.319     -16.501
sequential          12.572      6.298      -6.274
clock                7.887      4.743      -3.144
combinational        7.569      7.610      +0.041
internal            34.711     10.823     -23.888
switching           10.995      9.004      -1.991
leakage              0.142      0.142       0.000
=================== ========== ========== ==========

The target, at least 40% off the power above the fixed 16.0 mW (at most 27.509 mW), is met with 19.969 mW. The macro gates gave 16.5 mW, the register gates 6.2 mW on the flip-flops, and the clock part fell by 3.1 mW, of which the gated branches give most and the tree settings below about 0.7 mW. The 45 spare groups draw no power (their inputs are tied).

Register groups left free
-------------------------

Every group that loads in at most half the cycles and pays for a gate is gated. What is left outside a gate in release 1.2 is 976 flip-flops, 3.6 mW over the window (trial W), and none of it qualifies:

- The input stage (148 flip-flops, 0.67 mW), the combiner (40, 0.20 mW), the filters' tag pipelines (46 a band) and the output registers (49, 0.22 mW) load in every cycle, because the specification asks for zeros and tags on every cycle (outputs are 0 while ``iq_valid`` and ``ds_valid`` are 0).
- The ring and the handshake (193 flip-flops on ``ring_clk`` at 25 MHz, 0.36 mW in all) are idle in most of the window but carry the checked crossings, and their held registers are the crossings' qualified sources.
- Groups with an asynchronous reset and a load condition (``smooth``, ``state_set``, the input's zone counters, 60 flip-flops) are small, and a gate on them would need the reset in its enable.

Clock tree
----------

The tree of release 1.1 was built from ``clkbuf_16`` and ``clkbuf_8`` with the builder's own clustering. With the RTL of release 1.2, trials changed one setting at a time and were judged by the sign-off command's power over the window (runs 013). Total power moves by about 0.5 mW from trial to trial through the combinational part, so each choice rests on the clock part.

===== ============================================================ ======= ========== ========= =========
Trial Setting                                                      Buffers Latency    Clock     Total
                                                                           (ns, tree) (mW)      (mW)
===== ============================================================ ======= ========== ========= =========
A     1.1's tree, gates copied at 32 registers                     706     2.80-2.99  6.52      38.94
B     A with clkbuf_2 to 16, clusters of 24 within 80 um           1,236   2.82-2.95  6.33      39.39
C     clkbuf_4 to 16, clusters of 32 in 100 um, clkbuf_8 leaves    950     3.36-3.57  rejected  -
D     clkbuf_8 trunk, clusters of 32 within 100 um                 1,161   3.80-4.03  rejected  -
L     A with gates copied at 64                                    660     2.80-2.96  5.78      38.88
F     A with gates copied at 128                                   634     2.93-3.09  5.43      37.83
G     A with gates not copied                                      574     2.88-3.03  5.37      38.31
H     F with clusters of 12 within 40 um                           1,775   3.62-3.83  rejected  -
I     G with clkbuf_4 to 16                                        589     2.84-3.02  5.31      38.31
J     G with clusters of 20 within 150 um                          564     2.97-3.10  5.17      38.26
K     F with clkbuf_4 to 16                                        751     2.88-3.09  5.54      38.58
W     F with the spares, ties and routing fixes of the layout      498     2.92-3.03  5.03      36.31
X1    W with clkbuf_4 driving the sink clusters                    1,067   2.90-3.08  4.75      36.01
X2    W with clkbuf_8 driving the sink clusters                    851     3.02-3.21  5.04      36.30
===== ============================================================ ======= ========== ========= =========

Trials M to W carry the further RTL gates (F19 to F21), so they compare with each other, not with A to L. Set cluster sizes and diameters gave longer trees (C, D, H) or more cells for little (B, J), so the builder keeps its own clustering. The choices are:

- Trunk. ``clk`` enters in the south row's middle gap, where a ``clkbuf_16`` root stands at the pin in the gap's soft-blocked rows and drives the 427 um up the gap. The upper levels are ``clkbuf_16`` and ``clkbuf_8``, sized by load.
- Gates. Each gate sits at the end of the trunk and drives its own branch, which stops whole while the gate is closed. A gate is copied only above 128 registers (F against A and L), because every copy's clock pin toggles in every cycle. Not copying at all (G) saved little clock power and made the branches deeper.
- Leaves. The sink clusters are driven by ``clkbuf_4`` (X1 against W and X2), which took 0.28 mW off the clock for about 570 more cells. ``clkbuf_2`` drives too few sinks within the slew (B). The clock-pin slew bar of 150 ps at typical holds: the worst clock-pin slew at typical is 103.6 ps in run 014.
- Insertion stays within 3.5 ns at the latest register at ss, with the macros' clock pins within 0.5 ns of the flops' mean and the port registers within 0.3 ns of it: in run 014 the latest register is at 3.380 ns, the mean 3.121 ns, the macros' clock pins within 0.5 ns of it (own check) and the port registers within 0.067 ns.

The tree of run 014, traced from ``clk`` through buffers and gates (levels from the root):

====== ============================================================================================
Level  Cells
====== ============================================================================================
0 to 2 the ``clkbuf_16`` root and trunk (7 ``clkbuf_16``, 3 ``clkbuf_8``, 1 ``clkbuf_4``)
3 to 5 trunk branches (``clkbuf_16`` and ``clkbuf_8`` by load, 24 ``clkbuf_4``) and the first gates
6 to 9 the gates (103 in all, ``sdlclkp_1``, ``_2``, ``_4``) and behind them 792 ``clkbuf_4`` leaves and 60 larger buffers
====== ============================================================================================

Of the 5,800 clock sinks of ``clk`` (5,792 flip-flops and 8 macro clock pins), 5,282 are behind a gate and 518 are free. The clock network has 92 ``clkbuf_16``, 31 ``clkbuf_8``, 969 ``clkbuf_4`` and 103 gates (own clock-cell check, ``ring_clk`` included), against 205 ``clkbuf_16``, 328 ``clkbuf_8`` and 100 gates in release 1.1.

Tree of release 1.7
~~~~~~~~~~~~~~~~~~~

The buffers between the root and the leaves are ``clkbuf_16`` (``-tree_buf``). Left to choose them, the builder gave the derivative's layout of release 1.6 a ``clkbuf_8`` at the first branch, heavily loaded ``clkbuf_16`` below it, and its root 218 um up the clock gap behind 0.165 ns of the port's own wire. Every register waited for that trunk, because the tree is balanced to its latest branch, and the latest register was at 3.714 ns (run 029). With a ``clkbuf_16`` trunk the root stands at the pin in both blocks. Two other ideas were judged at the clock-tree stage and failed (run 029): clearing two rows at each clock pin before the tree is built left the derivative's tree exactly as it was, since the builder places its root by the tree's own shape, and the small legalization that it needed moved the main block's latest register from 3.38 to 3.96 ns in the placement estimate. The tree is that sensitive to small changes in placement, so its margin is held by the own insertion check at every rebuild.

The latest register's clock path at ss, from ``make clock-path`` on the release layouts (run 029):

========================= ============================== ============================================
Stage                     ``hsp`` (ns)                   ``hsp_compact`` (ns)
========================= ============================== ============================================
port wire to the root     0.057                          0.058
root, ``clkbuf_16``       0.357 (at the pin, 1157, 11)   0.304 (at the pin, 709, 11)
trunk, ``clkbuf_16``      1.683 (5 levels)               1.508 (4 levels)
leaves, ``clkbuf_16``     0.627 (2 levels)               0.389 (1 level)
clock gate                0.329 (``sdlclkp_2``)          0.388 (``sdlclkp_4``)
gated branch              0.300 (1 ``clkbuf_16``)        0.605 (2 ``clkbuf_16``)
other wires               0.040                          0.063
latest register           3.394 (``u_h_fir.word_i[9]``)  3.314 (``u_regs.cfg_f_set_base[7]``)
margin to 3.5 ns          0.106                          0.186
========================= ============================== ============================================

The means are 3.123 and 3.050 ns. A small ECO on the spare groups takes a spare flip-flop's clock from the nearest leaf and leaves the tree's cells and wires as they are, so it adds one clock pin and its wire to one leaf. The spare ``dfrtp`` nearest to each latest register (91 um away in the main block, 68 um in the derivative), put on that register's leaf, moves it by +0.021 and +0.014 ns (placement estimate, ``make clock-path``). The main block's margin thus holds about five such flip-flops on its latest leaf and the derivative's about thirteen; an ECO that needs more on one leaf takes them from other leaves, and the insertion check is run again after every ECO (section Metal-only changes).

Verification
============

- The interface specification, a bit-exact reference model in SystemVerilog and the self-checking testbench come before the RTL. The testbench and the model are written from the specification, apart from the RTL, and are not changed to suit it.
- One run is the sustained workload: full 4096-sample line pairs at one sample every two cycles, with adaptive retune on. It prints ``FIGURE cycles_per_sample``, ``FIGURE latency_cycles`` and ``FIGURE retune_cycles``, and gives the activity for power.
- The other runs cover the zone sizes that bound the loop, each reset alone in mid-traffic and at its minimum length, both resets together from a random start state, ring access in every cycle of a crossing, pairing errors and short lines, library rewrites, and the start of a pair. The registers run also runs a whole workload in capture (test mode with ``scan_en`` at 0) and compares every word, estimate and register with the model, as in functional mode.
- The locked bench cannot change, so each block has its own extra bench beside it, counted by the sign-off command for coverage and mutants and run as an own test at each grade's period. The main block's sweeps the ring reset, the core reset and both together over every core cycle of a ring transfer, which it measures in the same run, checks library words ``k`` and ``k - 8`` of the sets in use, and cuts lines with core resets around their starts and zone ends. The derivative's checks its stored words after writes to the unstored ones. The code that the two share stands in one include.
- An assertion beside the shared CORDIC checks in every RTL simulation that the two bands never start a rotation in the same cycle.
- Layout decks: KLayout's deck and LVS in every sign-off run, and Magic's full rules, which the configurations turn on. The sign-off command's own Magic run reads its flattened copy of a layout in one process; on the main block it needed 211 minutes (run 029: 155 minutes to read, 54 for the rules, peak memory 3.4 GB, no marker, on a machine busy with a full sign-off), longer than the 120-minute time-out of the earlier ``patience = 2``. Magic's time-out is its base of 60 minutes times the configuration's ``patience``, which also scales every other tool's time-out. The three configurations take ``patience = 4.5``, set from that measurement and from the six hours within which a session's results must be committed, not from the session's eight: about 16 minutes of ``make signoff`` lie outside Magic (run 030 took 2 h 16 min with Magic stopped at 120 minutes), and the view and integration checks, CI, the records and the README need about an hour after the run, so the build and the time-out together must end by about five hours into the session. 4.5 gives 270 minutes, 29% over the measured 211, and a run whose Magic still times out ends about 4 h 50 min after it starts; 5 would end it at 5 h 16 min, too late to record. The run is therefore started at the beginning of a session. At that patience the command's run ended on both layouts of release 1.7 with no marker (run 031: Magic 206, 203 and 197 minutes in the three configurations, peak memory 3.3 GB, the longest ``drc`` check 213 minutes), and ``make signoff`` took 3 h 43 min. That time-out holds only on a machine as fast as the one of runs 029 and 031. On the replaced machine of run 033 (the same 15 cores and 47 GB) the same flattened copy read about three times slower: the main block's copy stood at 77.7% after 90 minutes, a position that run 031 passed at 27 minutes, in a part of the file that holds no fill record (the fill lies in its last 3%), and the same copy without its fill read at the same rate, so the fill is not the cause (F74). There the command's Magic run times out, and a time-out long enough for it would be more than a session. The read position in the first hour tells the two apart: run 031 stood at 81.8 to 82.1% after 57 minutes and ended, run 033 at 76.5% and timed out. A run whose Magic stands below 80% after an hour will not end within 270 minutes, so its outcome is known then, and the run can be stopped with the ``hsp*:drc:run`` row kept with its figures; run 033 was left to its time-out to measure how far the read gets. ``make check-magic-tiles`` runs the same rules, style ``drc(full)``, on 200 um tiles of the final GDS. It stood in for the command's run while that run could not end, and it is kept in ``make signoff``'s own checks now that it ends, for what the command's run does not give: a result in about 12 minutes on four workers (11.7 to 12.5 minutes on the main block's layout beside run 031; 45 to 51 minutes on the slower machine of run 033), so that a layout or an ECO can be judged by Magic's rules while it is worked on and before a run of four hours; self-tests on bad layouts (the flow's own cell copies, a met1 line below the minimum width, a line on a tile edge, a band strip without taps), which show that the rules are applied; and a check of each layout in every ``make signoff`` even when the command's run ends in its time-out. It does not replace the command's run, which judges the whole flattened layout in one piece and is the sign-off. Neither reads a GDS layer that the kit does not define: release 1.8's fill lies on such layers (F73). The stream-out map now puts it on the kit's fill layers, ``make check-gds-layers`` fails on any other layer, and the tiled check fails on any layer that Magic does not read. What it leaves out, and why that is safe:

  - Rule reach. Each tile is cut with a margin of 20 um on every side, and a marker counts only for the tile whose inner square holds its centre. ``flow/magic_reach.py`` reads every rule of the style from the kit's Magic technology file, with the reach of the generated layers that a rule tests, and fails unless the margin is wider than the longest reach. The longest are ``rdl.6`` (19.66 um, a layer that the block does not draw) and the latch-up rules ``LU.2``, ``LU.2.1`` and ``LU.3`` (14.915 um from a tap), then ``dnwell.3`` (6.3 um); the block's own layers need at most 14.915 um. The first version had a margin of 10 um, under the latch-up reach: a cut could drop the n-well between a tap in the margin and diffusion beyond it, so a missing tap near a tile edge might have gone unseen. The self-test checks the reach at 10 um (it must fail) and removes the tap cells from a strip of the band 60 um wide across a tile line (it must fail on ``LU.2`` and ``LU.3``).
  - Markers on tile lines. The inner squares are half-open and the marker's centre is compared in whole nanometres, so a marker centred on the line between two tiles counts in exactly one of them. The self-test draws a met1 line 0.10 um wide across the first tile line: both tiles see it, and the check counts exactly one ``met1.1`` marker.
  - SRAM macros. Each enters the run as its 131 LEF pin shapes (met3 and met4), as the sign-off command's decks take the kit's macros as black boxes, so the macro's devices, wells and inner wiring are not checked; they are the kit's layout and are taken as they are. Next to the macros this leaves unchecked the spacing between the block's metal and the macro's drawn metal that is not a pin. On met1 and met2 the macro draws nothing within 8 um of its edge, and the block's met1 and met2 reach at most 0.76 um inside it; within 1 um of the edge every met3 and met4 shape of the macro lies on a pin, and the nearest piece not joined to a pin is 2.72 um in. A space and width check of the block's metal merged with the macro's drawn metal, in a band of 5 um around the eight outlines of the main block, finds no violation on met1 to met4 (run 029; closest unjoined shapes 0.300 um on met3 and 0.309 um on met4, rule 0.30 um). The macro's n-well, deep n-well and taps start more than 8 um inside its edge, and the nearest standard cells stand 2 um outside it, so the wells on the two sides are at least 10 um apart (``dnwell.3`` asks 6.3 um, ``nwell.7`` 4.5 um). Spacing and shorts to the macro's metal are checked by KLayout's deck in the sign-off command's ``drc`` check, which passes.
- Current density at ff and 100 C on the grid, the SRAM supply pins and every routed net (section Current density).
- IHP reference: every landing synthesizes the same commit for IHP, proves it equal to the RTL outside the macros, and runs the sustained workload on that netlist.

100 MHz grade
=============

Release 1.3 signs the layout off a second time with the core clock at 10.0 ns (100 MHz), so that a chip that samples at 50 MS/s can carry it, while it stays signed off at 12.5 ns and a drop-in for the 80 MHz chip: the same outline, pins, pin order, function, ring, register map and cycle at every port and register field (every edge of the interface specification stays). The grade has its own configuration (``signoff/hsp_100.toml``) with its own limits and design file; both configurations judge one layout, which is built at 10.0 ns. The ring clock and the scan shift clock stay at 25 MHz, and the port budgets stay in ns (5.0 ns at the inputs and 6.25 ns at the outputs, from the registers' mean clock arrival).

Area budget
-----------

The budget was set before any fix: at 12.5 ns, utilization at placement was 46.8% against the bound of 47%, which leaves about 1,700 um2, or some 65 scan flops. One register stage across the filter slices is about 14,000 um2, so no fix may add a stage, and the spare groups (45, 4,054 um2) may fall to 20 if the fixes need the room.

Measurement (run 016)
---------------------

Release 1.2's routed layout timed at 10.0 ns misses by -1.822 ns at ss, with 1,357 failing endpoints and -1,234 ns in all; every unit with arithmetic fails, and in every worst path the cells take 99 to 100% of the delay (the layout was repaired only for 12.5 ns). Its RTL synthesized at 10.0 ns is met by the synthesis estimate, and placed with the 10.0 ns constraints on the 1.2 floorplan it closes after the clock tree's repair (+0.32 ns), but its cells take 18,592 um2 more (2,642,939 against 2,624,348 um2 with the macros), which puts utilization at placement at 49.0%. The binding limit of the grade is thus the area, and the fixes are judged by the area that synthesis at 10.0 ns needs once their paths are shorter.

.. list-table::
   :header-rows: 1
   :widths: 14 28 24 14 20

   * - Unit
     - Worst path at 10.0 ns (release 1.2 routed) and cause
     - Fix
     - Area estimate, before the fix
     - Measured (run 016)
   * - filter slices (both bands)
     - ``stage_valid[1]`` to ``part_low[26]``, -1.799 ns, 31 cells: the operand and weight selects (272 select pins a band) in front of the multipliers
     - F29: the operand register takes the sum, then the held difference; a select register in each slice
     - +400 um2 (16 select registers; the operand registers replace the sum registers)
     - multipliers' inputs settle at 1.619 ns (2.204 before); slices -1,682 um2 at 10.0 ns
   * - autocorrelators
     - ``stage_valid[6]`` to ``b_high[23]``, -1.770 ns, 27 cells: ``res_valid`` selects the operands and the sign
     - F30: the previous-word registers swap for the Q cycle; every select is the registered ``lead``
     - 0 (no register)
     - worst path +0.492 ns after the tree; F29 and F30 together -3,779 um2
   * - CORDIC (both bands)
     - ``y_reg[3]`` to ``y_reg[4]``, -1.822 ns, 26 cells: two dependent add-subtracts a stage; each band's CORDIC works six cycles a zone
     - F31: one pipelined CORDIC serves both bands, with a tag for the band
     - -21,000 um2 (one CORDIC, 312 registers)
     - 2,619,776 um2 with the macros, 5,708 registers, 45.6% at placement
   * - other units
     - pre-adders, products, adder tree, retune, libraries, combine: -1.4 to -1.8 ns, 20 to 30 cells, adders built for 12.5 ns
     - none: met by synthesis and repair at 10.0 ns
     - 0
     - +0.53 to +0.60 ns after the tree

The first two fixes shorten the paths at their cause; they take back only a fifth of the area that synthesis spends at 10.0 ns. The third pays for the grade: the two bands' zone ends come from different samples of the one combined stream, which carries at most one sample a cycle, through equal pipelines, so their rotations never start in the same cycle, and one six-stage CORDIC does the work of two. No port, register field or cycle moves; the retune time stays at 21 cycles. The spare groups stay at 45.

RTL freeze
----------

With F29 to F31, placed timing at ss with the clock tree, scan flops, clock gates, OCV and uncertainty in was -0.284 ns before the tree's repair (12 endpoints), within 5% of the period, and +0.492 ns after it; at global routing +0.178 ns. The RTL of the grade is frozen there (commit of F31), and the flow's constraints moved to 10.0 ns (``HSP_CLK_PERIOD`` in the Makefile). The routed trial then met 10.0 ns in the sign-off command's timing: setup +0.227 ns, hold +0.070 ns (run 016).

Layout
------

Outline, pins, pin order, macro places and orientations and the power grid are release 1.2's, and no macro moved. The clock gates, the planned tree and the 45 spare groups stay. The first layouts of the grade ended global routing 1 track over at the mouth of the gap that the ring ports come up; a soft square over that mouth (F32) took it to no overflow at every stage of global routing, at 45.7% at placement (run 016). The tree of release 1.2, with ``clkbuf_4`` driving the sink clusters and gates copied above 128 registers, then put the latest register at 3.533 ns at ss, over the 3.5 ns limit: every branch sat 0.15 ns later than in 1.2. The builder's own sink clusters took the tree 0.13 ns earlier, and with gates copied above 96 registers the latest register is at 3.192 ns, with no global-route overflow and +0.327 ns of setup slack at the ECO stage (run 016, section Clock tree at the grade). This gives back the 0.28 mW of clock power that the ``clkbuf_4`` clusters had saved at 12.5 ns (section Power recovery); the tree described there is release 1.2's.

Power at the grade
------------------

The sign-off command's power at tt over the line pairs, each window found by ``make power-window`` at its period (474,200 to 884,100 ns at 12.5 ns, 468,800 to 796,800 ns at 10.0 ns), both holding the same 16,384 samples (run 017):

=================== ============= ============= =============
Part (mW)           1.2, 80 MHz   1.3, 80 MHz   1.3, 100 MHz
=================== ============= ============= =============
total               35.969        37.075        42.218
above the fixed 16  19.969        21.075        26.218
macros              17.319        17.319        17.613
sequential           6.298         6.882         8.552
clock                4.743         4.953         6.166
combinational        7.610         7.922         9.887
energy per sample   899.9 pJ      927.5 pJ      845.2 pJ
=================== ============= ============= =============

At 80 MHz the power above the fixed 16.0 mW stays 54.0% below release 1.1's 45.848 mW (target: at least 40%). The netlist synthesized for 10.0 ns and the tree without ``clkbuf_4`` clusters cost 1.106 mW at 80 MHz against release 1.2. At 100 MHz the block draws 14% more power but 9% less energy per input sample than at 80 MHz.

Compact derivative
==================

The compact derivative (``hsp_compact``) is the same block for a lower-cost chip, in six macros and on a smaller outline. The main block and its 100 MHz grade stay as released in 1.3, and the derivative is built from the same RTL with the define ``HSP_COMPACT`` (design file ``design_compact.json``, configuration ``signoff/hsp_compact.toml``, ``make compact-TARGET`` for every target). It is signed off at 80 MHz alone.

Memories
--------

At 16 taps each band's bursts read words ``16 s + k`` with ``k < 8`` of each set, and the words ``k >= 8`` that a library stores for up to 32 taps are never read. A 512 x 32 macro holds 64 sets of 8 words, so each library takes one macro (``hsp_ram_512x32``, with the clock gates of ``hsp_ram_1024x32``). The wrapper keeps the library's 10-bit address: word ``16 s + k`` is macro word ``8 s + k``, and a word with ``k >= 8`` selects no macro, so a write to it changes nothing and a read loads 0 into the read register (interface specification, section Compact derivative). The line buffer keeps its two ``hsp_ram_1024x32``. The RTL asserts ``TAPS == 16`` under the define, because 8 words a set serve no more.

============== ========================================== ==============
Instance       Use                                        sky130 macros
============== ========================================== ==============
u_lbuf_ram0    line buffer, samples 0 to 2047             2
u_lbuf_ram1    line buffer, samples 2048 to 4095          2
u_hlib_ram     harmonic library, words k < 8              1
u_flib_ram     fundamental library, words k < 8           1
============== ========================================== ==============

The two macros that the derivative saves, one in each library, take 569,081 um2 and, at the specification's 2.0 mW a macro, 4.0 mW of fixed power per copy. On a chip of four copies that is 2.28 mm2 and 16 mW.

Sizing
------

The derivative is built at 12.5 ns, its only clock. Synthesis gives 32,629 cells and 325,644 um2, against 37,128 cells and 343,468 um2 for the main block built at 10.0 ns, with the same 5,708 registers. The difference is the period: at 12.5 ns synthesis keeps the smaller arithmetic cells that release 1.2 had, and the wrappers lose one clock gate and 32 read multiplexers each. Placement adds the scan flops, port buffers, spare groups and repair, about 14% as in the main block, so about 374,000 um2 is placed.

Outline
-------

The macros stand in two rows of three along the north and south edges, flat, with port 0 facing a band that runs west to east, as the main block's flat macros do. No macro is turned, so the band is full height from end to end. A row is 10 + 3 x 683.1 + 2 x 30 = 2,119.3 um long to the library macro's east edge, and the band is the die height less two macro rows and their strips, on the row grid (2.72 um). The macro rows are kept free of cells, as in the main block, so the band must hold the placed cells at about 45%, about 830,000 um2 of open rows.

======================= ===========================================================
Figure                  Value
======================= ===========================================================
Six macros              6 x 683.1 x 416.54 um = 1,707,243 um2
Placed cells            about 374,000 um2 (374,482 um2 in run 019)
Open rows at 45%        about 830,000 um2
Band at 2:1             2,420 um wide, 131 rows (356.32 um), 348.32 um less the 4 um pin-edge strips
Die                     2,420 x 1,210 um, 2.00:1, 2,928,200 um2 (13.7% below 3,394,751 um2)
Utilization             44.9% at placement (own floorplan check, run 019), within 43 to 47%
======================= ===========================================================

At this width each row leaves a pocket about 270 um wide and 416 um deep east of its library macro. Pockets with rows would add about 225,000 um2 of open area, so at 45% and 2:1 the die could shrink to about 2,320 x 1,160 um, but the band would thin from 356 um to about 305 um. Two global-routing trials with logic in the pockets (2,320 x 1,160 um and 2,340 x 1,170 um, run 019) ended 1 track over on one met1 gcell edge in the band's middle, where the filter slices' wires cross it, while both band-only outlines that were tried (2,400 x 1,200 and 2,420 x 1,210 um) ended with no overflow. A pocket that joins the band only at its east end takes logic that the band does not need there, and a 2:1 outline with pockets has the thinner band. The pockets therefore hold no rows and no cells; they take the macros' port-1 tie-offs and the met4 and met5 straps, and the outline is that of the band alone. Of the two band-only outlines, the larger is taken: 2,400 x 1,200 um placed at 46.6%, close to the 47% bound, and 2,420 x 1,210 um at 45.2% by the same count (44.9% by the floorplan check), the specification's starting figure.

Floorplan
---------

======== ============================ ================ =========================================
Slot     Macro                        Orientation      Side pins face
======== ============================ ================ =========================================
S1       ``u_lbuf_ram1.u_macro_lo``   R180             gap S1-S2
S2       ``u_lbuf_ram1.u_macro_hi``   R180             gap S2-S3
S3       ``u_flib_ram.u_macro``       MX               gap S2-S3
N1       ``u_lbuf_ram0.u_macro_lo``   MY               gap N1-N2
N2       ``u_lbuf_ram0.u_macro_hi``   MY               gap N2-N3
N3       ``u_hlib_ram.u_macro``       R0               gap N2-N3
======== ============================ ================ =========================================

- The line buffer takes the western four slots, next to the input logic and the ``rf_*`` pins, and each library takes the eastern slot of its band's row, next to its filter and the output logic, as in the main block.
- ``clk``, ``rst_n``, the test pins and scan chains 0 to 6 come up gap S1-S2, whose rows hold the clock tree's root under a soft blockage. The ring pins and chain 7 come up gap S2-S3, whose mouth has the soft square of F32. The west and east pin groups stand in the middle of the band. Every pin keeps the main block's order along its edge: the floorplan reads the main block's pin file and moves the west and east groups to the band's middle and each south group with its gap.
- The 4 um strips along the macros' pin edges, the 30 um gaps and the 10 um edge strips are kept from the main block. Halos, necks and the corner squares of the turned macros have no counterpart.
- The grid keeps the main block's straps: met4 at 40.71 um, met5 at 27.56 um from a half-pitch offset, because every macro's met4 ring runs south to north and each strap crosses it.
- 45 spare groups stand in the band, placed by the main block's grid rule. The cover rule is restated for this band: at least 20 groups, every point of the open rows within 115.3 um of a group and every point of the band within 168.7 um, the main block's figures. The 45 groups give 102.9 and 104.2 um (run 019).
- Cells are spread to 48% (``PLACE_DENSITY``) against the band's mean of 45%, because at 50% one met1 gcell edge among the filter slices ended global routing 1 track over (run 019).

Freeze
------

The outline (2,420 x 1,210 um) and the derivative's RTL were frozen at commit cd200ba, once its first layout had been routed and signed off, with only the record failing for want of a row (run 019). Two layout changes came after it, each from a failing check: the east pins moved onto the die's edge, where the derivative's floorplan check found them 0.4 um inside it, and the cells were spread to 48% after global routing of that layout ended 1 track over (run 019).
