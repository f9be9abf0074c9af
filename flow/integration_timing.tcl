set views $env(HSP_VIEWS)
set work $env(HSP_WORK)
set corner $env(HSP_CORNER)
set block_name $env(HSP_CELL)
set mode $env(HSP_MODE)
if {$mode ni {func shift capture}} {
    error "HSP_MODE is func, shift or capture, not $mode"
}
set platform $env(FLOW_HOME)/platforms/sky130hd
array set rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

set failures 0

proc fail {topic text} {
    upvar #0 failures failures
    puts "FAIL $topic: $text"
    incr failures
}

proc pass {topic text} {
    puts "PASS $topic: $text"
}

# VIEWS AND TOP
# One corner and one mode a session, as the models were written.
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$block_name.lef
read_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {$mode eq "shift"} {
    set env(HSP_MODEL) $env(HSP_SHIFT_VIEWS)/${block_name}_${corner}_shift.lib
} elseif {$mode eq "capture"} {
    set env(HSP_MODEL) $env(HSP_CAPTURE_VIEWS)/${block_name}_${corner}_capture.lib
} else {
    set env(HSP_MODEL) $views/${block_name}_$corner.lib
}
read_liberty $env(HSP_MODEL)
if {![llength [get_lib_cells -quiet */$block_name]]} {
    error "$env(HSP_MODEL) holds no cell $block_name"
}
read_def $work/hsp_quad.def

# PARASITICS
set rcx $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules($corner).calibre
extract_parasitics -ext_model_file $rcx
write_spef $work/hsp_quad_$corner.spef
read_spef $work/hsp_quad_$corner.spef

source [file dirname [info script]]/integration_constraints.tcl

# INNER ARRIVALS
foreach clock [dict keys $clock_pins] {
    set times {}
    for {set copy 0} {$copy < $copies} {incr copy} {
        lappend times [format "%.3f to %.3f" [inner_arrival $copy $clock min] [inner_arrival $copy $clock max]]
    }
    puts "$corner $mode $clock inside the copies: [join [lsort -unique $times] {, }] ns after the pin"
}

proc pin_slack {pin side} {
    set slack [get_property [get_pins $pin] slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { return "" }
    return $slack
}

# TEST MODES
if {$mode in {shift capture}} {
    source [file dirname [info script]]/integration_$mode.tcl
    if {$failures} {
        puts "integration timing $corner $mode: $failures failures"
        exit 1
    }
    puts "integration timing $corner $mode: passed"
    exit 0
}

# SLEW AND LOAD
# The top's cells and the copies' pins must stay within their limits, the long legs of the links most
# of all.
set slew_violations [sta::max_slew_violation_count]
set load_violations [sta::max_capacitance_violation_count]
if {$slew_violations || $load_violations} {
    fail electrical "$corner $slew_violations slew and $load_violations load violations on the top's nets"
    report_check_types -max_slew -max_capacitance -violators
} else {
    pass electrical "$corner no slew or load violation on the top's nets"
}

# BUDGETS AT THE COPIES' PINS
# A pin whose check the models do not time fails, as does a negative slack.
set worst {}
dict for {pin sides} $budget_pins {
    regsub {\[[0-9]+\]$} [lindex [split $pin /] end] {} port
    dict for {side clocks} $sides {
        if {[dict size $clocks] != 1} {
            fail budget "$pin has budgets on [join [dict keys $clocks] { and }], where one clock is expected"
            continue
        }
        lassign $clocks clock budget
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set slack [pin_slack $pin $side]
        if {$slack eq ""} {
            fail untimed "$corner $check at $pin ($clock, budget $budget ns) is not timed"
            continue
        }
        if {$slack < 0} {
            fail budget [format "%s %s at %s misses by %.3f ns (budget %s ns on %s)" $corner $check $pin [expr {-$slack}] $budget $clock]
        }
        set key [list $port $check]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $pin $budget $clock]
        }
    }
}
if {![dict size $worst]} {
    fail budget "no port budget was found in $env(HSP_BLOCK_SDC)"
}
dict for {key facts} $worst {
    lassign $key port check
    lassign $facts slack pin budget clock
    set text [format "%s %-14s %-5s worst %+.3f ns at %s (budget %s ns on %s)" $corner $port $check $slack $pin $budget $clock]
    if {$slack >= 0} { pass budget $text }
}

# RING LINKS
# Each copy's ring output reaches the next copy's ring input straight, and that path is timed as well.
for {set copy 1} {$copy < $copies} {incr copy} {
    set from [get_pins u_hsp[expr {$copy - 1}]/ring_out_*]
    set to [get_pins u_hsp$copy/ring_in_*]
    foreach side {max min} check {setup hold} {
        set ends [find_timing_paths -through $from -to $to -path_delay $side -group_path_count 1]
        if {![llength $ends]} {
            fail ring_link "$corner $check from u_hsp[expr {$copy - 1}] to u_hsp$copy is not timed"
            continue
        }
        set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
        set text [format "%s %s from u_hsp%d to u_hsp%d %+.3f ns" $corner $check [expr {$copy - 1}] $copy $slack]
        if {$slack < 0} {
            fail ring_link $text
        } else {
            pass ring_link $text
        }
    }
}

if {$failures} {
    puts "integration timing $corner: $failures failures"
    exit 1
}
puts "integration timing $corner: passed"
