0,/sky130_fd_sc_hd__and2_1 /s//sky130_fd_sc_hd__and2_0 /
