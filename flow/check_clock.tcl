foreach library $env(HSP_LIBS) {
    read_liberty $library
}
read_db $env(HSP_DB)
if {![file exists $env(HSP_SPEF)]} {
    puts "FAIL parasitics: $env(HSP_SPEF) is missing"
    exit 1
}
read_spef $env(HSP_SPEF)

set ::clock_tree_built 1
cd $env(HSP_ROOT)
source $env(HSP_SDC)
set_propagated_clock [all_clocks]
if {[info exists env(HSP_EDIT)]} {
    source $env(HSP_EDIT)
}

set failures 0

proc fail {topic text} {
    upvar #0 failures failures
    puts "FAIL $topic: $text"
    incr failures
}

proc pass {topic text} {
    puts "PASS $topic: $text"
}

# Limits
# Neighbouring blocks budget for 3.5 ns of insertion at the slow corner. Port registers stay within
# 300 ps (2% of the period where that is more) of the mean of their clock, and macros within 500 ps.
set insertion_limit 3.5
set register_skew_limit 0.3
set macro_skew_limit 0.5

# Early and late arrival of the rising clock edge at one clock pin
proc arrival {clock pin} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set pattern [format {\(%s \^\) r ([-0-9.e]+):([-0-9.e]+)} $clock]
    if {![regexp $pattern $text -> early late]} { return {} }
    list $early $late
}

proc is_gate {pin} {
    foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $out]} { return 1 }
    }
    return 0
}

# CLOCK ARRIVALS
set clock_ports {clk {rf_* iq_* ds_*} ring_clk {ring_in_* ring_out_*}}
foreach {clock ports} $clock_ports {
    set period [get_property [get_clocks $clock] period]
    set flop_times {}
    set macro_times {}
    set latest 0.0
    set latest_pin ""
    set owner [dict create]
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set times [arrival $clock $pin]
        if {$times eq ""} continue
        lassign $times early late
        if {$late > $latest} {
            set latest $late
            set latest_pin [get_full_name $pin]
        }
        dict set owner [get_full_name [$pin instance]] $pin
        if {![is_gate $pin]} {
            dict set flop_times $pin [expr {($early + $late) / 2}]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
            set times [arrival $clock $pin]
            if {$times eq ""} continue
            lassign $times early late
            if {$late > $latest} {
                set latest $late
                set latest_pin [get_full_name $pin]
            }
            dict set macro_times $pin [expr {($early + $late) / 2}]
        }
    }
    if {![dict size $flop_times]} {
        fail insertion "$clock reaches no register"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $flop_times]] / [dict size $flop_times]}]

    # Insertion delay
    set text [format "%s latest %.3f ns at %s, mean %.3f ns over %d flops, at most %.1f ns" \
        $clock $latest $latest_pin $mean [dict size $flop_times] $insertion_limit]
    if {$latest > $insertion_limit} {
        fail insertion $text
    } else {
        pass insertion $text
    }

    # Macros against the flops
    dict for {pin time} $macro_times {
        set text [format "%s %s at %.3f ns, %+.3f ns from the mean" $clock [get_full_name $pin] $time [expr {$time - $mean}]]
        if {abs($time - $mean) > max($macro_skew_limit, 0.03 * $period)} {
            fail macro_skew $text
        } else {
            pass macro_skew $text
        }
    }

    # Port registers
    set port_pins {}
    foreach pin [get_fanout -from [get_ports $ports] -endpoints_only -flat] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $owner $name]} { lappend port_pins [dict get $owner $name] }
    }
    foreach pin [get_fanin -to [get_ports $ports] -startpoints_only -flat] {
        if {[$pin instance] eq "NULL"} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $owner $name]} { lappend port_pins [dict get $owner $name] }
    }
    set port_pins [lsort -unique $port_pins]
    set worst 0.0
    set worst_pin ""
    foreach pin $port_pins {
        set times [arrival $clock $pin]
        set offset [expr {([lindex $times 0] + [lindex $times 1]) / 2 - $mean}]
        if {abs($offset) >= abs($worst)} {
            set worst $offset
            set worst_pin [get_full_name $pin]
        }
    }
    set limit [expr {max($register_skew_limit, 0.02 * $period)}]
    set text [format "%s %d port registers, farthest %+.3f ns from the mean at %s, at most %.3f ns" \
        $clock [llength $port_pins] $worst $worst_pin $limit]
    if {![llength $port_pins]} {
        fail port_skew "$clock has no port registers"
    } elseif {abs($worst) > $limit} {
        fail port_skew $text
    } else {
        pass port_skew $text
    }
}

if {$failures} {
    puts "check_clock: $failures failures"
    exit 1
}
puts "check_clock: passed"
