# SCAN PORT BUFFERS
# The port buffering of global placement passes over scan_in, which functional mode holds by case
# analysis, and over scan_out, which is a tie until the chains are stitched. Each gets its buffer here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set row_top [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] yMax }]]

foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]] && ![string match {scan_out*} [$bterm getName]]} continue
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match {sky130_fd_sc_hd__buf_*} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, $row_bottom), $row_top) / double($dbu)}]
    set name [string map {[ _ ] ""} [$bterm getName]]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__buf_2 -location [list $x $y] \
        -buffer_name ${name}_buffer -net_name ${name}_buffered

    # Later repair may take out a buffer that it did not put in, so this one is kept.
    foreach iterm [[$bterm getNet] getITerms] { [$iterm getInst] setDoNotTouch 1 }
}
