# INPUTS
set platform $env(HSP_PLATFORM)
set corner ss_100C_1v60
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set limit $env(HSP_WINDOW_NS)

read_liberty $platform/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $platform/sram/$sram.lib
read_db $env(HSP_DB)

# PARASITICS
# The kit's maximum wire rules, as at the sign-off's slow corner
set rcx $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $rcx
write_spef $env(HSP_SPEF)
read_spef $env(HSP_SPEF)

# CONSTRAINTS
set ::SIGNOFF_ROLE slow
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
cd $env(HSP_ROOT)
source constraints/hsp_func.sdc
set_propagated_clock [all_clocks]
if {[info exists env(HSP_EDIT)]} {
    source $env(HSP_EDIT)
}

# REFUSAL WINDOW
# rst_n clears the ring side's core-in-reset flag through its flip-flops' clear pins, and the frame's
# status byte and launch follow from the flag in the ring domain. The timer follows a clear pin to the
# output only when told to. The window is the path from the rst_n pin to each such flip-flop plus its
# setup time, without the ring clock's insertion delay, which only widens the margin.
set sta_preset_clear_arcs_enabled 1
set flags [get_cells -hierarchical *u_core_up_sync.sync_stage*]
if {[llength $flags] != 2} {
    puts "FAIL refusal_window: [llength $flags] flip-flops of the core-in-reset flag, not 2"
    exit 1
}
set outputs [get_pins -of_objects [get_cells -hierarchical *u_core_up_sync.sync_stage2*] -filter "direction == output"]
set ends [find_timing_paths -from [get_ports rst_n] -through $outputs -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]

set groups {ring_out_data u_ring.ring_out_data* req_toggle u_cdc.req_toggle* outstanding u_cdc.outstanding*
    held u_cdc.held_* armed u_cdc.ring_armed*}
set worst {}
set failures 0
foreach end $ends {
    set name [get_full_name [get_cells -of_objects [$end pin]]]
    set group ""
    foreach {label pattern} $groups {
        if {[string match $pattern $name]} {
            set group $label
        }
    }
    if {$group eq ""} {
        continue
    }
    if {[get_name [$end endpoint_clock]] ne "ring_clk" || [$end check_role] ne "setup"} {
        puts "FAIL refusal_window: $name is not a ring_clk setup end ([get_name [$end endpoint_clock]], [$end check_role])"
        incr failures
        continue
    }
    set start [lindex [$end points] 0]
    if {[get_full_name [$start pin]] ne "rst_n"} {
        puts "FAIL refusal_window: the path to $name starts at [get_full_name [$start pin]], not rst_n"
        incr failures
        continue
    }
    set window [expr {[sta::time_sta_ui [$end data_arrival_time]] - [sta::time_sta_ui [$start arrival]] \
        + [sta::time_sta_ui [$end margin]]}]
    if {![dict exists $worst $group] || $window > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $window $name]
    }
}

foreach {label pattern} $groups {
    if {![dict exists $worst $label]} {
        puts "FAIL refusal_window: no timed path from rst_n through the flag to $pattern"
        incr failures
        continue
    }
    lassign [dict get $worst $label] window name
    if {$window > $limit} {
        puts [format "FAIL refusal_window: %s %.3f ns at %s, over %.1f ns" $label $window $name $limit]
        incr failures
    } else {
        puts [format "PASS refusal_window: %s %.3f ns at %s, within %.1f ns" $label $window $name $limit]
    }
}
if {$failures} {
    puts "check_refusal_window: $failures failures"
    exit 1
}
puts "check_refusal_window: passed"
