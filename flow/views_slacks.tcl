# NETLIST OR VIEW
# The view side times a one-instance wrapper of the timing view, under the same constraints.
set side $env(HSP_SIDE)
file delete $env(HSP_OUT)
if {$side eq "netlist"} {
    source [file dirname [info script]]/handoff_load.tcl
    set ::SIGNOFF_MODE $env(HSP_MODE)
    read_sdc $env(HSP_SDC)
} else {
    set corner $env(HSP_CORNER)
    set cell $env(HSP_CELL)

    # Ports of the wrapper, from the netlist's declarations
    set source [open $env(HSP_NETLIST)]
    set ports {}
    set declarations {}
    while {[gets $source line] >= 0 && ![regexp {^\s*wire\s} $line]} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend ports $name
            lappend declarations "  $direction $range$name;"
        }
    }
    close $source
    if {![llength $ports]} { error "no ports read from $env(HSP_NETLIST)" }
    set wrapper [file rootname $env(HSP_OUT)].v
    set out [open $wrapper w]
    puts $out "module ${cell}_wrap ([join $ports {, }]);"
    puts $out [join $declarations \n]
    puts $out "  $cell u_$cell ([join [lmap port $ports { format {.%s(%s)} $port $port }] {, }]);"
    puts $out "endmodule"
    close $out

    read_liberty $env(HSP_PLATFORM)/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty $env(HSP_PLATFORM)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib
    read_liberty $env(HSP_VIEW)
    if {![llength [get_lib_cells -quiet */$cell]]} { error "$env(HSP_VIEW) holds no cell $cell" }
    read_verilog $wrapper
    link_design ${cell}_wrap
    read_sdc $env(HSP_SDC)
}

# Worst slack over every group, in ns
proc worst {delay} {
    with_output_to_variable text { report_worst_slack -$delay -digits 6 }
    if {![regexp {worst slack \S+ ([-0-9.e]+)} $text -> slack]} {
        error "unread worst slack: $text"
    }
    return $slack
}

# Worst path through the given report options, as {slack crpr} in ns; empty where none is timed
proc port_path {args} {
    with_output_to_variable text { report_checks {*}$args -format full_clock -digits 6 }
    set found {}
    foreach report [lrange [split [regsub -all {Startpoint:} $text \x01] \x01] 1 end] {
        if {![regexp {\n\s*([-0-9.]+)\s+slack \(} $report -> slack]} { error "unread path: $report" }
        if {![regexp {\n\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $report -> crpr]} { set crpr 0.0 }
        if {![llength $found] || $slack < [lindex $found 0]} { set found [list $slack $crpr] }
    }
    return $found
}

# SLACKS
set out [open $env(HSP_OUT) w]
puts $out [join {kind name side slack crpr checks} \t]
puts $out [join [list design all setup [worst max] 0.0] \t]
puts $out [join [list design all hold [worst min] 0.0] \t]
if {$side eq "netlist"} {
    # Paths into and out of the SRAMs carry their own derates.
    set macros [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
    if {![llength $macros]} { error "no SRAM found" }
    set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
    foreach {name through} [list into [list -to $macro_inputs] out_of [list -from $macros]] {
        foreach {check delay} {setup max hold min} {
            set path [port_path {*}$through -path_delay $delay]
            if {[llength $path]} { puts $out [join [list macro $name $check {*}$path] \t] }
        }
    }
}
foreach {kind ports through} [list input [all_inputs] -from output [all_outputs] -to] {
    foreach port [lsort [lmap port $ports { get_full_name $port }]] {
        foreach {check delay} {setup max hold min} {
            set path [port_path $through [get_ports $port] -path_delay $delay]
            if {[llength $path]} { puts $out [join [list $kind $port $check {*}$path] \t] }
        }
    }
}

# TEST INPUTS BY CLOCK
# A test input that reaches registers of both clocks is timed against each. Its rows give the worst
# check on each side against one capture clock, with the kinds of check found there (setup, hold,
# recovery, removal) over every endpoint.
if {[info exists env(HSP_TEST_INPUTS)]} {
    foreach port $env(HSP_TEST_INPUTS) {
        if {![llength [get_ports -quiet $port]]} { error "no port $port" }
        foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
            foreach {check delay} {setup max hold min} {
                set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay \
                    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
                if {![llength $ends]} continue
                set kinds [lsort -unique [lmap end $ends { $end check_role }]]
                lassign [port_path -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay] slack crpr
                puts $out [join [list test "$port $clock" $check $slack $crpr [join $kinds ,]] \t]
            }
        }
    }
}
close $out
