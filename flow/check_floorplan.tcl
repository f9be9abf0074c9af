read_db $env(HSP_DB)
if {[info exists env(HSP_EDIT)]} {
    source $env(HSP_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc fail {topic text} {
    upvar #0 failures failures
    puts "FAIL $topic: $text"
    incr failures
}

proc pass {topic text} {
    puts "PASS $topic: $text"
}

proc microns {value} {
    upvar #0 dbu dbu
    format %.2f [expr {$value / double($dbu)}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$width <= 0 || $height <= 0} { return 0 }
    expr {double($width) * $height}
}

proc box {object} {
    set shape [$object getBBox]
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

# Utilization target
set target_pct 45.0
set tolerance_pct 3.0

# MACRO SLOTS
# Slots and orientations as the plan gives them, from west to east in each row.
set expected_slots {
    u_lbuf_ram0.u_macro_lo {N1 MY}
    u_lbuf_ram0.u_macro_hi {N2 R0}
    u_hlib_ram.u_macro_lo  {N3 MY}
    u_hlib_ram.u_macro_hi  {N4 R0}
    u_lbuf_ram1.u_macro_lo {S1 R180}
    u_lbuf_ram1.u_macro_hi {S2 MX}
    u_flib_ram.u_macro_lo  {S3 R180}
    u_flib_ram.u_macro_hi  {S4 MX}
}
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set rows_of_macros [dict create N {} S {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set side [expr {[lindex [box $inst] 1] > $die_middle ? "N" : "S"}]
    dict lappend rows_of_macros $side $inst
}
set found_slots {}
foreach side {N S} {
    set members [lsort -command {apply {{a b} {
        expr {[lindex [box $a] 0] - [lindex [box $b] 0]}
    }}} [dict get $rows_of_macros $side]]
    set column 0
    foreach inst $members {
        incr column
        dict set found_slots [string map {\\ ""} [$inst getName]] [list $side$column [$inst getOrient] $inst]
    }
}
if {[dict size $found_slots] != 8} {
    fail macro "expected 8 macros, found [dict size $found_slots]"
}
dict for {name slot} $expected_slots {
    if {![dict exists $found_slots $name]} {
        fail macro "$name is missing"
        continue
    }
    lassign [dict get $found_slots $name] found_slot found_orientation
    if {[list $found_slot $found_orientation] ne $slot} {
        fail macro "$name sits in $found_slot $found_orientation, expected $slot"
    } else {
        pass macro "$name in $found_slot $found_orientation"
    }
}

# BAND AND KEEP-OUTS
# The band lies between the two macro rows. Gaps, end slivers and the strips to the die edge must be
# covered by placement blockages and hold no rows.
set south_top [$die yMin]
set north_bottom [$die yMax]
foreach {name slot} $found_slots {
    lassign [box [lindex $slot 2]] x0 y0 x1 y1
    if {[string index [lindex $slot 0] 0] eq "S"} {
        set south_top [expr {max($south_top, $y1)}]
    } else {
        set north_bottom [expr {min($north_bottom, $y0)}]
    }
}
set band [list [$die xMin] $south_top [$die xMax] $north_bottom]

set keep_outs {}
foreach side {S N} {
    if {$side eq "S"} {
        set row_bottom [$die yMin]
        set row_top $south_top
    } else {
        set row_bottom $north_bottom
        set row_top [$die yMax]
    }
    set members [lsort -command {apply {{a b} {
        expr {[lindex [box $a] 0] - [lindex [box $b] 0]}
    }}} [dict get $rows_of_macros $side]]
    set left [$die xMin]
    set index 0
    foreach inst $members {
        lassign [box $inst] x0 y0 x1 y1
        set kind [expr {$index == 0 ? "west sliver" : "gap $index"}]
        lappend keep_outs "$side $kind" [list $left $row_bottom $x0 $row_top]
        if {$side eq "S"} {
            lappend keep_outs "$side strip under [$inst getName]" [list $x0 $row_bottom $x1 $y0]
        } else {
            lappend keep_outs "$side strip over [$inst getName]" [list $x0 $y1 $x1 $row_top]
        }
        set left $x1
        incr index
    }
    lappend keep_outs "$side east sliver" [list $left $row_bottom [$die xMax] $row_top]
}

set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    lappend blockages [box $blockage]
}
set row_boxes {}
foreach site_row [$block getRows] { lappend row_boxes [box $site_row] }

foreach {name area} $keep_outs {
    lassign $area x0 y0 x1 y1
    set size [expr {double($x1 - $x0) * ($y1 - $y0)}]
    if {$size <= 0} continue
    set covered 0.0
    foreach blockage $blockages { set covered [expr {$covered + [overlap $area $blockage]}] }
    set rows 0.0
    foreach row_box $row_boxes { set rows [expr {$rows + [overlap $area $row_box]}] }
    if {$covered < 0.999 * $size} {
        fail keep-out "$name ([microns $x0] [microns $y0] [microns $x1] [microns $y1]) is [format %.1f [expr {100 * $covered / $size}]]% blocked"
    } elseif {$rows > 0} {
        fail keep-out "$name holds placement rows"
    } else {
        pass keep-out "$name blocked"
    }
}

# UTILIZATION
# Standard-cell area, scan flops and placer buffers included, over the row area that no macro or
# blockage covers. The rows that touch a macro are cut at the macro's halo, so the open area is
# slightly smaller than the band.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set open_area 0.0
foreach row_box $row_boxes {
    set open [expr {double([lindex $row_box 2] - [lindex $row_box 0]) * ([lindex $row_box 3] - [lindex $row_box 1])}]
    foreach blockage $blockages { set open [expr {$open - [overlap $row_box $blockage]}] }
    foreach {name slot} $found_slots { set open [expr {$open - [overlap $row_box [box [lindex $slot 2]]]}] }
    set open_area [expr {$open_area + $open}]
}
set band_area [overlap $band $band]
if {$open_area <= 0} {
    fail utilization "no area is open to placement"
} else {
    set utilization [expr {100.0 * $cell_area / $open_area}]
    set text [format "%.1f%% (cells %.0f um2, open %.0f um2, band %.0f um2), target %.0f +- %.0f" \
        $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$open_area / $dbu / $dbu}] \
        [expr {$band_area / $dbu / $dbu}] $target_pct $tolerance_pct]
    if {abs($utilization - $target_pct) > $tolerance_pct} {
        fail utilization $text
    } else {
        pass utilization $text
    }
}

# PINS
set gaps {}
set members [lsort -command {apply {{a b} {
    expr {[lindex [box $a] 0] - [lindex [box $b] 0]}
}}} [dict get $rows_of_macros S]]
for {set index 1} {$index < [llength $members]} {incr index} {
    lappend gaps [list [lindex [box [lindex $members [expr {$index - 1}]]] 2] [lindex [box [lindex $members $index]] 0]]
}
set pin_faults 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail pins "$name is not placed"
        incr pin_faults
        continue
    }
    lassign [box [lindex $pins 0]] x0 y0 x1 y1
    set layers {}
    foreach pin $pins { foreach shape [$pin getBoxes] { lappend layers [[$shape getTechLayer] getName] } }
    set layers [lsort -unique $layers]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {"met5" ni $layers} {
            fail pins "supply pin $name has no met5 pin"
            incr pin_faults
        }
        continue
    }
    if {"met5" in $layers} {
        fail pins "$name uses met5, which carries power only"
        incr pin_faults
    }
    if {[string match rf_* $name]} {
        set fits [expr {$x0 == [$die xMin] && $y0 >= $south_top && $y1 <= $north_bottom}]
        set want "west edge within the band"
    } elseif {[string match iq_* $name] || [string match ds_* $name]} {
        set fits [expr {$x1 == [$die xMax] && $y0 >= $south_top && $y1 <= $north_bottom}]
        set want "east edge within the band"
    } else {
        set fits 0
        set gap_index 0
        foreach gap $gaps {
            incr gap_index
            if {$y0 == [$die yMin] && $x0 >= [lindex $gap 0] && $x1 <= [lindex $gap 1]} {
                set fits [expr {$name ne "clk" || $gap_index == 2}]
            }
        }
        set want [expr {$name eq "clk" ? "south edge in gap 2" : "south edge in a gap"}]
    }
    if {!$fits} {
        fail pins "$name at ([microns $x0] [microns $y0]) is not on the $want"
        incr pin_faults
    }
}
if {!$pin_faults} {
    pass pins "[llength [$block getBTerms]] pins on their edges"
}

