set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap_down {value pitch origin} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

proc snap_up {value pitch origin} {
    expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}
}

proc block_placement {block left bottom right top {soft 0}} {
    set dbu [$block getDbUnitsPerMicron]
    if {$right - $left < 0.01 || $top - $bottom < 0.01} return
    set blockage [odb::dbBlockage_create $block \
        [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    if {$soft} { $blockage setSoft }
}

# MACROS
# Three flat macros a row, line buffer at the west end next to the input logic and each library at
# the east end next to its band filter. Port 0 faces the band, and each macro's side pins face a gap.
set slots {
    u_lbuf_ram1.u_macro_lo {south 0 R180}
    u_lbuf_ram1.u_macro_hi {south 1 R180}
    u_flib_ram.u_macro     {south 2 MX}
    u_lbuf_ram0.u_macro_lo {north 0 MY}
    u_lbuf_ram0.u_macro_hi {north 1 MY}
    u_hlib_ram.u_macro     {north 2 R0}
}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { incr macro_count }
}
if {$macro_count != [dict size $slots]} {
    error "expected [dict size $slots] instances of $sram_master, found $macro_count"
}

set master [[ord::get_db] findMaster $sram_master]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set gap $::env(HSP_MACRO_GAP)
set strip $::env(HSP_EDGE_STRIP)

set band_bottom [snap_up [expr {$core_bottom + $strip + $macro_height}] $row_height $core_bottom]
set band_top [snap_down [expr {$core_top - $strip - $macro_height}] $row_height $core_bottom]

set rows_right {south 0 north 0}
set gaps {south {} north {}}
dict for {name slot} $slots {
    lassign $slot side column orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "macro $name not found"
    }
    set x [snap_down [expr {$core_left + $strip + $column * ($macro_width + $gap)}] $site_width $core_left]
    set y [expr {$side eq "south" ? $band_bottom - $macro_height : $band_top}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts "macro $name slot [string toupper [string index $side 0]][expr {$column + 1}] at $x $y $orientation"
    dict set rows_right $side [expr {max([dict get $rows_right $side], $x + $macro_width)}]
    if {$column > 0} {
        set previous_right [expr {[snap_down [expr {$core_left + $strip + ($column - 1) * ($macro_width + $gap)}] \
            $site_width $core_left] + $macro_width}]
        dict lappend gaps $side [list $previous_right $x]
    }
}
foreach side {south north} {
    dict set gaps $side [lsort -real -index 0 [dict get $gaps $side]]
}

# POCKETS
# Each row ends east of its library macro, and the pocket between that macro and the east edge holds
# rows for logic when HSP_POCKET_ROWS is 1. They join the band's rows, so the pockets and the band's
# east end form one open column across the die.
set pocket_rows [expr {[info exists ::env(HSP_POCKET_ROWS)] ? $::env(HSP_POCKET_ROWS) : 0}]
set pocket_left [snap_up [expr {max([dict get $rows_right south], [dict get $rows_right north]) + $gap}] \
    $site_width $core_left]
set pocket_bottom [snap_up [expr {$core_bottom + $strip}] $row_height $core_bottom]
set pocket_top [snap_down [expr {$core_top - $strip}] $row_height $core_bottom]
puts [format "band %.2f to %.2f um, pocket from %.2f um, pocket rows %d" $band_bottom $band_top $pocket_left $pocket_rows]

# KEEP-OUTS
# The macro rows take no cells, as in the main block, except the rows of the clock's entry gap, which
# hold the tree's root under a soft blockage, and the pockets when they hold rows.
set clock_gap [lindex [dict get $gaps south] 0]
lassign $clock_gap clock_left clock_right
set clock_left [snap_up $clock_left $site_width $core_left]
set clock_right [snap_down $clock_right $site_width $core_left]
set row_right [expr {$pocket_rows ? $pocket_left : $core_right}]

block_placement $block $core_left $core_bottom $clock_left $band_bottom
block_placement $block $clock_left $core_bottom $clock_right $pocket_bottom
block_placement $block $clock_left $pocket_bottom $clock_right $band_bottom 1
block_placement $block $clock_right $core_bottom $row_right $band_bottom
block_placement $block $core_left $band_top $row_right $core_top
if {$pocket_rows} {
    block_placement $block $pocket_left $core_bottom $core_right $pocket_bottom
    block_placement $block $pocket_left $pocket_top $core_right $core_top
}

# MACRO EDGES
# The macros' port-0 pins enter the band along its edges, so a strip there is kept for them.
set edge_keepout [expr {[info exists ::env(HSP_EDGE_KEEPOUT)] ? $::env(HSP_EDGE_KEEPOUT) : 0}]
if {$edge_keepout > 0} {
    block_placement $block $core_left $band_bottom $row_right [expr {$band_bottom + $edge_keepout}] 1
    block_placement $block $core_left [expr {$band_top - $edge_keepout}] $row_right $band_top 1
}

# POCKET CORNERS
# Traffic between a pocket and the band turns round the library macro's corner, so a square there
# holds repair buffers only.
set corner [expr {[info exists ::env(HSP_CORNER_KEEPOUT)] ? $::env(HSP_CORNER_KEEPOUT) : 0}]
if {$pocket_rows && $corner > 0} {
    block_placement $block $pocket_left [expr {$band_bottom - $corner}] [expr {$pocket_left + $corner}] $band_bottom 1
    block_placement $block $pocket_left $band_top [expr {$pocket_left + $corner}] [expr {$band_top + $corner}] 1
}

# ROWS
# Rows outside the band are removed, but for the clock gap's short rows and the pockets' rows.
foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    if {[$box yMin] >= round($band_bottom * $dbu) && [$box yMax] <= round($band_top * $dbu)} continue
    set name [$site_row getName]
    set orient [$site_row getOrient]
    set pitch [$site getWidth]
    set row_left [$box xMin]
    set row_y [$box yMin]
    set row_top [$box yMax]
    odb::dbRow_destroy $site_row
    if {$row_y < round($pocket_bottom * $dbu) || $row_top > round($pocket_top * $dbu)} continue
    set spans {}
    if {$row_top <= round($band_bottom * $dbu)} {
        lappend spans [list $clock_left $clock_right gap]
    }
    if {$pocket_rows} {
        lappend spans [list $pocket_left $core_right pocket]
    }
    foreach span $spans {
        lassign $span left right suffix
        set start [expr {$row_left + int(ceil((round($left * $dbu) - $row_left) / double($pitch))) * $pitch}]
        set sites [expr {(round($right * $dbu) - $start) / $pitch}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$suffix $site $start $row_y $orient HORIZONTAL $sites $pitch
        }
    }
}

