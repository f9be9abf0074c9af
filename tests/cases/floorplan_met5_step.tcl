# N4 moved 13.78 um north, half a met5 pitch, after the grid was built, so its ring sides leave the via4 rows
set block [ord::get_db_block]
set shift [expr {round(13.78 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] ne "u_hlib_ram.u_macro_hi"} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
}
