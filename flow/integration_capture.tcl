# TEST INPUTS IN CAPTURE
# scan_en and both resets are budgeted from both clocks at every copy. Each copy's pin must have a
# timed check on each side against each clock that its budgets name, and meet the budget there. The
# kind of check follows the model: recovery and removal against a clock whose registers the pin
# resets, setup and hold against one whose registers or clock gates it reaches as data.
set test_inputs {scan_en rst_n ring_rst_n}
set resets {rst_n ring_rst_n}

# Kinds of check arc of one model pin, by related clock
proc model_checks {model port} {
    set channel [open $model r]
    set text [read $channel]
    close $channel
    set pattern [format {pin\("?%s"?\)\s*\{} $port]
    if {![regexp -indices $pattern $text match]} {
        error "the model has no pin $port"
    }
    set group [liberty_group $text [lindex $match 0]]
    set checks {}
    set start 0
    while {[regexp -indices -start $start {timing\s*\(\s*\)\s*\{} $group match]} {
        set timing [liberty_group $group [lindex $match 0]]
        set start [expr {[lindex $match 1] + [string length $timing]}]
        if {[regexp {related_pin\s*:\s*"([^"]+)"} $timing -> clock]
                && [regexp {timing_type\s*:\s*(setup|hold|recovery|removal)_rising\s*;} $timing -> kind]} {
            dict lappend checks $clock $kind
        }
    }
    return $checks
}

# Worst timed check from a pin against one capture clock, as {slack kind}; empty where none is timed
proc clock_check {pin clock side} {
    set ends [find_timing_paths -from [get_pins $pin] -to [get_clocks $clock] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
    set found {}
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {![llength $found] || $slack < [lindex $found 0]} { set found [list $slack [$end check_role]] }
    }
    return $found
}

set all_timed 0
set all_expected 0
foreach port $test_inputs {
    set model_kinds [model_checks $env(HSP_MODEL) $port]
    set budget_clocks {}
    for {set copy 0} {$copy < $copies} {incr copy} {
        set pin u_hsp$copy/$port
        foreach side {max min} {
            if {![dict exists $budget_pins $pin $side]} {
                fail capture_untimed "$corner capture $pin has no [expr {$side eq "max" ? "setup" : "hold"}] side budget in $env(HSP_BLOCK_SDC)"
                continue
            }
            lappend budget_clocks {*}[dict keys [dict get $budget_pins $pin $side]]
        }
    }
    set reset_kinds 0
    foreach clock [lsort -unique $budget_clocks] {
        # Recovery and removal where the model resets registers of this clock
        set asynchronous [expr {[dict exists $model_kinds $clock]
            && [llength [lsearch -all -regexp [dict get $model_kinds $clock] {recovery|removal}]]}]
        set kinds [expr {$asynchronous ? {recovery removal} : {setup hold}}]
        if {$asynchronous} { incr reset_kinds }
        set timed 0
        set expected 0
        set worst {}
        for {set copy 0} {$copy < $copies} {incr copy} {
            set pin u_hsp$copy/$port
            foreach side {max min} kind $kinds {
                incr expected
                if {![dict exists $budget_pins $pin $side $clock]} {
                    fail capture_untimed "$corner capture $kind at $pin against $clock has no budget in $env(HSP_BLOCK_SDC)"
                    continue
                }
                set budget [dict get $budget_pins $pin $side $clock]
                set found [clock_check $pin $clock $side]
                if {![llength $found]} {
                    fail capture_untimed "$corner capture $kind at $pin against $clock is not timed"
                    continue
                }
                lassign $found slack role
                if {$role ne $kind} {
                    fail capture_untimed "$corner capture $kind at $pin against $clock is timed as $role"
                    continue
                }
                incr timed
                if {$slack < 0} {
                    fail capture_budget [format "%s capture %s at %s against %s misses by %.3f ns (budget %s ns)" \
                        $corner $kind $pin $clock [expr {-$slack}] $budget]
                }
                if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
                    dict set worst $kind [list $slack $pin $budget]
                }
            }
        }
        incr all_timed $timed
        incr all_expected $expected
        set text "$corner capture $port against $clock: $timed of $expected [join $kinds { and }] checks timed at $copies copies"
        if {$timed == $expected} {
            pass capture_pins $text
        } else {
            fail capture_pins $text
        }
        dict for {kind facts} $worst {
            lassign $facts slack pin budget
            if {$slack >= 0} {
                pass capture_budget [format "%s capture %-10s %-8s %-8s worst %+.3f ns at %s (budget %s ns)" \
                    $corner $port $clock $kind $slack $pin $budget]
            }
        }
    }
    if {$port in $resets && !$reset_kinds} {
        fail capture_untimed "$corner capture $port has no recovery and removal checks against any clock in $env(HSP_MODEL)"
    }
}
if {!$all_expected} {
    fail capture_pins "$corner capture no test input budget was found in $env(HSP_BLOCK_SDC)"
} elseif {$all_timed == $all_expected} {
    pass capture_pins "$corner capture $all_timed of $all_expected checks timed at the test inputs of $copies copies"
}

# DISTRIBUTION
# Delay from each shared port to the copies' pins through its taps, for the chip's own budget
foreach port $test_inputs {
    set delays {}
    for {set copy 0} {$copy < $copies} {incr copy} {
        set ends [find_timing_paths -unconstrained -from [get_ports -quiet $port] -through [get_pins u_hsp$copy/$port] \
            -path_delay max -group_path_count 1]
        if {![llength $ends]} {
            fail distribution "$corner capture no path from the port $port to u_hsp$copy/$port"
            continue
        }
        lappend delays [format %.3f [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]]
    }
    if {[llength $delays] == $copies} {
        pass distribution "$corner capture $port reaches the pins of copies 0 to [expr {$copies - 1}] [join $delays {, }] ns after its port"
    }
}