# PINS
# The pins keep the main block's order along each edge. Its pin file gives their shapes and places:
# the west and east groups move to the middle of this band, and each south group moves with the gap
# that it stands in, the first pinned gap of the main block to this block's first gap, and so on.
set main_macros {}
set main_pins {}
set pin_name ""
set pin_shape {}
set pins_file [open $::env(HSP_PINS_DEF)]
while {[gets $pins_file line] >= 0} {
    if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> main_width main_height]} continue
    if {[regexp {^\s*- \S+ sky130_sram_\S+ \+ FIXED \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> x y orient]} {
        lappend main_macros [list $x $y $orient]
    } elseif {[regexp {^\s*- (\S+) \+ NET \S+ .*\+ USE SIGNAL} $line -> name]} {
        set pin_name $name
        set pin_shape {}
    } elseif {$pin_name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        set pin_shape [list $layer $x1 $y1 $x2 $y2]
    } elseif {$pin_name ne "" && [regexp {\+ FIXED \( (-?\d+) (-?\d+) \) N ;} $line -> x y]} {
        lappend main_pins [list $pin_name $x $y {*}$pin_shape]
        set pin_name ""
    }
}
close $pins_file

# South gaps of the main block between its macros on the die's south edge
set main_south {}
foreach macro $main_macros {
    lassign $macro x y orient
    if {$y > $main_height / 4 || $orient ni {S FS}} continue
    lappend main_south [list $x [expr {$x + round($macro_width * $dbu)}]]
}
set main_south [lsort -integer -index 0 $main_south]
set main_gaps {}
for {set i 0} {$i < [llength $main_south] - 1} {incr i} {
    lappend main_gaps [list [lindex $main_south $i 1] [lindex $main_south [expr {$i + 1}] 0]]
}

