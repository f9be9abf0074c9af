===========================
HSP interface and behaviour
===========================

The harmonic subband processor (``hsp``) takes the beamformed RF of one receive line pair, forms the pulse-inversion sum and difference, filters each into a complex subband decimated by two, and retunes each band's filter from the measured frequency downshift, zone by zone in depth. This note gives everything that is seen at the ports and registers. The testbench and the reference model are written from it.

Conventions
===========

- Cycle ``k`` of a clock is the period that ends with its rising edge ``k``. A value "in cycle k" is driven during that period and captured at edge ``k``. A register "loaded at edge k" shows its new value in cycle ``k+1``.
- ``TAPS`` is the number of filter taps per band (even, 16 to 28). This build uses 16. ``H = TAPS/2``.
- Samples, coefficients and results are two's complement. ``>>>`` is an arithmetic (floor) right shift. ``sat16(v)`` clamps ``v`` to [-32768, 32767].
- Depth ``n`` counts the samples of a line from 0.

Ports
=====

============== ===== ===== ========== ==============================================================
Port           Dir   Width Clock      Function
============== ===== ===== ========== ==============================================================
clk            in    1                Core clock, 80 MHz (12.5 ns); 25 MHz in shift mode
rst_n          in    1     async      Core reset, active low
ring_clk       in    1                Register ring clock, 25 MHz, asynchronous to clk
ring_rst_n     in    1     async      Ring reset, active low
rf_data        in    16    clk        RF sample
rf_valid       in    1     clk        Sample present
rf_line_start  in    1     clk        First sample of a line
rf_polarity    in    1     clk        With rf_line_start: 0 first line of a pair, 1 second line
iq_data        out   32    clk        {I[15:0], Q[15:0]} of one band word
iq_valid       out   1     clk        Word present
iq_band        out   1     clk        0 harmonic band, 1 fundamental band
iq_line_start  out   1     clk        First word of a line
ds_data        out   12    clk        Smoothed downshift estimate of one zone
ds_valid       out   1     clk        Estimate present
ds_band        out   1     clk        0 harmonic, 1 fundamental
ring_in_data   in    8     ring_clk   Register ring byte in
ring_in_valid  in    1     ring_clk   Byte present
ring_out_data  out   8     ring_clk   Register ring byte out
ring_out_valid out   1     ring_clk   Byte present
scan_en        in    1     test       Scan shift enable, clock gates open (0 in func)
test_mode      in    1     static     Test mode: reset synchronizers bypassed, scan outputs on
scan_in        in    8     shift      Scan chain inputs (chains 0 to 6 on clk, 7 on ring_clk)
scan_out       out   8     shift      Scan chain outputs
============== ===== ===== ========== ==============================================================

Every output is a register output. In a cycle where ``iq_valid`` is 0, ``iq_data``, ``iq_band`` and ``iq_line_start`` are 0. In a cycle where ``ds_valid`` is 0, ``ds_data`` and ``ds_band`` are 0. With ``test_mode`` at 0 the scan outputs are 0.

Input stream
============

A sample is taken in every cycle in which ``rf_valid`` is 1 and the core is out of reset. The following rules decide what a taken sample does.

- A sample with ``rf_line_start`` at 1 starts a line. ``rf_polarity`` gives its kind. It is accepted when it comes two or more cycles after the previous taken sample.
- A sample with ``rf_line_start`` at 0 continues the open line. It is accepted when it comes exactly two cycles after the line's previous sample and the line holds fewer than 4096 samples. ``rf_polarity`` is ignored.
- A line is open from its first sample. It closes in the cycle two after its last sample when that cycle does not continue it (``rf_valid`` at 0, or a new line start), or right after its 4096th sample.
- A sample that comes one cycle after a taken sample is dropped and sets ``OUT_OF_SLOT`` alone. A dropped sample still counts as taken, so a sample one cycle after it is dropped too. A continuing sample with no open line is dropped and sets ``ORPHAN``. A continuing sample in the slot two cycles after a line's 4096th sample is dropped and sets ``LONG_LINE``, and later ones set ``ORPHAN``.

