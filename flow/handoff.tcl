# INPUTS
set out $env(HSP_OUT)
set platform $env(HSP_PLATFORM)
set corner $env(HSP_CORNER)
set sram $platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8

read_db $env(HSP_DB)

# ABSTRACT AND NETLIST
# Written once, from the typical session.
if {$corner eq "tt_025C_1v80"} {
    write_abstract_lef -bloat_occupied_layers $out/hsp.lef
    write_verilog $out/hsp.v
    write_def $out/hsp.def
}

# CORNER
# One corner a session, so that each view keeps its own clock-to-output.
array set roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
array set rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set ::SIGNOFF_ROLE $roles($corner)
set ::SIGNOFF_CORNER $corner
read_liberty $platform/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram.lib

# PARASITICS
set rcx $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules($corner).calibre
extract_parasitics -ext_model_file $rcx
write_spef $out/hsp_$corner.spef
read_spef $out/hsp_$corner.spef

# TIMING VIEW
# The view is written from the block's SDC without its driving cells, because the
# timing model would otherwise add the port driver's delay to every arc.
set ::clock_tree_built 1
read_sdc $env(HSP_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name hsp_$corner -cell_name hsp $out/hsp_$corner.lib
