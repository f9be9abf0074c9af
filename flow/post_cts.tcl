# Port budgets count from the mean clock arrival, which exists only once the tree is built, so the
# SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(HSP_LAYOUT_SDC)
estimate_parasitics -placement
repair_timing_helper

source $::env(HSP_ROOT)/flow/tie_padding.tcl
detailed_placement
check_placement -verbose
