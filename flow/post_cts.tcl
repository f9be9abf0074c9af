# Port budgets count from the mean clock arrival, which exists only once the tree is built, so the
# SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(HSP_FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper

# conb_1 beside some cells breaks npc.2, so tie cells keep a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
