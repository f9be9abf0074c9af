# N1 turned from MY to R0 in place, so its side pins face the die edge
foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] ne "u_lbuf_ram0.u_macro_lo"} continue
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] -orientation R0 -exact
}
