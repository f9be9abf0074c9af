# The hard blockage under S2 is taken away and a row is laid under S2, and the clock gap loses its soft blockage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [[$block findInst u_lbuf_ram1.u_macro_hi] getBBox]

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
        if {[$box xMax] <= [$macro xMin] && [$box yMax] <= [$macro yMax] && [$box dy] > 100 * $dbu} {
            odb::dbBlockage_destroy $blockage
        }
    } elseif {[$box xMin] <= [$macro xMin] && [$box xMax] >= [$macro xMax] && [$box yMin] < [$macro yMax] && [$box yMax] >= [$macro yMax]} {
        odb::dbBlockage_destroy $blockage
    }
}

set site [[lindex [$block getRows] 0] getSite]
set row_y [expr {[[$block getCoreArea] yMin] + 100 * [$site getHeight]}]
odb::dbRow_create $block ROW_under_S2 $site [$macro xMin] $row_y R0 HORIZONTAL [expr {[$macro dx] / [$site getWidth]}] [$site getWidth]
