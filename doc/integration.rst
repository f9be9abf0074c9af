=====================
HSP integration notes
=====================

The chip holds four copies of ``hsp``, one per receive line. Each copy is a hard block with RF entering on its west edge, the I/Q stream and estimates leaving on its east edge, and its clocks, resets, register ring and scan pins on its south edge. These notes give what the chip team needs to place the copies, feed them and time them. The ports, the ring's frames and the registers are specified in *HSP interface and behaviour*, and the floorplan is derived in *HSP design plan*.

Views
=====

``make handoff`` writes every view from the final layout, and ``make views`` releases the abstract and the three timing models into ``views/``. The abstract and the models are what the chip reads, and the rest is for timing and sign-off at the chip level.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner
   * - ``hsp.lef``
     - abstract: outline, signal pins, supply straps on met5, the whole outline obstructed from the wells to met5 (released)
     - all
   * - ``hsp_ss_100C_1v60.lib``
     - timing model of the functional mode: port checks, clock-to-output arcs, clock tree paths, pin loads and limits (released)
     - ss_100C_1v60
   * - ``hsp_tt_025C_1v80.lib``
     - timing model, as above (released)
     - tt_025C_1v80
   * - ``hsp_ff_n40C_1v95.lib``
     - timing model, as above (released)
     - ff_n40C_1v95
   * - ``hsp_func_CORNER.sdc``, ``hsp_shift_CORNER.sdc``
     - constraints of each mode, with the port delays resolved to numbers from the clock edge at the block's clock port
     - each
   * - ``hsp_CORNER.spef``
     - parasitics of the block's own nets, from the kit's extraction rules (max, nominal and min RC)
     - each
   * - ``hsp.gds``
     - layout, macros included
     - all
   * - ``hsp.v``
     - final netlist with the stitched scan chains
     - all
   * - ``hsp.def``
     - final placement and routing
     - all

Timing models
-------------

How the models are written and how closely they follow the block's flat timing will be described here.

Placing the block
=================

Pins and keep-outs
------------------

The abstract obstructs the whole outline on every layer up to met5, so the chip neither routes over a copy nor places cells on it. Every pin touches the outline on its routing track, so a copy whose origin lies on a whole number of track pitches of the pin layers (0.46 um in x for met2, 0.68 um in y for met3) keeps all its pins on the chip's tracks. We place the copies unturned.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Region
   * - west
     - ``rf_*``
     - met3
     - within the narrowed west end of the central logic band
   * - east
     - ``iq_*``, ``ds_*``
     - met3
     - within the narrowed east end of the central logic band
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, scan chains 0 to 6
     - met2
     - the middle gap of the south macro row
   * - south
     - ``ring_*``, scan chain 7
     - met2
     - the eastern gap of the south macro row

The exact pin positions are those of ``hsp.lef``. They will move with the new floorplan, but not to another edge.

Each copy needs routing room on three sides: a strip on the west and east for the RF and output wires and the supply joins, and a channel under its south edge for the clocks, resets, test pins and the ring. Where copies are stacked, the channel under one copy lies along the north edge of the next, which has no pins.

Supply
------

The block's supply straps run on met5 from the west edge to the east edge over the whole outline, and each strap is fed at both of its ends. The chip's grid must join every strap at its west and east ends, and these joins are the sources of the block's drop analysis. The requirement allows 2% static drop per rail from the bumps to the cells, and we share it out as 1% for the block, from its strap ends to its cells, and 1% for the chip's grid from the bumps to those strap ends. The two drops add, so the chip's grid must keep to its 1% at the strap ends of every copy.

.. list-table::
   :header-rows: 1

   * - Supply
     - Layer
     - Strap ends
     - Positions
   * - ``VPWR``
     - met5
     - west edge (x = 0) and east edge
     - ``hsp.lef``, pin ``VPWR``, the met5 shapes of its port
   * - ``VGND``
     - met5
     - west edge (x = 0) and east edge
     - ``hsp.lef``, pin ``VGND``, the met5 shapes of its port

The integration check prints the number, width and span of the straps that it finds in the abstract.

Clocks and port budgets
-----------------------

The clock insertion delay inside a copy is at most 3.5 ns at the slow corner, from its ``clk`` pin to its registers, and the chip's clock tree must allow for it. The timing models give the earliest and the latest arrival at the block's registers as their minimum and maximum clock tree paths. At the slow corner, with a ``sky130_fd_sc_hd__clkbuf_4`` at the pin, these are 2.75 ns and 2.88 ns for ``clk`` in the released views.

Every port budget counts from the mean clock arrival at the block's registers, not from the clock pin. An input budget is the time after that arrival at which the data reaches the copy's pin, and an output budget is the time before the next arrival that the chip takes after the copy's pin. Minimum delays are 0 ns. The block was closed with each data input driven by ``sky130_fd_sc_hd__buf_2``, each clock by ``clkbuf_4``, and each output loaded with 20 fF on the east edge and 30 fF on the south edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``rf_*``
     - ``clk``
     - 5.0 ns
     -
   * - ``iq_*``, ``ds_*``
     - ``clk``
     -
     - 6.25 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 18 ns
     - 18 ns
   * - ``scan_in``, ``scan_out`` (shift mode)
     - both
     - 18 ns
     - 18 ns

The resets are asserted asynchronously and released through the block's own synchronizers. The block's SDC bounds their paths to one ``clk`` period (12.5 ns).

The ring passes every byte through each copy with one ``ring_clk`` cycle of latency, and each copy is addressed by its hop count. A copy's ``ring_out_*`` may drive the next copy's ``ring_in_*`` directly, and the link is then timed by the models on both sides.

