# Rows cut by a macro's halo down to less than the tap distance get no tap, or a tap that nothing
# else fits beside, so they are removed with any tap in them.
set block [ord::get_db_block]
set shortest [expr {14 * [$block getDbUnitsPerMicron]}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $shortest} continue
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        set place [$inst getBBox]
        if {[$place xMin] >= [$box xMin] && [$place xMax] <= [$box xMax] && [$place yMin] == [$box yMin]} {
            odb::dbInst_destroy $inst
        }
    }
    puts "removed [$row getName], [expr {[$box dx] / double([$block getDbUnitsPerMicron])}] um long"
    odb::dbRow_destroy $row
}
