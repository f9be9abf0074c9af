# A view loses every timing group of the given type on one pin, against one clock where it is given
lassign $argv source target pin type clock
set channel [open $source r]
set lines [split [read $channel] "\n"]
close $channel
set current ""
set depth 0
set group {}
set group_depth -1
set removed 0
set edited {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set current $name }
    if {$group_depth < 0 && $current eq $pin && [regexp {^\s*timing\s*\(\s*\)} $line]} {
        set group_depth $depth
        set group {}
    }
    incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
    if {$group_depth < 0} {
        lappend edited $line
        continue
    }
    lappend group $line
    if {$depth == $group_depth} {
        set text [join $group "\n"]
        if {[regexp "timing_type\\s*:\\s*$type\\s*;" $text]
                && ($clock eq "" || [regexp "related_pin\\s*:\\s*\"$clock\"" $text])} {
            incr removed
        } else {
            lappend edited {*}$group
        }
        set group_depth -1
    }
}
if {!$removed} {
    puts stderr "no $type arc on $pin[expr {$clock eq "" ? "" : " against $clock"}] in $source"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $edited "\n"]
close $channel
