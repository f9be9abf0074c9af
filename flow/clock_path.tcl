foreach library $env(HSP_LIBS) {
    read_liberty $library
}
read_db $env(HSP_DB)
# Before routing, the wires are estimated from placement
if {$env(HSP_SPEF) ne ""} {
    read_spef $env(HSP_SPEF)
} else {
    source $env(HSP_PLATFORM)/setRC.tcl
    estimate_parasitics -placement
}

set ::clock_tree_built 1
cd $env(HSP_ROOT)
source $env(HSP_SDC)
set_propagated_clock [all_clocks]

# Late arrival of clk's rising edge at a pin
proc late {pin} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
        return $late
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# LATEST REGISTER
set latest 0.0
set latest_pin ""
set earliest 1e9
set earliest_pin ""
set arrivals {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set time [late $pin]
    if {$time eq ""} continue
    lappend arrivals $time
    if {$time > $latest} {
        set latest $time
        set latest_pin $pin
    }
    if {$time < $earliest} {
        set earliest $time
        set earliest_pin $pin
    }
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
puts [format "clock_path: %d registers, late arrival %.3f to %.3f ns, median %.3f ns" \
    $count [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 2}]]]

# STAGES
# The tree is walked from a register's clock pin back to the port, and each stage gives the wire delay
# to its input and the cell's own delay, from the late arrivals.
proc report_stages {register_pin} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name [$register_pin instance]]]
    set iterm [$inst findITerm [get_property $register_pin lib_pin_name]]
    set stages {}
    while {1} {
        set net [$iterm getNet]
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} { set driver $candidate }
        }
        if {$driver eq ""} {
            set stages [linsert $stages 0 [list port [[lindex [$net getBTerms] 0] getName] $net $iterm]]
            break
        }
        set stages [linsert $stages 0 [list cell $driver $net $iterm]]
        set cell [$driver getInst]
        set input ""
        foreach candidate [$cell getITerms] {
            if {[$candidate getIoType] eq "INPUT" && [$candidate getNet] ne "NULL" && [sta::is_clock [get_pins [pin_name $candidate]]]} {
                set input $candidate
            }
        }
        set iterm $input
    }

    puts [format "%-44s %-24s %6s %5s %8s %8s %8s" stage cell x_um y_um wire_ns cell_ns at_ns]
    set previous 0.0
    foreach stage $stages {
        lassign $stage kind driver net load
        set load_time [late [get_pins [pin_name $load]]]
        if {$kind eq "port"} {
            set port_time [late [get_ports $driver]]
            puts [format "%-44s %-24s %6s %5s %8s %8.3f %8.3f" "port $driver" - - - - $port_time $port_time]
            puts [format "%-44s %-24s %6s %5s %8.3f %8s %8.3f" "  wire [$net getName], [llength [$net getITerms]] loads" - - - \
                [expr {$load_time - $port_time}] - $load_time]
            set previous $load_time
            continue
        }
        set cell [$driver getInst]
        set out_time [late [get_pins [pin_name $driver]]]
        lassign [$cell getLocation] x y
        puts [format "%-44s %-24s %6.0f %5.0f %8s %8.3f %8.3f" [$cell getName] [[$cell getMaster] getName] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}] - [expr {$out_time - $previous}] $out_time]
        puts [format "%-44s %-24s %6s %5s %8.3f %8s %8.3f" "  wire [$net getName], [expr {[llength [$net getITerms]] - 1}] loads" - - - \
            [expr {$load_time - $out_time}] - $load_time]
        set previous $load_time
    }
}

puts [format "clock_path: earliest register %s at %.3f ns" [get_full_name $earliest_pin] $earliest]
report_stages $earliest_pin
puts [format "clock_path: latest register %s at %.3f ns" [get_full_name $latest_pin] $latest]
report_stages $latest_pin
puts [format "clock_path: latest register at %.3f ns, %+.3f ns to the limit of 3.5 ns" $latest [expr {3.5 - $latest}]]

# SPARE FLIP-FLOP ON THE LATEST LEAF
# An ECO takes a spare flip-flop's clock from the nearest leaf of the tree. The spare dfrtp nearest to
# the latest register is put on that register's leaf net, and the change of its arrival is measured
# with wires estimated from placement before and after.
set block [ord::get_db_block]
set latest_inst [$block findInst [get_full_name [$latest_pin instance]]]
set leaf_net [[$latest_inst findITerm [get_property $latest_pin lib_pin_name]] getNet]
lassign [$latest_inst getLocation] latest_x latest_y
set spare ""
set spare_distance 1e12
foreach inst [$block getInsts] {
    if {![string match spare_*_dfrtp_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $latest_x) + abs($y - $latest_y)}]
    if {$distance < $spare_distance} {
        set spare $inst
        set spare_distance $distance
    }
}
if {$spare eq ""} {
    puts "clock_path: FAIL no spare flip-flop found"
    exit 1
}
source $env(HSP_PLATFORM)/setRC.tcl
estimate_parasitics -placement
set before [late $latest_pin]
set clock_pin [$spare findITerm CLK]
set tie_net [$clock_pin getNet]
$clock_pin disconnect
$clock_pin connect $leaf_net
estimate_parasitics -placement
set after [late $latest_pin]
puts [format "clock_path: spare %s (%.0f um away) on %s moves the latest register by %+.3f ns (placement estimate %.3f to %.3f ns)" \
    [$spare getName] [expr {$spare_distance / double([$block getDbUnitsPerMicron])}] [$leaf_net getName] \
    [expr {$after - $before}] $before $after]