# LAYERS
# Signals stay on met1 to met4 by the flow's settings, and met5 carries the supply only.
set channel [open $env(HSP_CONFIG) r]
set settings [read $channel]
close $channel
foreach {variable expected} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4} {
    if {![regexp "export $variable\\s*\\??=\\s*(\\S+)" $settings -> value]} {
        fail layers "$variable is not set"
    } elseif {$value ne $expected} {
        fail layers "$variable is $value, expected $expected"
    } else {
        pass layers "$variable = $value"
    }
}
set met5_nets {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "met5"} {
                lappend met5_nets [$net getName]
            }
        }
    }
}
set met5_nets [lsort -unique $met5_nets]
if {$met5_nets ne {VGND VPWR}} {
    fail layers "met5 straps belong to {$met5_nets}, expected VGND and VPWR"
} else {
    pass layers "met5 straps on VGND and VPWR only"
}

# SCAN CHAINS
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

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

proc is_buffer {inst} {
    regexp {^sky130_fd_sc_hd__((clk)?buf_[0-9]+|dlygate4sd[0-9]_[0-9]+|dlymetal6s[0-9]s_[0-9]+)$} [[$inst getMaster] getName]
}

# The AND that holds scan_out at 0 outside test mode
proc is_scan_out_gate {iterm} {
    set inst [$iterm getInst]
    if {![string match sky130_fd_sc_hd__and2_* [[$inst getMaster] getName]]} { return 0 }
    set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
    expr {[$other getNet] ne "NULL" && [[$other getNet] getName] eq "test_mode"}
}

