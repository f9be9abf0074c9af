# rf_valid is moved 0.17 um north in the abstract, half way between two met3 tracks
lassign $argv source target
set channel [open $source r]
set lines [split [read $channel] "\n"]
close $channel
set inside 0
set moved 0
set edited {}
foreach line $lines {
    if {[regexp {^\s*PIN rf_valid\s*$} $line]} { set inside 1 }
    if {$inside && !$moved && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
        set line [format "%s%s %s %s %s%s" $head $x1 [expr {$y1 + 0.17}] $x2 [expr {$y2 + 0.17}] $tail]
        set moved 1
    }
    lappend edited $line
}
if {!$moved} {
    puts stderr "no shape of rf_valid in $source"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $edited "\n"]
close $channel
