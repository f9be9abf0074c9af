# 6,000 extra buf_16 cells, about 165,000 um2 or 19 points of the open area
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
for {set index 0} {$index < 6000} {incr index} {
    odb::dbInst_create $block $master overfill_$index
}
