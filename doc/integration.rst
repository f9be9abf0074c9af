=================
Integration notes
=================

These notes are for the chip team that places four copies of ``hsp``, one per receive line. The ports, the register ring's frame format and the register map are specified in the interface specification (*HSP interface and behaviour*, sections Ports, Register ring and Registers). The floorplan and the budgets are in the design plan.

Views
=====

``make handoff`` writes every view from the final layout into ``build/handoff/``:

=========================== ==========================================================
File                        Content
=========================== ==========================================================
``hsp.gds``                 layout, macros included
``hsp.lef``                 abstract: pins, supply on met5, the whole outline obstructed up to met5
``hsp.v``                   final netlist with the stitched scan chains
``hsp.def``                 final placement and routing
``hsp_CORNER.lib``          timing view, one for each of ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
``hsp_CORNER.spef``         parasitics from the kit's rules (max, nominal, min)
``hsp_func.sdc``            constraints of the functional mode
``hsp_shift.sdc``           constraints of the scan shift mode
=========================== ==========================================================

Each timing view is written in a session of its own with one corner loaded, from the block's SDC without its driving cells. The SRAM macros have only a typical Liberty view, so the slow and fast views rest on the derate of the plan (section Memories) and are estimates.

Port note from IHP SG13G2
=========================

The RTL is shared between the kits. Only the wrappers in ``rtl/sky130/`` and ``rtl/ihp/`` differ.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - IHP SG13G2
     - sky130hd
   * - ``hsp_ram_1024x32``
     - one ``RM_IHPSG13_1P_1024x32_c2_bm_bist``, BIST tied off, ``A_DLY`` high
     - two ``sky130_sram_2kbyte_1rw1r_32x512_8`` selected by address bit 9, port 0 reads and writes, port 1 tied inactive (``csb1`` high, ``addr1`` zero)
   * - ``hsp_clock_gate``
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_2``
   * - ``hsp_sync``
     - two SG13G2 flops
     - two sky130_fd_sc_hd flops
   * - ``hsp_reset_sync``
     - two flops and a test bypass
     - two flops and a test bypass
   * - clock tree
     - IHP clock buffers
     - ``sky130_fd_sc_hd__clkbuf_*`` and ``clkinv_*`` only

Read data is registered in the wrapper on both kits and is available one cycle after the address edge. On sky130 the macro drives its data after the falling edge, so the read register captures half a cycle after the macro's output.

Placing the block
=================

- RF enters on the west edge and the I/Q stream and estimates leave on the east edge, within the height of the central band. The clocks, resets, ring and scan pins are on the south edge in the gaps between the macros, with ``clk`` in the middle gap.
- The block's supply is fed at the west and east ends of its met5 straps. The chip grid must join there. The requirement's 2% static drop per rail is shared out as 1% for the block and 1% for the chip's grid from the bumps to those strap ends.
- Signals stay on met1 to met4 inside the block, and met5 carries its power straps.
- The block's clock insertion delay is at most 3.5 ns at the slow corner, and its port budgets count from the mean clock arrival at its registers.
- The ring passes every byte through with one ``ring_clk`` cycle of latency. Each copy is addressed by its hop count.
