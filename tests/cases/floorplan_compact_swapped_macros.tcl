# N1 and N2 trade places, and S3 is turned from MX to R0 in place, so its port 0 faces the south die edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first [$block findInst u_lbuf_ram0.u_macro_lo]
set second [$block findInst u_lbuf_ram0.u_macro_hi]
set first_place [$first getLocation]
set second_place [$second getLocation]
foreach inst [list $first $second] place [list $second_place $first_place] {
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$place
}

set library [$block findInst u_flib_ram.u_macro]
set box [$library getBBox]
$library setPlacementStatus PLACED
place_macro -macro_name [$library getName] -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -orientation R0 -exact
