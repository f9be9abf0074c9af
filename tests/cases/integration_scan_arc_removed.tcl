# The setup arc of scan_in[3] is taken out of the shift model, so that input has no setup check
lassign $argv source target
set channel [open $source r]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set depth 0
set removed 0
set edited {}
foreach line $lines {
    if {!$depth} {
        regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin
        if {$pin ne "scan_in\[3\]" || ![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            lappend edited $line
            continue
        }
        set group {}
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {!$depth} {
        if {[regexp {timing_type\s*:\s*setup_rising} [join $group "\n"]]} {
            incr removed
        } else {
            lappend edited {*}$group
        }
    }
}
if {$removed != 1} {
    puts stderr "found $removed setup arcs of scan_in\[3\] in $source, where one is expected"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $edited "\n"]
close $channel
