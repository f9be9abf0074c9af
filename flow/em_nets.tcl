# INPUTS
set platform $env(HSP_PLATFORM)
set corner ff_n40C_1v95

read_liberty $platform/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $env(HSP_DB)
if {![file exists $env(HSP_SPEF)]} {
    puts "FAIL em: $env(HSP_SPEF) is missing"
    exit 1
}
read_spef $env(HSP_SPEF)

# CONSTRAINTS
# The functional constraints give the clocks and the ports' drivers and loads. Their case values are
# lifted, because the scan enable and test mode trees switch between the modes and would otherwise
# be constant, without a transition.
set ::SIGNOFF_ROLE fast
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
cd $env(HSP_ROOT)
source constraints/hsp_func.sdc
set_propagated_clock [all_clocks]
foreach port [all_inputs] {
    unset_case_analysis $port
}

if {[info exists env(HSP_EDIT)]} {
    source $env(HSP_EDIT)
}

# DRIVERS AND LOADS
# One line a signal net: its clocks, whether it is in a test input tree, each driver's shortest rise and fall transition in ns and whether
# it is a tie output, and its pin and wire capacitance in farads.
proc edge {object edge} {
    expr {min([get_property $object slew_min_$edge], [get_property $object slew_max_$edge])}
}

# TEST INPUT TREES
# The buffer and inverter trees of the test inputs and resets change only when the tester changes
# those ports, at most once in its 40 ns cycle, or at a reset.
proc follows_input {instance} {
    set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
    if {[llength $outputs] != 1} { return 0 }
    set port [[lindex $outputs 0] liberty_port]
    expr {$port ne "NULL" && $port ne "" && [$port function] in {A !A}}
}

set tester {}
set pending [get_nets -of_objects [get_ports {scan_en test_mode rst_n ring_rst_n}]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [get_full_name $net]
    if {[dict exists $tester $name]} continue
    dict set tester $name 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set instance [get_cells -of_objects $load]
        if {[follows_input $instance]} {
            lappend pending {*}[get_nets -quiet -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
        }
    }
}
puts "em: [dict size $tester] nets in the test input trees"

set scene [sta::cmd_scene]
set out [open $env(HSP_NETS) w]
puts $out "net\tclocks\ttester\tdrivers\tpin_cap\twire_cap"
set count 0
foreach db_net [[ord::get_db_block] getNets] {
    if {[$db_net getSigType] in {POWER GROUND}} continue
    set name [$db_net getName]
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
        puts "FAIL em: $name is not in the timing graph"
        exit 1
    }

    set drivers {}
    set clocks {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set tie [expr {[[$pin liberty_port] function] in {0 1}}]
        lappend drivers [join [list [get_full_name $pin] [edge $pin rise] [edge $pin fall] $tie] ,]
        if {[sta::is_clock $pin]} {
            lappend clocks {*}[lmap clock [get_property $pin clocks] { get_name $clock }]
        }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
        lappend drivers [join [list [get_full_name $port] [edge $port rise] [edge $port fall] 0] ,]
        if {[sta::is_clock [sta::get_port_pin $port]]} {
            lappend clocks {*}[lmap clock [get_property $port clocks] { get_name $clock }]
        }
    }

    puts $out [format "%s\t%s\t%d\t%s\t%.6e\t%.6e" $name [join [lsort -unique $clocks] ,] [dict exists $tester $name] [join $drivers " "] \
        [$net pin_capacitance $scene max] [$net wire_capacitance $scene max]]
    incr count
}
close $out
puts "em: $count signal nets written to $env(HSP_NETS)"
