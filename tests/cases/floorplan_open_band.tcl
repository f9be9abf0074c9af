# Five faults in one layout: N4's halo loses its hard blockage, a soft blockage stands in the middle of
# the band, rf_data[0] gets a met5 pin shape and a met5 strap, and chain 3 loses its first link.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set met5 [$tech findLayer met5]
set die [$block getDieArea]

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] > [$die xMax] - 20 * $dbu && [$box yMin] > 100 * $dbu && [$box yMax] < [$die yMax] - 100 * $dbu} {
        odb::dbBlockage_destroy $blockage
    }
}

set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set blockage [odb::dbBlockage_create $block [expr {$middle_x - 50 * $dbu}] [expr {$middle_y - 50 * $dbu}] \
    [expr {$middle_x + 50 * $dbu}] [expr {$middle_y + 50 * $dbu}]]
$blockage setSoft

set bterm [$block findBTerm {rf_data[0]}]
set pin [lindex [$bterm getBPins] 0]
set shape [$pin getBBox]
odb::dbBox_create $pin $met5 [$shape xMin] [$shape yMin] [expr {[$shape xMin] + 2 * $dbu}] [expr {[$shape yMin] + 2 * $dbu}]
set swire [odb::dbSWire_create [$bterm getNet] ROUTED]
odb::dbSBox_create $swire $met5 [$shape xMin] [$shape yMin] [expr {[$shape xMin] + 20 * $dbu}] [expr {[$shape yMin] + 2 * $dbu}] STRIPE

foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm disconnect }
}
