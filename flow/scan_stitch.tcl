set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Follows a clock pin back through buffers, inverters and clock gates to the port that drives it.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops up and down columns from west to east. An even number of columns starts and ends the
# chain at the south side, where the scan pins are.
proc serpentine {flops columns} {
    set placed {}
    foreach inst $flops { lappend placed [list $inst {*}[location $inst]] }
    set placed [lsort -integer -index 1 $placed]
    set per_column [expr {int(ceil([llength $placed] / double($columns)))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set members [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        set members [lsort -integer -index 2 $members]
        if {$column % 2} { set members [lreverse $members] }
        foreach member $members { lappend order [lindex $member 0] }
    }
    return $order
}

proc is_first_stage {inst} {
    string match *sync_stage1* [$inst getName]
}

# Falling-edge flops go first, so the chain needs no lockup latch, and the last flop is never a
# synchronizer's first stage, whose output must feed nothing but the second stage.
proc finish_chain {order} {
    set falling {}
    set rising {}
    foreach inst $order {
        if {[regexp {^sky130_fd_sc_hd__sdf[a-z]*n_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set order [concat $falling $rising]
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
        if {![is_first_stage [lindex $order $index]]} break
    }
    if {$index <= 0 && [is_first_stage [lindex $order end]]} {
        error "every flop of a chain is a synchronizer's first stage"
    }
    set last [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $last
    return $order
}

# COLLECT SCAN FLOPS
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $source]} {
        error "scan flop [$inst getName] is clocked from '$source'"
    }
    dict lappend domains $source $inst
}

# CHAINS
# Chains 0 to 6 split the clk flops into slices from west to east, and chain 7 takes the ring_clk flops.
set chains {}
set core_flops [lsort -command {apply {{a b} {
    expr {[lindex [location $a] 0] - [lindex [location $b] 0]}
}}} [dict get $domains clk]]
set per_chain [expr {int(ceil([llength $core_flops] / 7.0))}]
for {set chain 0} {$chain < 7} {incr chain} {
    set slice [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [finish_chain [serpentine $slice 8]]
}
lappend chains [finish_chain [serpentine [dict get $domains ring_clk] 4]]

# STITCH
proc follow_tie {net} {
    set load ""
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set master [[$driver getInst] getMaster]
        if {[string match sky130_fd_sc_hd__conb_* [$master getName]]} {
            return [list $net $load]
        }
        if {![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [$master getName]]} { return "" }
        set load [[$driver getInst] findITerm A]
        set net [$load getNet]
    }
    return ""
}

set test_mode [$block findNet test_mode]
set gate_master [$db findMaster sky130_fd_sc_hd__and2_2]
set index 0
foreach order $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "missing scan port $index"
    }
    set previous [$scan_in getNet]
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # scan_out is tied low in the RTL. The tie's load on the way to the port now takes the last flop
    # through an AND with test_mode, so scan_out stays at 0 in functional mode and needs no budget there.
    set tie [follow_tie [$scan_out getNet]]
    if {$tie eq ""} {
        error "scan_out\[$index\] is not driven by a tie cell"
    }
    lassign $tie tie_net tie_load
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $gated
    lassign [location [lindex $order end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    if {$tie_load eq ""} {
        $scan_out connect $gated
    } else {
        $tie_load disconnect
        $tie_load connect $gated
    }
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie_inst [[lindex [$tie_net getITerms] 0] getInst]
        set used 0
        foreach iterm [$tie_inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $tie_net} { set used 1 }
        }
        odb::dbNet_destroy $tie_net
        if {!$used} { odb::dbInst_destroy $tie_inst }
    }
    puts "scan chain $index: [llength $order] flops"
    incr index
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop. Buffers are put in by location, up to 20 loads each, until the
# port drives no more than that.
set scan_enable [$block findNet scan_en]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_8]
set level 0
while {1} {
    set loads {}
    foreach iterm [$scan_enable getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= 20} break
    set groups [expr {int(ceil([llength $loads] / 20.0))}]
    set columns [expr {max(1, int(round(sqrt($groups))))}]
    set placed {}
    foreach iterm $loads { lappend placed [list $iterm {*}[location [$iterm getInst]]] }
    set placed [lsort -integer -index 1 $placed]
    set per_column [expr {int(ceil([llength $placed] / double($columns)))}]
    set count 0
    for {set column 0} {$column < $columns} {incr column} {
        set members [lsort -integer -index 2 [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
        for {set start 0} {$start < [llength $members]} {incr start 20} {
            set group [lrange $members $start [expr {$start + 19}]]
            set buffer [odb::dbInst_create $block $buffer_master "scan_en_buf_${level}_$count"]
            set net [odb::dbNet_create $block "scan_en_net_${level}_$count"]
            set x 0
            set y 0
            foreach member $group {
                [lindex $member 0] disconnect
                [lindex $member 0] connect $net
                set x [expr {$x + [lindex $member 1]}]
                set y [expr {$y + [lindex $member 2]}]
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $scan_enable
            [$buffer findITerm X] connect $net
            incr count
        }
    }
    puts "scan_en level $level: $count buffers"
    incr level
}

global_connect
