/^ *sky130_fd_sc_hd__[a-z0-9_]* \\u_ring\.read_hold\[5\][$ ]/,/;/ s/\.SCD([^)]*)/.SCD(1'b0)/
