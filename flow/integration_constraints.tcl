source [file dirname [info script]]/integration_sdc.tcl

# BLOCK CONSTRAINTS
# Clocks, test pins, drivers, loads and port budgets of the block's SDC of the mode are moved onto the
# copies. Budgets stand at the copies' pins, so the top's wires are not charged against them.
set block_constraints [read_block_sdc $env(HSP_BLOCK_SDC)]
set copies [llength [get_cells u_hsp*]]

# Pins of one copy that a block object names
proc copy_pins {copy object} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells u_hsp$copy]] {
        if {[names_pin $object [get_property $pin lib_pin_name] [get_property $pin direction]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc all_copies_pins {object} {
    upvar #0 copies copies
    set pins {}
    for {set copy 0} {$copy < $copies} {incr copy} {
        lappend pins {*}[copy_pins $copy $object]
    }
    return $pins
}

# Top ports on the nets of these pins, or behind the feed cell that drives such a net
proc top_ports {pins {through_feeds 0}} {
    set ports {}
    foreach pin $pins {
        set net [get_nets -of_objects $pin]
        set found [get_ports -quiet -of_objects $net]
        if {![llength $found] && $through_feeds} {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
                    lappend found {*}[get_ports -quiet -of_objects [get_nets -of_objects $input]]
                }
            }
        }
        foreach port $found { lappend ports [get_full_name $port] }
    }
    lsort -unique $ports
}

# CLOCKS
# Each block clock is made once, on the top ports that feed that clock pin of every copy.
set clock_pins {}
foreach entry $block_constraints {
    lassign $entry command arguments
    lassign [parse_options $arguments] options positions
    switch $command {
        create_clock {
            set name [dict get $options -name]
            dict set clock_pins $name [lindex $positions 0 1 0]
            create_clock -name $name -period [dict get $options -period] \
                [get_ports [top_ports [all_copies_pins [lindex $positions 0]] 1]]
        }
        set_clock_uncertainty {
            set side [expr {[dict exists $options -setup] ? "-setup" : "-hold"}]
            set_clock_uncertainty $side [lindex $positions 0] [all_clocks]
        }
    }
}
set_propagated_clock [all_clocks]

# TEST PINS, DRIVERS AND LOADS
# Case analysis is set on the copies' pins. Drivers and loads go to the ports that are wired straight
# to a copy; the other inputs have their driver placed beside the pin.
foreach entry $block_constraints {
    lassign $entry command arguments
    lassign [parse_options $arguments] options positions
    switch $command {
        set_case_analysis {
            set_case_analysis [lindex $positions 0] [all_copies_pins [lindex $positions 1]]
        }
        set_driving_cell {
            set ports [top_ports [all_copies_pins [lindex $positions 0]]]
            if {[llength $ports]} {
                set_driving_cell -lib_cell [dict get $options -lib_cell] -pin [dict get $options -pin] [get_ports $ports]
            }
        }
        set_load {
            set ports [top_ports [all_copies_pins [lindex $positions 1]]]
            if {[llength $ports]} { set_load [lindex $positions 0] [get_ports $ports] }
        }
    }
}

# DERATES
# The models hold the block's own derates, so only the top's nets and cells are derated here.
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -cell_delay [get_lib_cells */sky130_fd_sc_hd__*]
set_timing_derate -late 1.05 -cell_delay [get_lib_cells */sky130_fd_sc_hd__*]

# CLOCK ARRIVAL INSIDE A COPY
# The model gives the earliest and the latest arrival at the block's registers (its min and max
# clock tree paths), not their mean. Each budget is therefore counted from whichever of the two makes
# its check the harder one, which can cost up to the block's skew.
proc liberty_group {text start} {
    set depth 0
    set index [string first "\{" $text $start]
    set begin $index
    while {$index < [string length $text]} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return [string range $text $begin $index] } }
        }
        incr index
    }
    error "unbalanced group after offset $start"
}

