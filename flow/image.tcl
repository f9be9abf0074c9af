read_lef $env(HSP_PLATFORM)/lef/sky130_fd_sc_hd.tlef
read_lef $env(HSP_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
read_lef $env(HSP_PLATFORM)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $env(HSP_DEF)

# Microns per pixel
set resolution 1.5
if {[info exists env(HSP_RESOLUTION)]} {
    set resolution $env(HSP_RESOLUTION)
}
save_image -resolution $resolution $env(HSP_IMAGE)
