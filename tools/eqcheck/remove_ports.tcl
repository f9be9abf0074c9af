lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# PORT LIST
set start [string first "module " $text]
set end [string first ";" $text $start]
set header [string range $text $start $end]
foreach port $ports {
    set pattern "(\[(,\\s\])\\\\?[string map {[ \\[ ] \\]} $port]\\s*(,|\\))"
    if {![regexp $pattern $header]} {
        puts stderr "remove_ports: no port $port in $source"
        exit 1
    }
    regsub $pattern $header {\1\2} header
    regsub -all {,\s*,} $header {,} header
    regsub {,\s*\)} $header {)} header
    regsub {\(\s*,} $header {(} header
}
set text [string replace $text $start $end $header]

# DECLARATIONS
foreach port $ports {
    set pattern "(^|\n)(\\s*)output((?:\\s*\\\[\[^\]\]*\\\])?\\s+)[string map {[ \\[ ] \\]} $port](\\s*;)"
    if {[regsub $pattern $text "\\1\\2wire\\3$port\\4" text] != 1} {
        puts stderr "remove_ports: no output declaration of $port in $source"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
