=====================================
Run 001: first route and sign-off
=====================================

The flow was taken past global placement for the first time: clock tree, routing on met1 to met4,
antenna repair with a 30% margin, metal fill and GDS. The SRAM derate of the plan went into both
SDCs at the same time. Routing took 15 s and the whole flow about a minute, and the router ended
with no violation. The full sign-off run took 16 minutes.

Timing closed at both corners in both modes. Three faults of the layout were found, two by
sign-off and one by our own clock check.

- The tree reached the registers 3.56 ns after the clock port on average at ss (our check read
  3.75 ns at the latest register, late derate included), over the 3.5 ns that the neighboring
  blocks assume. The tree was 11 levels deep. Six clock gates (the delay lines and pre-adders of
  both filters and both CORDICs) each clocked 260 to 290 registers spread over 800 um of the band,
  and the tree needed three more levels behind them. Every other branch was padded to match.
- ``placement``: two tie cells of the SRAMs' port 1 sat in 6.4 um row stubs at the ends of the
  band's top row, which the macros' halo had cut and which held no tap.
- ``electrical``: nine scan ports met logic without a buffer. Port buffering runs before the
  chains are stitched, while ``scan_in`` is held by case analysis and ``scan_out`` is still a tie.

Lines from the report::

    FAIL  placement    3 of 4 items passed, 86 s
            fail taps: 2 cells lie on a well with no tap cell (LEF class CORE WELLTAP): u_hlib_ram.u_macro_hi_38 at (2923.3, 726.24), u_lbuf_ram0.u_macro_lo_70 at (5.06, 726.24)
    FAIL  electrical   18 of 19 items passed, 132 s
            fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[1], scan_in[7], scan_out[0], scan_out[1], scan_out[2] and 4 more
    FAIL insertion: clk latest 3.745 ns at u_regs.cfg_f_start_set[5]$_DFFE_PP0P_/CLK, mean 3.509 ns over 5800 flops, at most 3.5 ns

The bench, coverage, mutants and gatesim checks failed on the RTL and bench themselves (the
zones, resets, quiet, ring and pairs tests), and gatesim failed alike on the synthesized and the
final netlist. They are not faults of the layout. The ``record`` check failed because no run had
been recorded yet.

========================= ============ =====================
Figure                    Run 001      Limit
========================= ============ =====================
setup slack, func ss      0.399 ns     0
hold slack, ff            0.136 ns     0
mean clock arrival, ss    3.564 ns     3.5 ns (own check)
port skew                 0.041 ns     0.3 ns
static IR drop            0.21%        1% (own share)
router violations         0            0
DRC markers               0            0
========================= ============ =====================

The fixes are in run 002.
