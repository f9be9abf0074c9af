# SRAM PORT-1 TIES
# Each unused port-1 pin of a macro gets a tie cell of its own, and on the flat macros these pins face
# the gaps, whose mouths the ring ports and the neighbours' port-0 pins already crowd. The pins of
# one macro and one level share a single tie cell, so two nets, not eleven, enter each gap. Repair
# would split a tie net that long again, so the shared cells and nets are kept from it.
set block [ord::get_db_block]
set shared_ties 0
set removed_ties 0
set shared {}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

foreach macro $macros {
    set keeper [dict create]
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(clk1|csb1|addr1\[\d+\])$} $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "" || ![string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]} continue
        set level [[$driver getMTerm] getName]
        if {![dict exists $keeper $level]} {
            dict set keeper $level $net
            lappend shared $net [$driver getInst]
            continue
        }
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
        set tie [$driver getInst]
        set busy 0
        foreach output [$tie getITerms] {
            if {$output ne $driver && [$output isOutputSignal] && [$output getNet] ne "NULL"} { set busy 1 }
        }
        if {$busy} continue
        $iterm disconnect
        $iterm connect [dict get $keeper $level]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed_ties
    }
    incr shared_ties [dict size $keeper]
}
foreach {net tie} $shared {
    $net setDoNotTouch 1
    $tie setDoNotTouch 1
}
puts "macro ties: $shared_ties shared tie cells, $removed_ties removed"