Pairing
-------

- A first line (polarity 0) is stored in the line buffer at its depths, and its length ``L1`` is kept. It makes a first line pending. A first line that starts while another is pending replaces it and sets ``UNPAIRED_FIRST``.
- A second line (polarity 1) that starts while a first line is pending is paired with it, and the pending state ends. A second line with no pending first line is dropped whole (no words, no zones, no estimates) and sets ``UNPAIRED_SECOND``.
- For the sample ``b`` of a paired second line at depth ``n``, the first-line sample ``a`` is the stored sample at ``n`` if ``n < L1``, and 0 otherwise (this sets ``SHORT_FIRST``).
- The harmonic input is ``s[n] = a + b`` and the fundamental input is ``d[n] = a - b``, both 17 bits.
- A core reset clears the pending state. The line buffer's contents survive it but are not used until a new first line is stored.

Band filters
============

Each band has a delay line of ``TAPS`` input samples, which is cleared when a paired second line starts. Write ``x[n]`` for the band's input (``s`` or ``d``), with ``x[n] = 0`` for ``n < 0``. When a paired second line of length ``L`` closes, one zero sample ``x[L] = 0`` is pushed in the slot two cycles after its last sample.

The harmonic band produces a word for every even ``n`` and the fundamental band for every odd ``n``, for ``n`` from 0 to ``L`` inclusive, so each line gives ``L + 1`` words and every sample lies in at least one word of each band. The word for newest sample ``n`` uses the band's active coefficient set ``h[0..TAPS-1]`` with ``h[TAPS-1-k] = conj(h[k])``, stored as ``H`` complex words. For ``k`` in ``0..H-1``:

- ``p[k] = x[n-k] + x[n-TAPS+1+k]`` and ``q[k] = x[n-k] - x[n-TAPS+1+k]`` (18 bits)
- ``I = sat16((sum of Re(h[k]) * p[k] + 32768) >>> 16)``
- ``Q = sat16((sum of Im(h[k]) * q[k] + 32768) >>> 16)``

The sums are exact (no intermediate rounding). The word is on ``iq_data`` as ``{I, Q}`` with ``iq_valid`` at 1 and ``iq_band`` giving the band, in cycle ``c + 13``, where ``c`` is the cycle in which sample ``n`` was on ``rf_data``. For the pushed zero, ``c`` is the cycle two after the last sample. ``iq_line_start`` is 1 on the word ``n = 0``. Output latency is therefore 13 cycles to the sample's own band and 15 to the other band.

Coefficient sets and swaps
--------------------------

Each band has an active set, which the multipliers use, and a shadow set, which library reads fill, with a shadow-complete flag. All three are 0 after a core reset. A read burst writes the shadow words ``k = 0..H-1`` in order, one a cycle, and the last write sets the flag.

- A zone boundary of a band is its first sample in a zone (see below), which includes the line's first sample of that band. At a zone boundary with newest sample ``m``, on ``rf_data`` in cycle ``c``, the active set takes the shadow set at edge ``c + 5`` if the flag is set before that edge. The swap clears the flag. Without the flag the active set is kept.
- The pushed zero is never a boundary, so its word uses the set of the line's last word of that band.
- The words of one band between two swaps all use the same set.

Zones and the downshift estimate
================================

The zone length ``Z`` (16 to 128 input samples, any value) is taken from ``ZONE`` when a paired second line starts and holds for that line. Zone ``j`` holds depths ``jZ`` to ``jZ+Z-1``. A band's zone holds the band's samples whose depth lies in it. So sample ``n`` is a boundary of its band when ``n mod Z < 2``, and is the last of its band's zone when ``n mod Z >= Z - 2``.

Autocorrelation
---------------

