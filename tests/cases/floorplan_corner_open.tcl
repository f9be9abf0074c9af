# The corner square beyond each turned macro's halo loses its soft blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [expr {round($::env(HSP_CORNER_KEEPOUT) * $dbu)}]

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box dx] == $corner && [$box dy] == $corner} {
        odb::dbBlockage_destroy $blockage
    }
}
