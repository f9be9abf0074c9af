# The setup of rf_valid in the model grows by 8 ns, which breaks its 5.0 ns input budget
lassign $argv source target
set channel [open $source r]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set setup 0
set changed 0
set edited {}
foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} { set pin $name }
    if {[regexp {^\s*timing\s*\(} $line]} { set setup 0 }
    if {[regexp {timing_type\s*:\s*setup_rising} $line]} { set setup 1 }
    if {$pin eq "rf_valid" && $setup && [regexp {^(\s*(values\()?")([^"]*)(".*)$} $line -> head - numbers tail]} {
        set line $head[join [lmap value [split $numbers ,] { format %.5f [expr {$value + 8.0}] }] ,]$tail
        incr changed
    }
    lappend edited $line
}
if {!$changed} {
    puts stderr "no setup table of rf_valid in $source"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $edited "\n"]
close $channel
