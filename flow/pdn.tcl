# SUPPLY NETS
# Cells and SRAMs share one supply, so the macros' vccd1 and vssd1 join VPWR and VGND.
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# MET5 PITCH
# A turned macro's met4 ring sides run west to east. The ground straps are set in line with the lower
# ground side of the turned macros, and the pitch puts a supply strap on each upper supply side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met5_pitch $::env(HSP_MET5_PITCH)
set ground_sides {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
    set master [$inst getMaster]
    set width [$master getWidth]
    foreach mpin [[$master findMTerm vssd1] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "met4" || [$shape getDY] < [$shape getDX]} continue
            set along [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
            if {[$inst getOrient] in {MYR90 R270}} { set along [expr {$width - $along}] }
            lappend ground_sides [expr {([lindex [$inst getLocation] 1] + $along) / double($dbu)}]
        }
    }
}
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
if {[llength $ground_sides] > 0} {
    set met5_offset [expr {fmod([tcl::mathfunc::min {*}$ground_sides] - $core_bottom, $met5_pitch)}]
} elseif {[info exists ::env(HSP_MET5_OFFSET)]} {
    # With flat macros alone every met4 ring side runs south to north, and any offset crosses it.
    set met5_offset $::env(HSP_MET5_OFFSET)
} else {
    error "no turned macro found to set the met5 straps by, and no HSP_MET5_OFFSET"
}
puts "met5 straps at pitch $met5_pitch, ground offset $met5_offset, turned macro ground sides at [lsort -real $ground_sides]"

# CORE GRID
# met4 straps stop at the macros' halos. met5 straps run west to east over the whole die and end in
# pins on both edges, where the chip's grid feeds the block.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch $::env(HSP_MET4_PITCH) -offset [expr {$::env(HSP_MET4_PITCH) / 2.0}]
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch $met5_pitch -offset $met5_offset -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM GRID
# Each macro's met4 ring is joined to the met5 straps that cross it.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