proc tree_path_table {model port kind} {
    set channel [open $model r]
    set text [read $channel]
    close $channel
    set pattern [format {pin\("?%s"?\)\s*\{} [string map {[ \\[ ] \\]} $port]]
    if {![regexp -indices $pattern $text match]} {
        error "the model has no pin $port"
    }
    set group [liberty_group $text [lindex $match 0]]
    set start 0
    while {[regexp -indices -start $start {timing\s*\(\s*\)\s*\{} $group match]} {
        set timing [liberty_group $group [lindex $match 0]]
        set start [expr {[lindex $match 1] + [string length $timing]}]
        if {![regexp [format {timing_type\s*:\s*%s_clock_tree_path\s*;} $kind] $timing]} continue
        if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $timing -> template values]} {
            error "the $kind clock tree path of $port has no rising table"
        }
        set pattern [format {lu_table_template\s*\(\s*%s\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"} $template]
        if {![regexp $pattern $text -> index]} {
            error "the model has no template $template"
        }
        return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
    }
    error "the model has no $kind clock tree path on $port"
}

# Linear in the table, and straight on past its ends
proc look_up {table slew} {
    lassign $table slews values
    set last [expr {[llength $slews] - 2}]
    for {set index 0} {$index < $last && $slew > [lindex $slews [expr {$index + 1}]]} {incr index} {}
    set x1 [lindex $slews $index]
    set x2 [lindex $slews [expr {$index + 1}]]
    set y1 [lindex $values $index]
    set y2 [lindex $values [expr {$index + 1}]]
    expr {$y1 + ($y2 - $y1) * ($slew - $x1) / ($x2 - $x1)}
}

set tree_paths {}
proc inner_arrival {copy clock kind} {
    upvar #0 clock_pins clock_pins tree_paths tree_paths
    set port [dict get $clock_pins $clock]
    if {![dict exists $tree_paths $port $kind]} {
        dict set tree_paths $port $kind [tree_path_table $::env(HSP_MODEL) $port $kind]
    }
    set slew [get_property [get_pins u_hsp$copy/$port] slew_${kind}_rise]
    look_up [dict get $tree_paths $port $kind] $slew
}

# PORT BUDGETS
# An input budget is the time after the copy's register clock at which data reaches its pin, and an
# output budget the time before the next clock that the outside takes. Both are timed against the
# copy's own clock pin with the inner arrival added. A hold that the block's SDC sets false from a
# port is left out, and so is one between the two clocks.
set false_holds {}
foreach entry $block_constraints {
    lassign $entry command arguments
    lassign [parse_options $arguments] options positions
    if {$command ne "set_false_path" || ![dict exists $options -hold] || ![dict exists $options -from]} continue
    set from [dict get $options -from]
    if {[lindex $from 0] eq "clocks" && [dict exists $options -to] && [lindex [dict get $options -to] 0] eq "clocks"} {
        set_false_path -hold -from [get_clocks [lindex $from 1]] -to [get_clocks [lindex [dict get $options -to] 1]]
        continue
    }
    foreach pin [all_copies_pins $from] { dict set false_holds [get_full_name $pin] 1 }
}

set budget_pins {}
foreach entry $block_constraints {
    lassign $entry command arguments
    if {$command ni {set_input_delay set_output_delay}} continue
    lassign [parse_options $arguments] options positions
    lassign $positions budget object
    set clock [dict get $options -clock]
    set sides {}
    if {![dict exists $options -min]} { lappend sides max }
    if {![dict exists $options -max]} { lappend sides min }
    for {set copy 0} {$copy < $copies} {incr copy} {
        set pins [copy_pins $copy $object]
        if {![llength $pins]} continue
        set reference [get_pins u_hsp$copy/[dict get $clock_pins $clock]]
        foreach side $sides {
            if {$command eq "set_input_delay"} {
                set delay [expr {$budget + [inner_arrival $copy $clock $side]}]
            } else {
                set delay [expr {$budget - [inner_arrival $copy $clock [expr {$side eq "max" ? "min" : "max"}]]}]
            }
            # A pin timed from both clocks keeps both delays
            set add [expr {[dict exists $options -add_delay] ? "-add_delay" : ""}]
            $command -clock $clock -reference_pin $reference -$side {*}$add $delay $pins
            foreach pin $pins {
                set name [get_full_name $pin]
                if {$side eq "min" && [dict exists $false_holds $name]} continue
                dict set budget_pins $name $side $clock $budget
            }
        }
    }
}

# ASYNCHRONOUS INPUTS
# The block bounds the paths from its resets to one core period (set_max_delay -from the ports), and
# rst_n also clears the ring side's core-in-reset flag at once, which the models give as a check
# against ring_clk. rst_n is asynchronous to ring_clk, so the top gives each such pin the block's
# bound toward every clock other than the one of its budget, which keeps its budget.
foreach entry $block_constraints {
    lassign $entry command arguments
    if {$command ne "set_max_delay"} continue
    lassign [parse_options $arguments] options positions
    if {![dict exists $options -from] || [lindex [dict get $options -from] 0] eq "clocks"} continue
    set bound [lindex $positions 0]
    foreach pin [all_copies_pins [dict get $options -from]] {
        set name [get_full_name $pin]
        set own {}
        if {[dict exists $budget_pins $name max]} { set own [dict keys [dict get $budget_pins $name max]] }
        foreach clock [dict keys $clock_pins] {
            if {$clock in $own} continue
            set_max_delay $bound -ignore_clock_latency -from $pin -to [get_clocks $clock]
        }
    }
}
