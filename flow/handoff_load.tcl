# NETLIST AND PARASITICS
# Timing sessions on the hand-off netlist read the cell and macro LEF as well, so that the SRAMs
# count as macros for the mean clock arrival.
set platform $env(HSP_PLATFORM)
set corner $env(HSP_CORNER)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_liberty $platform/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_verilog $env(HSP_NETLIST)
link_design $env(HSP_CELL)
read_spef $env(HSP_SPEF)

# SIGN-OFF ROLE
# The project SDCs pick the SRAM derates by the role that sign-off gives each corner. HSP_ROLE
# gives another, for the views with the SRAM at its typical derates.
array set roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
set ::SIGNOFF_ROLE $roles($corner)
if {[info exists env(HSP_ROLE)]} {
    set ::SIGNOFF_ROLE $env(HSP_ROLE)
}
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
