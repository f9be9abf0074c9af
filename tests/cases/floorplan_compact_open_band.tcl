# The south pin-edge strip and the square over the ring ports' gap are taken away, and a hard and a soft
# blockage stand in the middle of the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south_top [[[$block findInst u_lbuf_ram1.u_macro_lo] getBBox] yMax]

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box yMin] == $south_top} {
        odb::dbBlockage_destroy $blockage
    }
}

set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBlockage_create $block [expr {$middle_x - 150 * $dbu}] [expr {$middle_y - 20 * $dbu}] \
    [expr {$middle_x - 110 * $dbu}] [expr {$middle_y + 20 * $dbu}]
set blockage [odb::dbBlockage_create $block [expr {$middle_x - 50 * $dbu}] [expr {$middle_y - 50 * $dbu}] \
    [expr {$middle_x + 50 * $dbu}] [expr {$middle_y + 50 * $dbu}]]
$blockage setSoft
