# The gate area behind rf_data[4] shrinks a thousandfold in the abstract, which puts the pin's own
# wire far past any ratio that diodes of the top can cure
lassign $argv source target
set channel [open $source r]
set lines [split [read $channel] "\n"]
close $channel
set inside 0
set changed 0
set edited {}
foreach line $lines {
    if {[regexp {^\s*PIN rf_data\[4\]\s*$} $line]} { set inside 1 }
    if {[regexp {^\s*END rf_data\[4\]\s*$} $line]} { set inside 0 }
    if {$inside && [regexp {^(\s*ANTENNAGATEAREA\s+)(\S+)(.*)$} $line -> head area tail]} {
        set line [format "%s%.6f%s" $head [expr {$area / 1000.0}] $tail]
        incr changed
    }
    lappend edited $line
}
if {!$changed} {
    puts stderr "no gate area of rf_data\[4\] in $source"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $edited "\n"]
close $channel
