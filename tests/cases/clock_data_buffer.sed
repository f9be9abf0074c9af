# deliberate test bug: one clock tree buffer becomes a data buffer
0,/sky130_fd_sc_hd__clkbuf_16 /s//sky130_fd_sc_hd__buf_16 /