For each band sample ``m`` of a paired line (the pushed zero excluded), with ``z[m] = I + jQ`` of its word and ``z[m-2]`` the previous word of the same band in the same line (0 for the band's first word of the line):

- ``P[m] = z[m] * conj(z[m-2])``, that is ``Re P = I[m] I[m-2] + Q[m] Q[m-2]`` and ``Im P = Q[m] I[m-2] - I[m] Q[m-2]``
- ``R1`` of a band zone is the exact sum of ``P[m]`` over the zone's band samples, as two 40-bit values.

A band zone ends at its last band sample ``m`` when that sample is a real sample of the line. A zone that the line closes before its last band sample arrives gives no estimate, and its partial sum is discarded. The zone end is at edge ``c + 13`` (``c`` the cycle of sample ``m``).

Estimate
--------

At each zone end the band computes, in this order:

1. Quiet test. ``M = max(|Re R1|, |Im R1|)``. The zone is quiet when ``M < 2^FLOOR``.
2. Normalization. With ``e`` the bit position of the most significant 1 of ``M``, ``X = Re R1 >>> (e-14)`` and ``Y = Im R1 >>> (e-14)`` when ``e >= 14``, else ``X = Re R1 << (14-e)`` and ``Y = Im R1 << (14-e)``. ``X`` and ``Y`` fit 16 bits.
3. Angle. A 12-step CORDIC in vectoring mode with 18-bit ``x, y`` and a 16-bit angle ``a`` (65536 = one turn). Start with ``x = X, y = Y, a = 0``, or ``x = -X, y = -Y, a = 32768`` when ``X < 0``. For ``i = 0..11``: when ``y >= 0``, ``x, y, a = x + (y >>> i), y - (x >>> i), a + T[i]``, else ``x, y, a = x - (y >>> i), y + (x >>> i), a - T[i]``, where ``T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5``. The angle is ``A = ((a + 8) >>> 4) mod 4096``. All angle arithmetic is modulo 65536.
4. Raw estimate. ``E = (CENTER - A) mod 4096``, read as a signed 12-bit number.
5. Smoothing. ``S`` is a 16-bit signed value with 4 fraction bits. ``Sp`` is ``S`` after the band's previous zone of the same line, or ``START_EST * 16`` for the line's zone 0. For a quiet zone ``S = Sp``. Otherwise ``S = Sp + (((E * 16) - Sp) >>> SHIFT)``, computed in 17 bits.
6. Output. ``ds_data = S >>> 4`` (12 bits), with ``ds_valid`` at 1 and ``ds_band`` giving the band, in cycle ``c + 24``.
7. Set index. For a quiet zone the band's set index is kept. Otherwise ``D = (S >>> 4) - SET_BASE`` (13 bits), and the index is 0 when ``D < 0``, else ``min(D >>> SET_SHIFT, 63)``.
8. Library read. When the zone is not quiet and the band's retune enable is 1 at the time, the band reads set ``index`` from its library (words ``16 * index + k``). The burst writes the shadow words at edges ``c + 27`` to ``c + 26 + H``, so the flag is set ``13 + H`` cycles after the zone end (21 at 16 taps).

With samples every second cycle and ``Z >= 16``, a zone's set is active from the first word of the zone after next, at every zone size.

Start of a pair
---------------

When a first line starts (its first sample in cycle ``f``), each band's set index is set to ``START_SET`` at edge ``f + 1``, and the shadow-complete flag is cleared. A burst of that band that is running or waiting is abandoned. When the band's retune enable is 1, the band reads ``START_SET`` at once, writing the shadow at edges ``f + 5`` to ``f + 4 + H``. Where a ring access to the band's library takes the port in cycle ``f + 1`` (see Where requests meet), the read starts one cycle later and writes the shadow at edges ``f + 6`` to ``f + 5 + H``. So the start set is active for the whole next second line when the first line holds at least ``H/2`` samples (``H/2 + 1`` after such a ring access) and the second line follows without a gap. After a shorter first line it is swapped in at the first boundary that finds it complete. Zone estimates still in progress when a first line starts are completed and output, and update the set index, but they read nothing from the library. Where such an estimate writes the set index on edge ``f + 1`` itself, the order is free: either index may stand in ``HSTATE`` or ``FSTATE``, and neither changes which sets are read, since the start set is read from ``START_SET``.

Register ring
=============

The chip's blocks form a ring. Each block passes every byte from ``ring_in_data`` to ``ring_out_data`` one ``ring_clk`` cycle later, with ``ring_out_valid`` a copy of ``ring_in_valid`` one cycle later, changing only the bytes named below. While ``ring_rst_n`` holds the ring logic in reset, ``ring_out_valid`` and ``ring_out_data`` are 0.

Frames
------

A frame is eight bytes with ``ring_in_valid`` at 1 in eight consecutive cycles. Frames may follow each other without a gap. A cycle with ``ring_in_valid`` at 0 ends a frame in progress. A partial frame is forwarded, with its header changed as for a whole frame, but has no effect. While ``ring_out_valid`` is 0, ``ring_out_data`` is not defined, except in reset.

==== ================= =============================================================
Byte Field             Content
==== ================= =============================================================
0    header            [7:6] op (01 write, 10 read, 00 and 11 no operation), [5] taken, [4] 0, [3:0] hop count
1    address high      Register word address [15:8]
2    address low       Register word address [7:0]
3-6  data              32-bit data, most significant byte first
7    status            Sent as 0; set by the target block
==== ================= =============================================================

- A block forwards a frame with taken at 1 unchanged.
- With taken at 0 and a hop count above 0, the block decrements the hop count.
- With taken at 0, a hop count of 0 and op write or read, the block is the target. It sets taken, and sets the status byte as below. A no-operation frame with hop count 0 passes unchanged.

=========== ============================================================================================
Status      Meaning
=========== ============================================================================================
0x00        No block took the frame
0x01        Accepted: the access is launched
0x02        Refused, busy: an earlier access of this block was still in progress at byte 3 or byte 7
0x03        Refused, core in reset
=========== ============================================================================================

- A write frame that is accepted writes its data to its address in the core.
- A read frame that is accepted starts a read of its address. Its data bytes carry the block's read-hold register, which is the result of the last read that completed. So a host reads an address with two read frames, and takes the data of the second.
- The data bytes of every read frame for this block carry the read-hold register, whatever its status and also in a partial frame. Each byte carries the register as it stands when the byte passes, so while a read completes, a byte of a later frame may still show the value from before that read. The host must not use the data of a refused read. A write frame passes its data bytes unchanged, whatever its status.
- An access is in progress from its status byte until the core's acknowledge has crossed back, at most 5 ``clk`` and 5 ``ring_clk`` cycles for a register, and up to ``H + 5`` ``clk`` cycles more for a library word. A host that gets status 2 or 3 sends the frame again.
- Addresses that no register or library holds read as 0 and ignore writes, and the frame is accepted.

Registers
---------

Each register is written at the access edge of its frame (see Access timing). The last column gives when a written value is first used, with ``c`` the cycle of a paired second line's first sample, ``f`` that of a first line's first sample and ``E`` the zone end of the band.

.. list-table::
   :header-rows: 1
   :widths: 12 10 7 37 11 23

   * - Address
     - Name
     - Access
     - Fields
     - Reset
     - A write is used
   * - 0x0000
     - ID
     - RO
     - [31:16] 0x4853, [15:8] 0x01, [7:0] TAPS
     - 0x48530110 at 16 taps
     - never (ignored)
   * - 0x0001
     - CTRL
     - RW
     - [0] HRETUNE harmonic retune enable, [1] FRETUNE fundamental retune enable
     - 0
     - by a start-set read if ``w <= f``, by a zone's library read if ``w <= E + 9``
   * - 0x0002
     - ZONE
     - RW
     - [7:0] Z. A written value below 16 is stored as 16, and above 128 as 128
     - 0x40
     - by a paired second line if ``w <= c``
   * - 0x0003
     - SMOOTH
     - RW
     - [2:0] SHIFT, [12:8] FLOOR
     - 0x0802
     - FLOOR if ``w <= E + 1``, SHIFT if ``w <= E + 8``
   * - 0x0004
     - STATUS
     - W1C
     - [0] UNPAIRED_SECOND, [1] UNPAIRED_FIRST, [2] OUT_OF_SLOT, [3] ORPHAN, [4] LONG_LINE, [5] SHORT_FIRST
     - 0
     - clears at ``w`` the bits set before ``w``
   * - 0x0010
     - HCENTER
     - RW
     - [11:0] CENTER of the harmonic band
     - 0
     - if ``w <= E + 8``
   * - 0x0011
     - HSTART
     - RW
     - [11:0] START_EST (signed), [21:16] START_SET
     - 0
     - START_SET if ``w <= f``, START_EST by zone 0 if ``w <= E + 8``
   * - 0x0012
     - HMAP
     - RW
     - [11:0] SET_BASE (signed), [18:16] SET_SHIFT
     - 0
     - if ``w <= E + 9``
   * - 0x0013
     - HSTATE
     - RO
     - [11:0] latest ``S >>> 4``, [21:16] set index, [24] shadow complete
     - 0
     - never (ignored)
   * - 0x0020
     - FCENTER
     - RW
     - [11:0] CENTER of the fundamental band
     - 0
     - if ``w <= E + 8``
   * - 0x0021
     - FSTART
     - RW
     - [11:0] START_EST (signed), [21:16] START_SET
     - 0
     - START_SET if ``w <= f``, START_EST by zone 0 if ``w <= E + 8``
   * - 0x0022
     - FMAP
     - RW
     - [11:0] SET_BASE (signed), [18:16] SET_SHIFT
     - 0
     - if ``w <= E + 9``
   * - 0x0023
     - FSTATE
     - RO
     - [11:0] latest ``S >>> 4``, [21:16] set index, [24] shadow complete
     - 0
     - never (ignored)
   * - 0x1000 to 0x13FF
     - HLIB
     - RW
     - Harmonic library word ``16 s + k``: [15:0] Re(h[k]), [31:16] Im(h[k]) of set ``s``
     - not reset
     - by the bursts that read the word after ``w``
   * - 0x2000 to 0x23FF
     - FLIB
     - RW
     - Fundamental library, the same layout
     - not reset
     - by the bursts that read the word after ``w``

Reserved bits read 0, and writes to them are ignored. Writes to read-only registers are ignored. A write of 1 to a ``STATUS`` bit clears it, and a bit that is set on the access edge of that write stays set. Library words ``k >= H`` of a set are stored but not used. The library write's access edge comes after any burst that runs when it arrives, unless a first line abandons that burst (see below).

Access timing
-------------

An accepted access is performed in the core at one ``clk`` edge, its access edge ``w``. A write loads the register at edge ``w``. A read returns the value that the register holds in the cycle that ends at edge ``w``, and that value goes into the read-hold register. Where the core uses a register on an edge, it takes the value of the cycle that ends there, so a write is used from edge ``w + 1`` on. The access edge follows the status byte by a few cycles of both clocks, and only these rules, not that delay, are specified.

The uses of the configuration fields lie at fixed edges after their events, which gives the limits in the register table:

- ``ZONE`` at edge ``c + 1`` of the paired second line's first sample.
- ``START_SET`` and the retune enable of the start-set read at edge ``f + 1``.
- ``FLOOR`` at edge ``E + 2`` of a zone end, in the quiet test.
- ``CENTER``, ``SHIFT`` and, for zone 0, ``START_EST`` at edge ``E + 9``, where ``S`` is loaded.
- The set index map (``SET_BASE``, ``SET_SHIFT``) and the retune enable of the zone's library read at edge ``E + 10``.

A write that comes later is used at the next event of its kind. A ``SMOOTH`` write with ``E + 2 <= w <= E + 8`` therefore gives its ``SHIFT`` to the zone ending at ``E`` and its ``FLOOR`` to the next zone of the band.

The read-only fields change at these edges: the estimate of ``HSTATE`` and ``FSTATE`` at ``E + 9``, the set index at ``E + 10`` (or at ``f + 1`` for the start set), and the shadow-complete flag at the edge that writes the last shadow word. The flag is cleared by a swap at edge ``c + 5`` of a boundary sample, or at edge ``f + 1``. An input error whose sample is on ``rf_data`` in cycle ``c`` sets its ``STATUS`` bit at edge ``c + 2``.

Where requests meet
-------------------

- Library write or read from the ring against a retune burst: a running burst, or a zone's burst that starts in the cycle in which the ring access would take the port, keeps the port, and the ring access waits until that burst ends (at most ``H`` cycles). When a first line starts, the running burst is abandoned and a ring access that is waiting or just arriving takes the port first, so the band's start-set burst starts one cycle later (Start of a pair). A set that is rewritten while its band's retune is enabled can therefore be read as a mix of old and new words. Clear the band's retune enable before rewriting a set that may be in use.
- A configuration register written in the middle of a line is used from its next use on, as Access timing gives.
- Two ring frames for this block cannot overlap, because a frame that finds an access in progress is refused.

Resets
======

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through a two-stage synchronizer in their own domain. Each must be held low for at least 8 ``ring_clk`` cycles (320 ns) with both clocks running, in test mode as well. This covers both synchronizers and the handshake between the domains.

- Core reset alone. Every ``clk`` register returns to its reset value (outputs 0, registers at their reset values, coefficient sets and flags 0, pending first line cleared). The memories keep their contents. Samples are taken from the third rising edge of ``clk`` after ``rst_n`` rises (the first in test mode). The ring keeps forwarding other blocks' frames. A frame for this block whose status byte is taken by a ``ring_clk`` edge 8 ns or more after ``rst_n`` falls at the pin is refused with status 3, and so is every later one until at most 4 ``ring_clk`` cycles after the core's reset ends. A frame whose status byte is taken less than 8 ns after the fall may be accepted, and its access is then abandoned like one in progress. An access in progress when ``rst_n`` falls is abandoned on the ring side. A library write that had already crossed may have been performed, and the host must write its libraries again after a core reset.
- Ring reset alone. The ring logic and the read-hold register are reset, frames in flight are lost, and ``ring_out_valid`` is 0. The core keeps processing undisturbed. An access whose request had reached the core before the reset is performed there, and its acknowledge is dropped. Bytes are taken from the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises (the first in test mode). The first byte taken after the reset is byte 0 of a frame, so the host leaves a cycle with ``ring_in_valid`` at 0 before its first frame.
- The handshake side of each domain is cleared by its own reset directly, and by the other domain's reset through a synchronizer and a synchronous clear, so that no register of the running domain changes on the other reset's asynchronous edge. The one exception is the ring side's core-in-reset flag, the synchronizer's two flip-flops, which ``rst_n`` clears at once so that frames are refused from the fall. The flag's release still passes the synchronizer, and the ring registers that the flag clears are cleared at the next ``ring_clk`` edge.

Test mode
=========

With ``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n`` and ``ring_rst_n`` reach the registers directly. Samples are then taken from the first rising edge of ``clk`` after ``rst_n`` rises, and ring bytes from the first rising edge of ``ring_clk`` after ``ring_rst_n`` rises. ``test_mode`` may change only while both resets are asserted, and ``scan_en`` must be 0 whenever ``test_mode`` is 0.

The clock gates take their test enable from ``scan_en``. These include the gates inside each memory wrapper (``hsp_ram_1024x32``), whose input ``test_en`` is driven from ``scan_en`` and opens the gates of the macros' clocks and of the read register. They are open while ``scan_en`` is 1, and with ``scan_en`` at 0 each gate follows its own enable, in test mode as in functional mode. In test mode with ``scan_en`` at 0 (capture), the block therefore behaves in every cycle exactly as in functional mode. This covers every output, every register including ``HSTATE`` and ``FSTATE``, the ring, the access timing and ``STATUS``. Only the reset timing above differs, and the scan outputs, which show the last flip-flop of each chain in the layout and are 0 in the RTL.

With ``scan_en`` at 1 the flip-flops shift from ``scan_in[i]`` to ``scan_out[i]``. The memories are then clocked in every cycle with selects and write enables that the shifting flip-flops drive, so the line buffer and the libraries must be written again after a scan test. Chains 0 to 6 are on ``clk`` and chain 7 on ``ring_clk``. The chains are inserted after synthesis, so in the RTL ``scan_out`` is 0.

Capture timing
--------------

In capture the tester drives ``clk`` and ``ring_clk`` at 25 MHz (40 ns) from two of its channels, with no fixed phase between them at the block's pins, so the two clocks stay asynchronous as in functional mode. Every crossing inside the block keeps its bound of one functional ``clk`` period (12.5 ns, or 10.0 ns at 100 MHz), counted from the launching register. ``test_mode`` is held at 1 for the whole test. ``scan_en`` changes between shift and capture, and the test program may pulse ``rst_n`` and ``ring_rst_n`` in capture, because test mode takes them past their synchronizers to every flip-flop of their domain.

``scan_en`` reaches the flip-flops and clock gates of both domains, and each reset reaches the flip-flops of its own domain and the in-reset flag's synchronizer of the other. The tester therefore meets the budgets of these three inputs against each clock on its own, counted from the mean clock arrival at the registers of that clock. The other ports keep the budgets of functional mode and of shift. All budgets in capture, single-cycle at 40 ns, setup and hold (recovery and removal at the reset pins):

================================= ================== ============ ============ ============= ========
Port                              Clock              Input, max   Input, min   Output, max   Load
================================= ================== ============ ============ ============= ========
``rf_*``                          ``clk``            5.0 ns       0.0 ns                     
``iq_*``, ``ds_*``                ``clk``                                      6.25 ns       20 fF
``ring_in_*``                     ``ring_clk``       18.0 ns      0.0 ns                     
``ring_out_*``                    ``ring_clk``                                 18.0 ns       30 fF
``scan_in[0:6]``, ``scan_out``    ``clk`` (chain 7:  18.0 ns      0.0 ns       18.0 ns       30 fF
                                  ``ring_clk``)
``scan_en``                       both               18.0 ns      0.0 ns                     
``rst_n``, ``ring_rst_n``         both               18.0 ns      0.0 ns                     
================================= ================== ============ ============ ============= ========

Every input is driven by a ``sky130_fd_sc_hd__buf_2`` and each clock by a ``sky130_fd_sc_hd__clkbuf_4``. The clock uncertainty is 0.375 ns for setup and 0.05 ns for hold, with the derates of the other modes. The specification's limits name only the functional and shift modes, so these rows are held by the sign-off configurations' capture entries alone.

Compact derivative
==================

The compact derivative (``hsp_compact``) is the same design built with the define ``HSP_COMPACT``, for a lower-cost chip. It has the ports, clocks, resets, modes, ring frames, register map and cycle timing of this note, with one difference in the libraries, and it is built at 16 taps only (``H = 8``).

- Each library stores 8 words a set, ``k = 0..7`` of each set ``s`` (64 sets). Library words ``16 s + k`` with ``k >= 8`` (address bit 3 set) are not stored.
- A write to an unstored word is accepted and performed like any other library write (same status byte, same access edge, same wait behind a running burst), and changes nothing: no stored word, register or output changes.
- A read of an unstored word returns 0, with the same status byte and access timing as a read of a stored word.
- Stored words behave as in the main block, at every edge. The retune bursts read only words ``k < H = 8``, so filtering, retune and every output are those of the main block with the same stored words.
- The ``ID`` register is the main block's (``0x48530110``). Software tells the derivative from the main block only by writing a library word with ``k >= 8`` and reading it back as 0.
- Test mode and scan are as above. The memory wrapper of each library is a single 512 x 32 macro with the clock gates of ``hsp_ram_1024x32`` (the macro's clock gated by its select, the read register by the pending read, both test enables from ``scan_en``). A read of an unstored word selects no macro and loads 0 into the read register.
