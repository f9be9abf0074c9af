# fails with: BENCH FAIL library_alias: 
# edits: rtl/hsp_coef_library.sv
# block: hsp
s/^      ram_addr <= lib_addr;/      ram_addr <= {lib_addr[9:4], 1'b0, lib_addr[2:0]};/
