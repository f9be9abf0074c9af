# Five faults in one layout: rf_data[0] and rf_data[1] trade places, clk leaves its gap for the edge strip
# under S1, rf_valid gets a met5 strap, S3 loses the via4s that join its ground ring to the met5 straps,
# and chain 7 loses its first link.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

proc pin_shape {name} {
    set shape [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc move_pin {name shape} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin {*}$shape
    $pin setPlacementStatus LOCKED
}

set first [pin_shape {rf_data[0]}]
set second [pin_shape {rf_data[1]}]
move_pin {rf_data[0]} $second
move_pin {rf_data[1]} $first

lassign [pin_shape clk] layer x0 y0 x1 y1
set west [expr {[[[$block findInst u_lbuf_ram1.u_macro_lo] getBBox] xMin] + 100 * $dbu}]
move_pin clk [list $layer $west $y0 [expr {$west + $x1 - $x0}] $y1]

set met5 [$tech findLayer met5]
lassign [pin_shape rf_valid] layer x0 y0 x1 y1
set swire [odb::dbSWire_create [[$block findBTerm rf_valid] getNet] ROUTED]
odb::dbSBox_create $swire $met5 $x0 $y0 [expr {$x0 + 20 * $dbu}] [expr {$y0 + 2 * $dbu}] STRIPE

set library [[$block findInst u_flib_ram.u_macro] getBBox]
foreach swire [[$block findNet VGND] getSWires] {
    foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set via [$shape getBlockVia]
        if {$via eq "NULL"} { set via [$shape getTechVia] }
        if {$via eq "NULL" || [[$via getTopLayer] getName] ne "met5"} continue
        if {[$shape xMin] >= [$library xMin] && [$shape xMax] <= [$library xMax] && [$shape yMin] >= [$library yMin] && [$shape yMax] <= [$library yMax]} {
            odb::dbSBox_destroy $shape
        }
    }
}

foreach iterm [[[$block findBTerm {scan_in[7]}] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm disconnect }
}
