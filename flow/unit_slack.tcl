# Setup slack of the functional mode at the slow corner, one line for each failing endpoint, for the
# table of failing units (flow/unit_slack.py). Reads a placed or routed database; with HSP_SPEF the
# wires are the extracted ones, else they are estimated from the placement. The core clock's period
# comes from HSP_CLK_PERIOD, as in the flow.
#   HSP_DB HSP_PLATFORM HSP_SDC HSP_OUT HSP_CLOCKS (ideal before the tree, propagated after it) [HSP_SPEF]
#   [HSP_LIMIT: most endpoints, default 20000] [HSP_SLACK_MAX: endpoints up to this slack, default 0]
set platform $env(HSP_PLATFORM)
read_liberty $platform/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $env(HSP_DB)

set ::SIGNOFF_ROLE slow
set ::SIGNOFF_CORNER ss_100C_1v60
set ::SIGNOFF_MODE func
set built [expr {$env(HSP_CLOCKS) eq "propagated"}]
set ::clock_tree_built $built
cd $env(HSP_ROOT)
source $env(HSP_SDC)
if {$built} {
    set_propagated_clock [all_clocks]
}
if {[info exists env(HSP_SPEF)]} {
    read_spef $env(HSP_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

set slack_max [expr {[info exists env(HSP_SLACK_MAX)] ? $env(HSP_SLACK_MAX) : 0.0}]
set limit [expr {[info exists env(HSP_LIMIT)] ? $env(HSP_LIMIT) : 20000}]
set out [open $env(HSP_OUT) w]
puts $out "# clock tree built: $built; parasitics: [expr {[info exists env(HSP_SPEF)] ? {extracted} : {placement estimate}}]"
puts $out [join {endpoint startpoint slack_ns depth buffers cell_ns wire_ns start_arrival_ns} \t]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack] {
    set points [get_property $path_end points]
    set first [lindex $points 0]
    set previous_arrival [get_property $first arrival]
    set previous_pin [get_property $first pin]
    set cell 0.0
    set wire 0.0
    set depth 0
    set buffers 0
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set step [expr {$arrival - $previous_arrival}]
        # A step between two pins of one instance is a cell arc, else a wire.
        set inst [$pin instance]
        set previous_inst [$previous_pin instance]
        if {$inst ne "NULL" && $previous_inst ne "NULL" && [get_full_name $inst] eq [get_full_name $previous_inst]} {
            set cell [expr {$cell + $step}]
            incr depth
            if {[regexp {(buf|inv)_[0-9]+$} [get_property [get_cells [get_full_name $inst]] ref_name]]} {
                incr buffers
            }
        } else {
            set wire [expr {$wire + $step}]
        }
        set previous_arrival $arrival
        set previous_pin $pin
    }
    puts $out [join [list [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]] \
        [format %.4f [get_property $path_end slack]] $depth $buffers [format %.4f $cell] [format %.4f $wire] \
        [format %.4f [get_property $first arrival]]] \t]
    incr count
}
close $out
puts "unit_slack: $count failing endpoints written to $env(HSP_OUT)"
