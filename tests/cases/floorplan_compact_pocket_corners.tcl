# The pockets hold rows but no soft squares where they meet the band. A layout without pocket rows gets
# them here, 30 um east of the library macros and clear of the 10 um edge strips.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros [$inst getBBox] }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set rows_right [tcl::mathfunc::max {*}[lmap box $macros { $box xMax }]]
set band_bottom [tcl::mathfunc::max {*}[lmap box $macros { expr {[$box yMax] < $middle ? [$box yMax] : [$core yMin]} }]]
set band_top [tcl::mathfunc::min {*}[lmap box $macros { expr {[$box yMin] > $middle ? [$box yMin] : [$core yMax]} }]]
set pocket_left [expr {[$core xMin] + (($rows_right + 30 * $dbu - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
set pocket_bottom [expr {[$core yMin] + ((10 * $dbu + $row_height - 1) / $row_height) * $row_height}]
set pocket_top [expr {[$core yMin] + (([$core yMax] - 10 * $dbu - [$core yMin]) / $row_height) * $row_height}]
set pockets [list [list $pocket_left $pocket_bottom [$core xMax] $band_bottom] [list $pocket_left $band_top [$core xMax] $pocket_top]]

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] >= $pocket_left && ([$box yMax] <= $band_bottom || [$box yMin] >= $band_top)} {
        odb::dbBlockage_destroy $blockage
    }
}

set pocket_rows 0
foreach row [$block getRows] {
    if {[[$row getBBox] xMin] >= $pocket_left && [[$row getBBox] yMax] <= $band_bottom} { incr pocket_rows }
}
if {$pocket_rows} return

# Hard blockages are cut back to the pockets' edges.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach pocket $pockets {
        lassign $pocket px0 py0 px1 py1
        if {$x1 <= $px0 || $x0 >= $px1 || $y1 <= $py0 || $y0 >= $py1} continue
        odb::dbBlockage_destroy $blockage
        set pieces [list [list $x0 $y0 [expr {min($x1, $px0)}] $y1] [list [expr {max($x0, $px1)}] $y0 $x1 $y1] \
            [list [expr {max($x0, $px0)}] $y0 [expr {min($x1, $px1)}] [expr {min($y1, $py0)}]] \
            [list [expr {max($x0, $px0)}] [expr {max($y0, $py1)}] [expr {min($x1, $px1)}] $y1]]
        foreach piece $pieces {
            lassign $piece left bottom right top
            if {$right > $left && $top > $bottom} { odb::dbBlockage_create $block $left $bottom $right $top }
        }
        break
    }
}

foreach pocket $pockets {
    lassign $pocket left bottom right top
    for {set y $bottom} {$y + $row_height <= $top} {incr y $row_height} {
        set orient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block ROW_[expr {$y / $row_height}]_pocket $site $left $y $orient HORIZONTAL \
            [expr {($right - $left) / $site_width}] $site_width
    }
}
