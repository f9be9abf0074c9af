# The load limit of ring_out_valid in the model falls to 1 fF, which the wire to its cell breaks
lassign $argv source target
set channel [open $source r]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set changed 0
set edited {}
foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} { set pin $name }
    if {$pin eq "ring_out_valid" && [regexp {^(\s*max_capacitance\s*:\s*)[0-9.]+(\s*;.*)$} $line -> head tail]} {
        set line ${head}0.00100$tail
        incr changed
    }
    lappend edited $line
}
if {!$changed} {
    puts stderr "no load limit of ring_out_valid in $source"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $edited "\n"]
close $channel
