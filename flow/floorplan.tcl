set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]

proc snap_down {value pitch origin} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

proc snap_up {value pitch origin} {
    expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}
}

# MACROS
# Each row holds three flat macros and one turned one, at opposite corners. Port 0 faces the band, or
# for a turned macro the band end and the gap beside it, and each flat macro's side pins face a gap.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set slots {
    u_lbuf_ram1.u_macro_lo {south 0 MYR90}
    u_lbuf_ram1.u_macro_hi {south 1 R180}
    u_flib_ram.u_macro_lo  {south 2 MX}
    u_flib_ram.u_macro_hi  {south 3 MX}
    u_lbuf_ram0.u_macro_lo {north 0 MY}
    u_lbuf_ram0.u_macro_hi {north 1 MY}
    u_hlib_ram.u_macro_lo  {north 2 R0}
    u_hlib_ram.u_macro_hi  {north 3 MXR90}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend macros $inst }
}
if {[llength $macros] != 8} {
    error "expected 8 instances of $sram_master, found [llength $macros]"
}

set master [[lindex $macros 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set gap $::env(HSP_MACRO_GAP)
set strip $::env(HSP_EDGE_STRIP)
set halo $::env(HSP_MACRO_HALO)
set pitch $::env(HSP_MET5_PITCH)

proc turned {orientation} {
    expr {$orientation in {R90 R270 MXR90 MYR90}}
}

# The band edges fall on row boundaries, so no row is cut by a flat macro.
set band_bottom [snap_up [expr {$core_bottom + $strip + $macro_height}] $row_height $core_bottom]
set band_top [snap_down [expr {$core_top - $strip - $macro_height}] $row_height $core_bottom]

# The turned macros' met4 rings run west to east. Both must lie a whole number of met5 pitches apart,
# so each moves half the remainder away from its edge.
set south_turned [expr {$core_bottom + $strip}]
set north_turned [expr {$core_top - $strip - $macro_width}]
set shift [expr {fmod($north_turned - $south_turned, $pitch) / 2.0}]
set south_turned [expr {round(($south_turned + $shift) * 100) / 100.0}]
set north_turned [expr {round(($north_turned - $shift) * 100) / 100.0}]

set placed {}
foreach side {south north} {
    set x [expr {$core_left + $strip}]
    foreach column {0 1 2 3} {
        set name ""
        dict for {candidate slot} $slots {
            lassign $slot slot_side slot_column orientation
            if {$slot_side eq $side && $slot_column == $column} { set name $candidate; break }
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "macro $name not found"
        }
        set x [snap_down $x $site_width $core_left]
        if {[turned $orientation]} {
            set y [expr {$side eq "south" ? $south_turned : $north_turned}]
            set width $macro_height
        } else {
            set y [expr {$side eq "south" ? $band_bottom - $macro_height : $band_top}]
            set width $macro_width
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus LOCKED
        lappend placed $inst
        puts "macro $name slot [string toupper [string index $side 0]][expr {$column + 1}] at $x $y $orientation"
        set x [expr {$x + $width + $gap}]
    }
}
if {[llength $placed] != 8} {
    error "placed [llength $placed] of 8 macros"
}

# KEEP-OUTS
# Both macro rows, with their gaps and edge strips, take no cells, because logic between SRAMs
# overflows global routing at the gap mouths. The gap on a turned macro's port-0 side is the exception:
# its read data pins face that gap, too far from the band for the macro's 27.6 fF output limit, so the
# gap holds rows under a soft blockage, where repair buffers can stand but the placer puts no logic.
# Where a turned macro reaches into the band, a halo around it is kept free for its pins.
proc block_placement {block left bottom right top {soft 0}} {
    set dbu [$block getDbUnitsPerMicron]
    if {$right - $left < 0.01 || $top - $bottom < 0.01} return
    set blockage [odb::dbBlockage_create $block \
        [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    if {$soft} { $blockage setSoft }
}

set buffer_gaps {}
foreach inst $placed {
    if {![turned [$inst getOrient]]} continue
    set box [$inst getBBox]
    set macro_left [expr {[$box xMin] / double($dbu)}]
    set macro_right [expr {[$box xMax] / double($dbu)}]
    if {[$box yMin] / double($dbu) < $band_bottom} {
        set gap_left [snap_up $macro_right $site_width $core_left]
        set gap_right [snap_down [expr {$macro_right + $gap}] $site_width $core_left]
        set gap_bottom [snap_up [expr {$core_bottom + $strip}] $row_height $core_bottom]
        lappend buffer_gaps [list $gap_left $gap_bottom $gap_right $band_bottom]
    } else {
        set gap_left [snap_up [expr {$macro_left - $gap}] $site_width $core_left]
        set gap_right [snap_down $macro_left $site_width $core_left]
        set gap_top [snap_down [expr {$core_top - $strip}] $row_height $core_bottom]
        lappend buffer_gaps [list $gap_left $band_top $gap_right $gap_top]
    }
}
# The clock enters in the south row's middle gap, which holds rows for the tree's root as well, so
# that the long wire up the gap is driven by the tree and not by the port.
set south_flat {}
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box yMax] / double($dbu) <= $band_bottom + 0.01} {
        lappend south_flat [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
set south_flat [lsort -real -index 0 $south_flat]
set gap_left [snap_up [lindex $south_flat 0 1] $site_width $core_left]
set gap_right [snap_down [lindex $south_flat 1 0] $site_width $core_left]
set gap_bottom [snap_up [expr {$core_bottom + $strip}] $row_height $core_bottom]
lappend buffer_gaps [list $gap_left $gap_bottom $gap_right $band_bottom]

foreach {bottom top} [list $core_bottom $band_bottom $band_top $core_top] {
    set left $core_left
    foreach column [lsort -real -index 0 $buffer_gaps] {
        lassign $column gap_left gap_bottom gap_right gap_top
        if {$gap_bottom < $bottom - 0.01 || $gap_top > $top + 0.01} continue
        block_placement $block $left $bottom $gap_left $top
        block_placement $block $gap_left $bottom $gap_right $gap_bottom
        block_placement $block $gap_left $gap_top $gap_right $top
        block_placement $block $gap_left $gap_bottom $gap_right $gap_top 1
        set left $gap_right
    }
    block_placement $block $left $bottom $core_right $top
}

set turned_boxes {}
foreach inst $placed {
    if {![turned [$inst getOrient]]} continue
    set box [$inst getBBox]
    set left [expr {max($core_left, [$box xMin] / double($dbu) - $halo)}]
    set right [expr {min($core_right, [$box xMax] / double($dbu) + $halo)}]
    set bottom [expr {max($band_bottom, [$box yMin] / double($dbu) - $halo)}]
    set top [expr {min($band_top, [$box yMax] / double($dbu) + $halo)}]
    block_placement $block $left $bottom $right $top
    lappend turned_boxes [list $left $bottom $right $top]
}

# BAND ENDS
# The narrowed ends of the band are necks for the traffic between their logic and the rest. Past the
# port strip at the die edge they take repair buffers only.
set port_strip [expr {[info exists ::env(HSP_PORT_STRIP)] ? $::env(HSP_PORT_STRIP) : 0}]
if {$port_strip > 0} {
    foreach box $turned_boxes {
        lassign $box left bottom right top
        if {$left <= $core_left + $strip} {
            block_placement $block [expr {$core_left + $port_strip}] $top $right $band_top 1
        } else {
            block_placement $block $left $band_bottom [expr {$core_right - $port_strip}] $bottom 1
        }
    }
}

# TURNED MACRO CORNERS
# The traffic between a band end and the gap beside its turned macro turns round the macro's corner
# on the gap side, where global routing ran 1 track over with logic right at the halo. A square there
# beyond the halo holds repair buffers only.
set corner [expr {[info exists ::env(HSP_CORNER_KEEPOUT)] ? $::env(HSP_CORNER_KEEPOUT) : 0}]
if {$corner > 0} {
    foreach box $turned_boxes {
        lassign $box left bottom right top
        if {$left <= $core_left + $strip} {
            block_placement $block $right [expr {$top - $corner}] [expr {$right + $corner}] $top 1
        } else {
            block_placement $block [expr {$left - $corner}] $bottom $left [expr {$bottom + $corner}] 1
        }
    }
}

# MACRO EDGES
# The flat macros' port-0 pins enter the band along its edges, so a strip there is kept for them.
set edge_keepout [expr {[info exists ::env(HSP_EDGE_KEEPOUT)] ? $::env(HSP_EDGE_KEEPOUT) : 0}]
if {$edge_keepout > 0} {
    block_placement $block $core_left $band_bottom $core_right [expr {$band_bottom + $edge_keepout}] 1
    block_placement $block $core_left [expr {$band_top - $edge_keepout}] $core_right $band_top 1
}

# ROWS
# Rows outside the band would hold only taps, so they are removed and the band is all that cells can use.
# Rows that cross a turned macro's halo are cut at the halo, so that no tap lands inside it.
# The buffer gaps keep their own short rows.
foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    if {[$box yMin] >= round($band_bottom * $dbu) && [$box yMax] <= round($band_top * $dbu)} continue
    set site [$site_row getSite]
    set pitch [$site getWidth]
    set name [$site_row getName]
    set orient [$site_row getOrient]
    set row_left [$box xMin]
    set row_y [$box yMin]
    set row_top [$box yMax]
    odb::dbRow_destroy $site_row
    foreach column $buffer_gaps {
        lassign $column gap_left gap_bottom gap_right gap_top
        if {$row_y < round($gap_bottom * $dbu) || $row_top > round($gap_top * $dbu)} continue
        set start [expr {$row_left + int(ceil((round($gap_left * $dbu) - $row_left) / double($pitch))) * $pitch}]
        set sites [expr {(round($gap_right * $dbu) - $start) / $pitch}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_gap $site $start $row_y $orient HORIZONTAL $sites $pitch
        }
    }
}
foreach keepout $turned_boxes {
    lassign $keepout left bottom right top
    foreach site_row [$block getRows] {
        set box [$site_row getBBox]
        if {[$box yMax] <= round($bottom * $dbu) || [$box yMin] >= round($top * $dbu)} continue
        set site [$site_row getSite]
        set pitch [$site getWidth]
        set name [$site_row getName]
        set orient [$site_row getOrient]
        set row_left [$box xMin]
        set row_right [$box xMax]
        set row_y [$box yMin]
        odb::dbRow_destroy $site_row
        set cut_left [expr {$row_left + int(floor((round($left * $dbu) - $row_left) / double($pitch))) * $pitch}]
        set cut_right [expr {$row_left + int(ceil((round($right * $dbu) - $row_left) / double($pitch))) * $pitch}]
        set sites_west [expr {($cut_left - $row_left) / $pitch}]
        set sites_east [expr {($row_right - $cut_right) / $pitch}]
        if {$sites_west > 0} {
            odb::dbRow_create $block ${name}_west $site $row_left $row_y $orient HORIZONTAL $sites_west $pitch
        }
        if {$sites_east > 0} {
            odb::dbRow_create $block ${name}_east $site $cut_right $row_y $orient HORIZONTAL $sites_east $pitch
        }
    }
}

# PINS
# The pins are release 1.1's, so that the chip takes the block unchanged: data on the west and east
# edges within the band's narrowed ends, clock, reset and test pins in the south row's middle gap,
# ring pins and chain 7 in its eastern gap. They are read from that release's outline-and-pins DEF.
set tech [[ord::get_db] getTech]
set pin_name ""
set pin_shape {}
set placed_pins 0
set pins_file [open $::env(HSP_PINS_DEF)]
while {[gets $pins_file line] >= 0} {
    if {[regexp {^\s*- (\S+) \+ NET \S+ .*\+ USE SIGNAL} $line -> name]} {
        set pin_name $name
        set pin_shape {}
    } elseif {$pin_name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        set pin_shape [list $layer $x1 $y1 $x2 $y2]
    } elseif {$pin_name ne "" && [regexp {\+ FIXED \( (-?\d+) (-?\d+) \) N ;} $line -> x y]} {
        set bterm [$block findBTerm $pin_name]
        if {$bterm eq "NULL" || $pin_shape eq ""} {
            error "pins: $pin_name of $::env(HSP_PINS_DEF) is no port of the block, or has no shape"
        }
        lassign $pin_shape layer x1 y1 x2 y2
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        incr placed_pins
        set pin_name ""
    }
}
close $pins_file
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "pins: port [$bterm getName] has no pin in $::env(HSP_PINS_DEF)"
    }
}
puts "pins: $placed_pins placed from $::env(HSP_PINS_DEF)"

# The flow's pin step comes later and must not move these pins.
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] { $pin setPlacementStatus LOCKED }
}

