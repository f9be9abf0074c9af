# INPUTS
set platform $env(HSP_PLATFORM)
set corner ff_n40C_1v95
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set mode [string map {hsp_ ""} [file rootname [file tail $env(HSP_SDC)]]]

read_liberty $platform/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $platform/sram/$sram.lib
read_db $env(HSP_DB)

# PARASITICS
# The layout's own SPEF is not at the fast corner's rules, so the wires are extracted again with the
# kit's minimum ones.
set rcx $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
define_process_corner -ext_model_index 0 fast
extract_parasitics -ext_model_file $rcx
write_spef $env(HSP_SPEF)
read_spef $env(HSP_SPEF)

# CONSTRAINTS
set ::SIGNOFF_ROLE fast
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
cd $env(HSP_ROOT)
source $env(HSP_SDC)
set_propagated_clock [all_clocks]

# The macro's checks are timed at their Liberty value here, whatever the SDC derates them by, and
# the requirement below then takes their place.
set_timing_derate -early 1.0 -cell_check [get_lib_cells */$sram]

if {[info exists env(HSP_EDIT)]} {
    source $env(HSP_EDIT)
}

# MACRO PINS
set hold_ports {}
foreach arc_set [[get_lib_cells */$sram] timing_arc_sets] {
    if {[$arc_set role] eq "hold"} {
        lappend hold_ports [get_name [$arc_set to]]
    }
}
set hold_ports [lsort -unique $hold_ports]

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend macros [$inst getName]
    }
}

set live_pins {}
set constant_count 0
foreach macro $macros {
    foreach port $hold_ports {
        set pin [get_pins $macro/$port]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            incr constant_count
        } else {
            lappend live_pins $pin
        }
    }
}

# HOLD REQUIREMENT
# Each check is held to its typical value scaled by the fastest cell ratio (0.64, times 0.95), and to
# zero where that is larger. The macro has no fast view, so a negative typical hold is not counted as margin.
set fast_ratio [expr {0.64 * 0.95}]

# TIMING
# Both edges are timed apart, because each has its own check value.
set results {}
set untimed {}
foreach pin $live_pins {
    set timed 0
    foreach edge {-rise_to -fall_to} {
        set end [lindex [find_timing_paths -path_delay min $edge $pin] 0]
        if {$end eq "" || ![$end is_check] || [$end check_role] ne "hold"} continue
        set margin [expr {[$end margin] * 1e9}]
        set required [expr {max($margin * $fast_ratio, 0.0)}]
        set slack [expr {[$end slack] * 1e9 + $margin - $required}]
        lappend results [list $slack [get_full_name $pin] [$end end_transition] $margin $required]
        set timed 1
    }
    if {!$timed} {
        lappend untimed [get_full_name $pin]
    }
}
set timed_count [expr {[llength $live_pins] - [llength $untimed]}]

# VERDICT
set failures 0

proc fail {text} {
    upvar #0 failures failures
    puts "FAIL sram_hold: $text"
    incr failures
}

foreach pin [lrange $untimed 0 9] {
    fail "$mode, $pin has a hold check but no timed path"
}
if {[llength $untimed] > 10} {
    fail "$mode, [expr {[llength $untimed] - 10}] more pins without a timed path"
}

set results [lsort -real -index 0 $results]
set violations [lmap result $results { if {[lindex $result 0] < 0} { set result } else continue }]
foreach result [lrange $violations 0 9] {
    lassign $result slack pin transition margin required
    fail [format "%s, %s %s slack %+.4f ns against %.4f ns (Liberty %.4f ns)" \
        $mode $pin $transition $slack $required $margin]
}

set summary [format "%s, %d of %d pins timed on %d macros, %d held constant, %d checks below zero" \
    $mode $timed_count [llength $live_pins] [llength $macros] $constant_count [llength $violations]]
if {[llength $results]} {
    lassign [lindex $results 0] slack pin transition margin required
    append summary [format ", worst %s %s %+.4f ns against %.4f ns (Liberty %.4f ns)" \
        $pin $transition $slack $required $margin]
}
if {!$timed_count} {
    fail "$summary, no $sram hold check timed"
} elseif {$failures} {
    fail $summary
} else {
    puts "PASS sram_hold: $summary"
}

if {$failures} {
    puts "check_sram_hold: $failures failures"
    exit 1
}
puts "check_sram_hold: passed"