proc is_scan_flop {inst} {
    regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]
}

# Scan data loads and output ports that a net reaches through buffers.
proc reached {net} {
    set loads {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads $inst
            } elseif {[is_buffer $inst] || [is_scan_out_gate $iterm]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    list $loads $ports
}

set all_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
        dict set all_flops [$inst getName] 0
    } elseif {[regexp {^sky130_fd_sc_hd__(df|edf)} $master_name]} {
        incr plain_flops
    }
}
if {$plain_flops} {
    fail scan "$plain_flops flops have no scan twin in the layout"
}

set on_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
    set expected_clock [expr {$chain < 7 ? "clk" : "ring_clk"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fail scan "chain $chain has no scan_in"
        continue
    }
    set length 0
    set net [$scan_in getNet]
    set last ""
    set fault ""
    while {1} {
        lassign [reached $net] loads ports
        if {[llength $loads] > 1} {
            set fault "branches after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        if {![llength $loads]} {
            if {"scan_out\[$chain\]" ni $ports} {
                set fault "ends at [expr {$last eq "" ? "scan_in" : [$last getName]}] without reaching scan_out\[$chain\]"
            }
            break
        }
        set inst [lindex $loads 0]
        if {[dict get $all_flops [$inst getName]]} {
            set fault "passes [$inst getName] twice"
            break
        }
        dict set all_flops [$inst getName] 1
        set source [clock_source [$inst findITerm CLK]]
        if {$source ne $expected_clock} {
            set fault "[$inst getName] is clocked from '$source'"
            break
        }
        incr length
        set last $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set fault "[$inst getName] has no output net"
            break
        }
    }
    if {$fault eq "" && $last ne "" && [string match *sync_stage1* [$last getName]]} {
        set fault "ends on a synchronizer's first stage [$last getName]"
    }
    if {$fault ne ""} {
        fail scan "chain $chain $fault"
    } elseif {!$length} {
        fail scan "chain $chain is empty"
    } else {
        pass scan "chain $chain: $length flops on $expected_clock"
    }
    incr on_chains $length
}
set left_out [llength [lsearch -all -exact [dict values $all_flops] 0]]
if {$left_out} {
    fail scan "$left_out scan flops are on no chain"
} else {
    pass scan "all [dict size $all_flops] scan flops on chains"
}

if {$failures} {
    puts "check_floorplan: $failures check(s) failed"
    exit 1
}
puts "check_floorplan: all checks passed"
