source [file dirname [info script]]/handoff_load.tcl

# PROJECT CONSTRAINTS
set mode $env(HSP_MODE)
set ::SIGNOFF_MODE $mode
read_sdc $env(HSP_SDC)

# Early and late arrival of the rising clock edge at a register's clock pin
proc arrival {clock name} {
    set pin [get_pins $name]
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set pattern [format {\(%s \^\) r ([-0-9.e]+):([-0-9.e]+)} $clock]
    if {![regexp $pattern $text -> early late]} {
        error "no arrival of $clock at $name"
    }
    list $early $late
}

# RESOLVED PORT DELAYS
# The written constraints give each port delay against a reference register. Each becomes a plain
# number from the clock edge: an input's budget plus the register's arrival, an output's minus it,
# late for the setup side of a launch and early for its capture, and the other way round for hold.
set written $env(HSP_OUT).written
write_sdc -digits 6 $written
set source [open $written]
set lines [split [read $source] \n]
close $source
file delete $written

set delay_line {^(set_input_delay|set_output_delay) ([-0-9.e]+) -clock \[get_clocks \{([^\}]+)\}\]( -min| -max)? -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
set resolved 0
set out [open $env(HSP_OUT) w]
puts $out "# Hand-off constraints of $env(HSP_CELL) in mode $mode at $corner, written by make handoff from"
puts $out "# [file tail $env(HSP_SDC)] on the final netlist and parasitics. Port delays are plain numbers from"
puts $out "# the clock edge. Times in ns, loads in pF."
foreach line $lines {
    if {[string match "# generated-by:*" $line]} continue
    if {![string match "*-reference_pin*" $line]} {
        puts $out $line
        continue
    }
    if {![regexp $delay_line $line -> command budget clock side reference ports]} {
        error "unexpected port delay: $line"
    }
    lassign [arrival $clock $reference] early late
    set sides [expr {$side eq "" ? {min max} : [string trim $side " -"]}]
    foreach side $sides {
        if {$command eq "set_input_delay"} {
            set shift [expr {$side eq "max" ? $late : $early}]
        } else {
            set shift [expr {$side eq "max" ? -$early : -$late}]
        }
        puts $out [format "%s %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" \
            $command [expr {$budget + $shift}] $clock $side $ports]
    }
    incr resolved
}
close $out
if {!$resolved} {
    error "no port delay had a reference register"
}
puts "resolved $resolved port delays into $env(HSP_OUT)"
