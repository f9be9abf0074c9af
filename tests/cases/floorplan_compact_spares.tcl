# Spare groups 19 and up are taken out, and group 00 loses its tie cell
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group] && ([scan $group %d] >= 19 || [$inst getName] eq "spare_00_tie")} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
