# A stray exception drops the hold checks on the data inputs of one SRAM
set_false_path -hold -to [get_pins {u_flib_ram.u_macro_lo/din0[*]}]
