# BLOCK SDC READER
# The block's SDC is run in a child interpreter in which every command that the top takes over only
# records its arguments, and every other command does nothing. Object queries return {kind patterns}.
proc read_block_sdc {path} {
    set reader [interp create]
    $reader eval {
        set ::clock_tree_built 1
        set ::recorded {}
        proc unknown {args} { return "" }
        proc source {args} {}
        proc get_ports {args} { list ports [lindex $args end] }
        proc get_clocks {args} { list clocks [lindex $args end] }
        proc all_inputs {} { list inputs {} }
        proc all_outputs {} { list outputs {} }
        proc all_clocks {} { list clocks {} }
        proc at_mean_arrival {clock} { list -clock $clock }
        foreach command {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load
                set_input_delay set_output_delay set_false_path set_max_delay} {
            proc $command {args} "lappend ::recorded \[list $command \$args\]; return {}"
        }
    }
    set channel [open $path r]
    $reader eval [read $channel]
    close $channel
    set recorded [$reader eval {set ::recorded}]
    interp delete $reader
    return $recorded
}

# Options that take a value; every other option is a flag
proc parse_options {arguments} {
    set valued {-name -period -clock -lib_cell -pin -reference_pin -from -to -through}
    set options {}
    set positions {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {$word in $valued} {
                dict set options $word [lindex $arguments [incr index]]
            } else {
                dict set options $word 1
            }
        } else {
            lappend positions $word
        }
    }
    list $options $positions
}

# Whether a block object {kind patterns} names a pin of the given name and direction
proc names_pin {object pin direction} {
    lassign $object kind patterns
    switch $kind {
        ports {
            # Brackets name a bus bit here, as in the SDC, not a set of characters
            foreach pattern $patterns {
                if {[string match [string map {[ \\[ ] \\]} $pattern] $pin]} { return 1 }
            }
            return 0
        }
        inputs { return [expr {$direction eq "input"}] }
        outputs { return [expr {$direction eq "output"}] }
    }
    return 0
}
