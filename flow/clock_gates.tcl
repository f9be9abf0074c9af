# CLOCK GATE COPIES
# A gate that clocks a few hundred registers across the band makes the tree go several levels deeper
# behind it, and every other branch is padded to match. Such gates are copied before the tree is
# built, each copy taking a strip of at most HSP_GATE_GROUP registers next to it. Every copy's clock
# pin toggles in every cycle, so the groups are made as large as the insertion delay allows.
set block [ord::get_db_block]
set largest_group $::env(HSP_GATE_GROUP)

foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] ne $inst} { lappend sinks [list [lindex [$iterm getAvgXY] 1] $iterm] }
    }
    set count [llength $sinks]
    if {$count <= $largest_group} continue

    set groups [expr {($count + $largest_group - 1) / $largest_group}]
    set size [expr {($count + $groups - 1) / $groups}]
    set sinks [lsort -integer -index 0 $sinks]
    for {set group 1} {$group < $groups} {incr group} {
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$group"]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_copy$group"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set x 0
        set y 0
        foreach member $members {
            set iterm [lindex $member 1]
            $iterm disconnect
            $iterm connect $net
            set location [$iterm getAvgXY]
            incr x [lindex $location 1]
            incr y [lindex $location 2]
        }
        $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $copy setPlacementStatus PLACED
    }
    puts "[$inst getName]: $count registers, now on $groups gates"
}
global_connect
