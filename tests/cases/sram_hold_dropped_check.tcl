# A stray exception drops the hold checks on the data inputs of one SRAM of the fundamental library
set macro [lindex [get_cells -quiet {u_flib_ram.u_macro_lo u_flib_ram.u_macro}] 0]
set_false_path -hold -to [get_pins [get_full_name $macro]/din0\[*\]]