Figures at the slow and fast corners that involve the SRAM macros, such as the arrival at their clock pins inside the insertion delay, rest on the derate of their typical-only view and are estimates.

Integration check
=================

``make integration-check`` builds a test top from the views and checks that a chip can reach and time the block. The views' folder is ``INTEGRATION_VIEWS`` (default ``build/handoff``). Every size and pin is read from the abstract, so the check follows a new outline without edits.

- Four copies stand in one column, unturned, with a 40 um strip on the west and east and a 50 um channel under each copy.
- Each west and east pin faces a top port at the die's edge on the same track. Each south input is driven by a cell right under it in the channel, of the type that the block's SDC names as its driver, and that cell is fed from a port. The ring runs from copy 0 to copy 3, each copy's ring output driving the next copy's ring input.
- The router routes every net on met1 to met4.
- The top is timed with the models at ss_100C_1v60 and ff_n40C_1v95, with parasitics extracted from the routed top. Clocks, test pins, drivers, loads and the port budgets are read from the block's functional SDC and set at each copy's pins. Each budget is counted from the earliest or the latest inner arrival, whichever makes its check harder, because the models do not give the mean.

It passes when every copy pin lies on its track, the router leaves no violation, every copy pin and every port is reached by its net, both supplies have met5 straps across the block, and every budgeted pin of every copy is timed and meets its setup and hold budget at both corners. ``make integration-check-selftest`` passes only when the check fails on an abstract with ``rf_valid`` moved 0.17 um off its track, and on a slow model whose ``rf_valid`` setup grew by 8 ns.

The check passes on the released views (2575.84 x 1317.92 um), and it passed on the views of the signed-off 2930.2 x 1156.0 um layout before them. The figures below are of the released views.

.. list-table::
   :header-rows: 1

   * - Check
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Worst setup at a budget
     - +2.772 ns (``iq_data``)
     - +4.879 ns (``iq_data``)
   * - Worst hold at a budget
     - +0.824 ns (``ring_in_data``)
     - +0.070 ns (``ring_in_data``)
   * - Ring link setup, worst
     - +30.143 ns
     - +36.783 ns
   * - Ring link hold, worst
     - +3.665 ns
     - +1.146 ns
   * - Pins on track
     - 432 of 432
     -
   * - Router violations
     - 0
     -
   * - Pins and ports reached by their nets
     - 940 of 940
     -

The thinnest hold is at ``ring_in_data[0]`` of copy 3 at the fast corner. Its wire from copy 2 is over 2 mm long and brings a slew of 1.29 ns, at which the model asks for a longer hold. The earliest inner arrival can be that of an SRAM clock pin, so the margins at both corners rest on the SRAM derate too and are estimates.

The check leaves out the following.

- Antenna ratios of the top's nets are not judged. In the test top the router left three of the long ring links over the antenna ratio, since there are no rows beside them for diodes. A chip that chains the copies directly should put a repeater on each ring link, which also shortens the slew above.
- The scan budgets belong to shift mode, and the models are written for the functional mode only, so scan timing at the copies' pins is not checked.
- The chip's clock tree, power grid and drop are not built. The clocks reach the copies through the feed cells alone.

Port note from IHP SG13G2
=========================

The RTL is shared between the kits, and only the wrappers in ``rtl/sky130/`` and ``rtl/ihp/`` differ. The IHP reference build ends at synthesis, while the sky130 build is the signed-off layout of run 005 (2930.2 x 1156.0 um). The counts below are taken from the IHP reference netlist and from the final netlist of that layout, and the clock networks were traced from the ``clk`` and ``ring_clk`` ports through buffers, inverters and clock gates to the register clock pins.

.. list-table::
   :header-rows: 1

   * - Function
     - IHP SG13G2
     - sky130hd
   * - RAM macro (``hsp_ram_1024x32``)
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``, one per wrapper (4), BIST tied off, ``A_DLY`` high
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, two per wrapper selected by address bit 9 (8), port 1 held deselected
   * - Clock gate (``hsp_clock_gate``)
     - ``sg13g2_slgcp_1`` (43)
     - ``sky130_fd_sc_hd__sdlclkp_2`` in the wrapper. The layout copies and sizes the gates to ``sdlclkp_1`` (10), ``sdlclkp_2`` (18) and ``sdlclkp_4`` (72)
   * - Synchronizer flops (``hsp_sync``, 4 instances, 8 flops)
     - ``sg13g2_dfrbpq_1``
     - ``sky130_fd_sc_hd__sdfrtp_1``, the scan flop swapped in after the floorplan
   * - Reset-synchronizer flops (``hsp_reset_sync``, 2 instances, 4 flops)
     - ``sg13g2_dfrbpq_1``
     - ``sky130_fd_sc_hd__sdfrtp_1``
   * - Reset-synchronizer test bypass
     - ``sg13g2_mux2_1``, ``sg13g2_mux2_2``
     - ``sky130_fd_sc_hd__mux2_4``
   * - Clock buffers
     - none, since the build has no clock tree
     - ``sky130_fd_sc_hd__clkbuf_16`` (268) and ``clkbuf_8`` (387)
   * - Clock inverters
     - none
     - none

Read data is registered in the wrapper on both kits and is available one cycle after the address edge. On sky130 the macro drives its data after the falling edge, so the read register captures half a cycle after the macro's output. The IHP build's 5,950 registers are all ``sg13g2_dfrbpq_1`` but one ``sg13g2_dfrbpq_2``, and the sky130 layout's are scan flops throughout.