# Main gaps that hold pins, in order from the west
set pinned_gaps {}
foreach pin $main_pins {
    lassign $pin name x y
    if {$y >= 1000 || $x < 1000 || $x > $main_width - 1000} continue
    set index 0
    foreach main_gap $main_gaps {
        if {$x > [lindex $main_gap 0] && $x < [lindex $main_gap 1] && $index ni $pinned_gaps} { lappend pinned_gaps $index }
        incr index
    }
}
set pinned_gaps [lsort -integer $pinned_gaps]
if {[llength $pinned_gaps] > [llength [dict get $gaps south]]} {
    error "pins: the main block has pins in [llength $pinned_gaps] south gaps, this floorplan has [llength [dict get $gaps south]]"
}

# Group offsets: west and east pins to the middle of the band on the met3 track pitch, south pins by
# their gap on the site grid, which is also the met2 track pitch.
set band_middle [expr {($band_bottom + $band_top) / 2.0 * $dbu}]
set edges {W {} E {}}
foreach pin $main_pins {
    lassign $pin name x y
    if {$x < 1000} { dict lappend edges W $y } elseif {$x > $main_width - 1000} { dict lappend edges E $y }
}
set track [expr {round(0.68 * $dbu)}]
set shift {}
foreach edge {W E} {
    set ys [dict get $edges $edge]
    set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    dict set shift $edge [expr {round(($band_middle - $middle) / $track) * $track}]
}

set placed_pins 0
foreach pin $main_pins {
    lassign $pin name x y layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: $name of $::env(HSP_PINS_DEF) is no port of the block"
    }
    if {$x < 1000} {
        set new_x $x
        set new_y [expr {$y + [dict get $shift W]}]
    } elseif {$x > $main_width - 1000} {
        set new_x [expr {$x - $main_width + [[$block getDieArea] xMax]}]
        set new_y [expr {$y + [dict get $shift E]}]
    } elseif {$y < 1000} {
        set found -1
        set index 0
        foreach main_gap $main_gaps {
            if {$x > [lindex $main_gap 0] && $x < [lindex $main_gap 1]} { set found $index }
            incr index
        }
        if {$found < 0} {
            error "pins: $name stands in no south gap of the main block"
        }
        set target [lindex [dict get $gaps south] [lsearch $pinned_gaps $found]]
        set new_x [expr {$x - [lindex $main_gaps $found 0] + round([lindex $target 0] * $dbu)}]
        set new_y $y
    } else {
        error "pins: $name is on the north edge, where this floorplan has no pins"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$new_x + $x1}] [expr {$new_y + $y1}] \
        [expr {$new_x + $x2}] [expr {$new_y + $y2}]
    $bpin setPlacementStatus LOCKED
    incr placed_pins
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "pins: port [$bterm getName] has no pin in $::env(HSP_PINS_DEF)"
    }
}
puts "pins: $placed_pins placed from the main block's order, west and east groups moved by [dict get $shift W] and [dict get $shift E] dbu"

# RING GAP MOUTH
# The ring ports come up the second south gap, and their wires turn along the band at its mouth, across
# the library's buses, so a square over the mouth holds repair buffers only (as in the main block).
set mouth [expr {[info exists ::env(HSP_MOUTH_KEEPOUT)] ? $::env(HSP_MOUTH_KEEPOUT) : 0}]
set mouth_margin [expr {[info exists ::env(HSP_MOUTH_MARGIN)] ? $::env(HSP_MOUTH_MARGIN) : 0}]
if {$mouth > 0} {
    set ring_pin [lindex [[$block findBTerm ring_clk] getBPins] 0]
    set ring_x [expr {([[$ring_pin getBBox] xMin] + [[$ring_pin getBBox] xMax]) / 2.0 / $dbu}]
    set mouth_gap {}
    foreach south_gap [dict get $gaps south] {
        if {$ring_x > [lindex $south_gap 0] && $ring_x < [lindex $south_gap 1]} { set mouth_gap $south_gap }
    }
    if {$mouth_gap eq ""} {
        error "ring gap mouth: ring_clk at $ring_x um lies in no south gap"
    }
    lassign $mouth_gap gap_left gap_right
    block_placement $block [expr {$gap_left - $mouth_margin}] $band_bottom [expr {$gap_right + $mouth_margin}] \
        [expr {$band_bottom + $mouth}] 1
    puts [format "ring gap mouth: soft square %.2f to %.2f um" [expr {$gap_left - $mouth_margin}] [expr {$gap_right + $mouth_margin}]]
}
