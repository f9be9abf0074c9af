# LIBRARIES
set_thread_count $env(SYNTH_THREADS)
read_liberty {*}$env(SYNTH_LIBS)
read_lef {*}$env(SYNTH_LEFS)
set_dont_use -quiet $env(SYNTH_DONT_USE)

# SOURCES
set read_options [list -top $env(SYNTH_TOP)]
foreach folder $env(SYNTH_INCLUDES) {
    lappend read_options -include $folder
}
foreach define $env(SYNTH_DEFINES) {
    lappend read_options -define $define
}
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$env(SYNTH_FILES)

# REGISTERS
# Constant and equal registers stay, so that the layout can be matched
# register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
foreach sdc $env(SYNTH_SDC) {
    read_sdc -read_dir $env(SYNTH_SDC_DIR) $sdc
}

# CLOCK GATES
# A gate whose enable is constant would otherwise be dissolved.
set gates [get_cells -hierarchical -filter "ref_name =~ $env(SYNTH_CLOCK_GATES)"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

# SYNTHESIS
file delete -force $env(SYNTH_STAGES)
synthesize -stages $env(SYNTH_STAGES)

# RESULTS
set reports $env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 4 > $reports/paths.txt
report_memories > $reports/memories.txt
report_self_check > $reports/self_check.txt
write_register_record $reports/registers.tsv
write_netlist $env(SYNTH_NETLIST)