# RING GAP MOUTH
# The ring ports come up the gap between two flat macros of the south row, and at the gap's mouth
# their wires turn along the band, across the library's buses that run over both macros. Global
# routing ended 1 track over there with logic right at the mouth (run 016), so a square over the
# mouth, the gap's width and a margin on either side, holds repair buffers only.
set mouth [expr {[info exists ::env(HSP_MOUTH_KEEPOUT)] ? $::env(HSP_MOUTH_KEEPOUT) : 0}]
set mouth_margin [expr {[info exists ::env(HSP_MOUTH_MARGIN)] ? $::env(HSP_MOUTH_MARGIN) : 0}]
if {$mouth > 0} {
    set ring_pin [lindex [[$block findBTerm ring_clk] getBPins] 0]
    set ring_x [expr {([[$ring_pin getBBox] xMin] + [[$ring_pin getBBox] xMax]) / 2.0 / $dbu}]
    set mouth_gap {}
    for {set i 0} {$i < [llength $south_flat] - 1} {incr i} {
        set gap_left [lindex $south_flat $i 1]
        set gap_right [lindex $south_flat [expr {$i + 1}] 0]
        if {$ring_x > $gap_left && $ring_x < $gap_right} { set mouth_gap [list $gap_left $gap_right] }
    }
    if {$mouth_gap eq ""} {
        error "ring gap mouth: ring_clk at $ring_x um lies in no gap between flat macros of the south row"
    }
    lassign $mouth_gap gap_left gap_right
    block_placement $block [expr {$gap_left - $mouth_margin}] $band_bottom [expr {$gap_right + $mouth_margin}] \
        [expr {$band_bottom + $mouth}] 1
    puts [format "ring gap mouth: soft square %.2f to %.2f um, %.2f to %.2f um" [expr {$gap_left - $mouth_margin}] \
        [expr {$gap_right + $mouth_margin}] $band_bottom [expr {$band_bottom + $mouth}]]
}
