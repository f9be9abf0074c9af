/^ *sky130_fd_sc_hd__[a-z0-9_]* \\u_output\.ds_valid[$ ]/,/;/ {
  s/\.D([^)]*)/.D(ds_valid)/
  s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
}
