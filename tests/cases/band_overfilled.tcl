# 6,000 extra buf_16 cells, about 17 points of the band
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
for {set index 0} {$index < 6000} {incr index} {
    odb::dbInst_create $block $master overfill_$index
}
