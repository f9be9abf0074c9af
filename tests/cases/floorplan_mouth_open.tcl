# The square over the mouth of the ring ports' gap loses its soft blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round($::env(HSP_MOUTH_KEEPOUT) * $dbu)}]

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box dy] == $depth && [$box dx] != $depth} {
        odb::dbBlockage_destroy $blockage
    }
}
