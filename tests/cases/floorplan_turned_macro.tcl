# S1 turned from MYR90 to MXR90 in place, so its port 0 faces the west die edge and its side pins the south one
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] ne "u_lbuf_ram1.u_macro_lo"} continue
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] -orientation MXR90 -exact
}
