# INPUTS
set platform $env(HSP_PLATFORM)
set corner $env(HSP_CORNER)
set cell $env(HSP_CELL)

read_db $env(HSP_DB)
read_liberty $platform/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_spef $env(HSP_SPEF)

# TIMING VIEW
# One corner a session, so that each view keeps its own clock-to-output. The constraints are the
# hand-off ones of the view's mode without their driving cells, because the view would otherwise
# add the port driver's delay to every arc.
read_sdc $env(HSP_SDC)
write_timing_model -library_name $env(HSP_LIBRARY) -cell_name $cell $env(HSP_VIEW)
