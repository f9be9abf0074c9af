# INPUTS
set out $env(HSP_OUT)
set corner $env(HSP_CORNER)
set cell $env(HSP_CELL)

read_db $env(HSP_DB)

# ABSTRACT AND NETLIST
# Written once, from the typical session.
if {$corner eq "tt_025C_1v80"} {
    write_abstract_lef -bloat_occupied_layers $out/$cell.lef
    write_verilog $out/$cell.v
    write_def $out/$cell.def
}

# PARASITICS
array set rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set rcx $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules($corner).calibre
extract_parasitics -ext_model_file $rcx
write_spef $out/${cell}_$corner.spef
