# INPUTS
set platform $env(HSP_PLATFORM)
set corner $env(HSP_CORNER)
set sram sky130_sram_2kbyte_1rw1r_32x512_8

read_liberty $platform/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $platform/sram/$sram.lib
read_db $env(HSP_DB)
read_spef $env(HSP_SPEF)

# CONSTRAINTS
set ::SIGNOFF_ROLE [expr {[string match ff_* $corner] ? "fast" : "slow"}]
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_MODE capture
set ::HSP_CLK_PERIOD $env(HSP_CLK_PERIOD)
set ::clock_tree_built 1
cd $env(HSP_ROOT)
source constraints/hsp_capture.sdc
set_propagated_clock [all_clocks]

# WORST PATHS
# Each test input's timed endpoints are sorted by the clock that checks them, the check, and whether
# the pin is a clock gate's test enable, a flip-flop's scan enable, an asynchronous reset or data.
set worst {}
foreach port {scan_en rst_n ring_rst_n} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "capture_figures: no timed path from $port at $corner"
    }
    foreach end $ends {
        set pin [$end pin]
        set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
        set name [get_name $pin]
        if {[string match *sdlclkp* $cell]} {
            set kind "clock gate $name"
        } elseif {$name eq "SCE"} {
            set kind "scan enable"
        } elseif {$name in {RESET_B SET_B}} {
            set kind "reset"
        } else {
            set kind "data $name"
        }
        set key [list $port [get_name [$end endpoint_clock]] [$end check_role] $kind]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst $key]} {
            dict set worst $key [list $slack [get_full_name $pin] 1]
        } else {
            lassign [dict get $worst $key] least at count
            if {$slack < $least} { set least $slack; set at [get_full_name $pin] }
            dict set worst $key [list $least $at [incr count]]
        }
    }
}

foreach key [lsort [dict keys $worst]] {
    lassign $key port clock check kind
    lassign [dict get $worst $key] slack pin count
    puts [format "capture %s %-10s %-8s %-8s %-24s %5d pins  worst %+.3f ns at %s" $corner $port $clock $check $kind $count $slack $pin]
}
