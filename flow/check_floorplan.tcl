source [file join [file dirname [info script]] check_floorplan_common.tcl]

# SETTINGS
set strip [to_dbu [setting HSP_EDGE_STRIP]]
set halo [to_dbu [setting HSP_MACRO_HALO]]
set port_strip [to_dbu [setting HSP_PORT_STRIP 0]]
set edge_keepout [to_dbu [setting HSP_EDGE_KEEPOUT 0]]
set corner_keepout [to_dbu [setting HSP_CORNER_KEEPOUT 0]]
set mouth_keepout [to_dbu [setting HSP_MOUTH_KEEPOUT 0]]
set mouth_margin [to_dbu [setting HSP_MOUTH_MARGIN 0]]

# OUTLINE
# The specification's die-area goal, and the 2:1 outline of the plan with the long axis west to east
set aspect_range {1.9 2.1}
set die_area_limit [die_area_goal]

set aspect [expr {double([$die dx]) / [$die dy]}]
set text [format "%s x %s um, %.2f:1 west to east" [microns [$die dx]] [microns [$die dy]] $aspect]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
    fail aspect "$text, outside [join $aspect_range { to }]:1"
} else {
    pass aspect "$text, within [join $aspect_range { to }]:1"
}
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
if {$die_area > $die_area_limit} {
    fail area [format "die %.0f um2, over %.0f um2" $die_area $die_area_limit]
} else {
    pass area [format "die %.0f um2, at most %.0f um2" $die_area $die_area_limit]
}

# MACRO SLOTS
# Per slot, from west to east in each row: the macro, its orientation, and the edges that its port-0
# pins and its side pins face, as the plan's floorplan table gives them.
set expected_slots {
    S1 {u_lbuf_ram1.u_macro_lo MYR90 east north}
    S2 {u_lbuf_ram1.u_macro_hi R180 north east}
    S3 {u_flib_ram.u_macro_lo MX north west}
    S4 {u_flib_ram.u_macro_hi MX north west}
    N1 {u_lbuf_ram0.u_macro_lo MY south east}
    N2 {u_lbuf_ram0.u_macro_hi MY south east}
    N3 {u_hlib_ram.u_macro_lo R0 south west}
    N4 {u_hlib_ram.u_macro_hi MXR90 west south}
}
set turned_orientations {R90 R270 MXR90 MYR90}

set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set macro_rows [dict create S {} N {}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lassign [box $inst] x0 y0 x1 y1
    dict lappend macro_rows [expr {$y0 + $y1 > 2 * $die_middle ? "N" : "S"}] $inst
    lappend macro_boxes [box $inst]
}
set slot_of {}
foreach side {S N} {
    dict set macro_rows $side [lsort -command by_left [dict get $macro_rows $side]]
    set column 0
    foreach inst [dict get $macro_rows $side] {
        dict set slot_of $side[incr column] $inst
    }
}
if {[llength $macro_boxes] != 8 || [llength [dict get $macro_rows S]] != 4} {
    fail slots "expected four macros in each row, found [llength [dict get $macro_rows S]] south and [llength [dict get $macro_rows N]] north"
    stop
}

dict for {slot expected} $expected_slots {
    lassign $expected name orientation
    set inst [dict get $slot_of $slot]
    set found_name [string map {\\ ""} [$inst getName]]
    if {$found_name ne $name || [$inst getOrient] ne $orientation} {
        fail slots "$slot holds $found_name [$inst getOrient], expected $name $orientation"
    } else {
        pass slots "$slot holds $name $orientation"
    }
}

# MACRO PINS
set port0_faces {}
dict for {slot expected} $expected_slots {
    lassign $expected name orientation port0_face side_face
    set inst [dict get $slot_of $slot]
    set port0 [facing $inst {^d(in|out)0\[}]
    set side [facing $inst {^(clk0|csb0|web0)$}]
    dict set port0_faces $slot $port0
    if {$port0 ne $port0_face || $side ne $side_face} {
        fail faces "$slot port 0 faces {$port0} and its side pins {$side}, expected $port0_face and $side_face"
    } else {
        pass faces "$slot port 0 faces $port0_face, side pins $side_face"
    }
}

# BAND
# The band runs between the flat macros of the two rows, and each turned macro reaches into it.
set band_bottom [$core yMin]
set band_top [$core yMax]
set turned {}
foreach side {S N} {
    foreach inst [dict get $macro_rows $side] {
        lassign [box $inst] x0 y0 x1 y1
        if {[$inst getOrient] in $turned_orientations} {
            lappend turned $inst
        } elseif {$side eq "S"} {
            set band_bottom [expr {max($band_bottom, $y1)}]
        } else {
            set band_top [expr {min($band_top, $y0)}]
        }
    }
}
set band [list [$core xMin] $band_bottom [$core xMax] $band_top]

# A turned macro at the west or east end of its row narrows that end of the band.
proc end_of {inst} {
    upvar #0 macro_rows macro_rows
    foreach side {S N} {
        set index [lsearch -exact [dict get $macro_rows $side] $inst]
        if {$index == 0} { return west }
        if {$index == 3} { return east }
    }
    return ""
}
set macro_row_areas [dict create \
    S [list [$core xMin] [$core yMin] [$core xMax] $band_bottom] \
    N [list [$core xMin] $band_top [$core xMax] [$core yMax]]]
puts "band [where $band], [microns [expr {$band_top - $band_bottom}]] um high"

# Tools attach halos to instances as blockages of their own. Only the floorplan's blockages are
# keep-outs here.
set hard {}
set soft {}
set instance_halos 0
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
        incr instance_halos
    } elseif {[$blockage isSoft]} {
        lappend soft [box $blockage]
    } else {
        lappend hard [box $blockage]
    }
}
if {$instance_halos} {
    puts "note: $instance_halos blockages that belong to instances are left out"
}
set rows {}
foreach site_row [$block getRows] { lappend rows [list [$site_row getName] [box $site_row]] }

proc rows_in {area} {
    upvar #0 rows rows
    set found {}
    foreach row $rows {
        if {[overlap [lindex $row 1] $area] > 0} { lappend found $row }
    }
    return $found
}

proc check_gap {slot gap} {
    upvar #0 hard hard soft soft
    set open [uncovered $gap [concat $hard $soft]]
    set gap_rows [rows_in $gap]
    set faults {}
    if {[llength $open]} {
        lappend faults "[square_microns [area $open]] um2 unblocked at [where [extent $open]]"
    }
    set spans {}
    foreach row $gap_rows {
        lassign $row name row_box
        if {[intersect $row_box $gap] ne $row_box} {
            lappend faults "row $name reaches out of the gap"
        } elseif {[llength [uncovered $row_box $soft]]} {
            lappend faults "row $name is not all under the soft blockage"
        } elseif {[area [uncovered $row_box $hard]] < [area [list $row_box]]} {
            lappend faults "row $name is under a hard blockage"
        }
        lappend spans [list [lindex $row_box 1] [lindex $row_box 3]]
    }
    set height 0
    set reached [lindex $gap 1]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span bottom top
        if {$top > $reached} {
            set height [expr {$height + $top - max($bottom, $reached)}]
            set reached $top
        }
    }
    set gap_height [expr {[lindex $gap 3] - [lindex $gap 1]}]
    if {$height < 0.9 * $gap_height} {
        lappend faults "rows cover [microns $height] of its [microns $gap_height] um"
    }
    set text "$slot gap [where $gap], [llength $gap_rows] rows"
    if {[llength $faults]} {
        fail buffer-gap "$text: [join $faults {; }]"
    } else {
        pass buffer-gap "$text under soft blockage only"
    }
}

# BUFFER GAPS
# The gap on a turned macro's port-0 side, from the edge strip to the band, holds short rows under a
# soft blockage.
set buffer_gaps {}
foreach inst $turned {
    set slot [dict keys [dict filter $slot_of value $inst]]
    set side [string index $slot 0]
    set members [dict get $macro_rows $side]
    set index [lsearch -exact $members $inst]
    set face [dict get $port0_faces $slot]
    set neighbour ""
    if {$face eq "east" && $index < 3} {
        set neighbour [lindex $members [expr {$index + 1}]]
        set left [lindex [box $inst] 2]
        set right [lindex [box $neighbour] 0]
    } elseif {$face eq "west" && $index > 0} {
        set neighbour [lindex $members [expr {$index - 1}]]
        set left [lindex [box $neighbour] 2]
        set right [lindex [box $inst] 0]
    }
    if {$neighbour eq ""} {
        fail buffer-gap "$slot has port 0 facing {$face}, where no gap lies"
        continue
    }
    if {$side eq "S"} {
        set gap [list $left [expr {[$core yMin] + $strip}] $right $band_bottom]
    } else {
        set gap [list $left $band_top $right [expr {[$core yMax] - $strip}]]
    }
    lappend buffer_gaps $gap
    check_gap $slot $gap
}

# The clock enters in the south row's middle gap, which also holds rows for the tree's root.
set members [dict get $macro_rows S]
set clock_gap [list [lindex [box [lindex $members 1]] 2] [expr {[$core yMin] + $strip}] [lindex [box [lindex $members 2]] 0] $band_bottom]
lappend buffer_gaps $clock_gap
check_gap clock $clock_gap

# KEEP-OUTS
# Both macro rows and their edge strips, but for the buffer gaps, must be hard-blocked and rowless.
foreach side {S N} {
    set row_area [dict get $macro_row_areas $side]
    set name [expr {$side eq "S" ? "south macro row" : "north macro row"}]
    set open [uncovered $row_area [concat $hard $buffer_gaps]]
    set stray {}
    foreach row [rows_in $row_area] {
        lassign $row row_name row_box
        set outside [overlap $row_box $row_area]
        foreach gap $buffer_gaps { set outside [expr {$outside - [overlap $row_box $gap]}] }
        if {$outside > 0} { lappend stray $row_name }
    }
    if {[llength $open]} {
        fail keep-out "$name [where $row_area] has [square_microns [area $open]] um2 without a hard blockage at [where [extent $open]]"
    }
    if {[llength $stray]} {
        fail keep-out "$name holds [llength $stray] rows outside the buffer gaps, such as [lindex $stray 0]"
    }
    if {![llength $open] && ![llength $stray]} {
        pass keep-out "$name [where $row_area] hard-blocked and rowless outside the buffer gaps"
    }
}

# HALOS
# The band around each turned macro, HSP_MACRO_HALO wide, must be hard-blocked and rowless.
foreach inst $turned {
    set slot [dict keys [dict filter $slot_of value $inst]]
    lassign [box $inst] x0 y0 x1 y1
    set kept [intersect [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] $band]
    if {$kept eq ""} {
        fail halo "$slot does not reach into the band"
        continue
    }
    set open [uncovered $kept $hard]
    set inside [rows_in $kept]
    if {[llength $open]} {
        fail halo "$slot halo [where $kept] has [square_microns [area $open]] um2 without a hard blockage at [where [extent $open]]"
    } elseif {[llength $inside]} {
        fail halo "$slot halo [where $kept] holds [llength $inside] rows, such as [lindex $inside 0 0]"
    } else {
        pass halo "$slot halo [where $kept] hard-blocked and rowless"
    }
}

# BAND BLOCKAGES
# A soft blockage in the band may only stand at a narrowed end, leaving the port strip at the die edge
# open, along a band edge, no deeper than the edge keep-out where the flat macros' pins enter, as the
# corner square beyond a turned macro's halo on its gap side, or as the square over the mouth of the
# ring ports' gap.
# The ring ports' gap between two flat macros of the south row has a square over its mouth, the gap's
# width and a margin on either side, as deep as HSP_MOUTH_KEEPOUT.
set mouth_square {}
if {$mouth_keepout > 0} {
    set ring_pin [lindex [[$block findBTerm ring_clk] getBPins] 0]
    set ring_x [expr {([[$ring_pin getBBox] xMin] + [[$ring_pin getBBox] xMax]) / 2}]
    set south_flat {}
    foreach inst [dict get $macro_rows S] {
        if {[$inst getOrient] ni $turned_orientations} { lappend south_flat [box $inst] }
    }
    set south_flat [lsort -integer -index 0 $south_flat]
    for {set i 0} {$i < [llength $south_flat] - 1} {incr i} {
        set gap_left [lindex $south_flat $i 2]
        set gap_right [lindex $south_flat [expr {$i + 1}] 0]
        if {$ring_x > $gap_left && $ring_x < $gap_right} {
            set mouth_square [list [expr {$gap_left - $mouth_margin}] $band_bottom [expr {$gap_right + $mouth_margin}] \
                [expr {$band_bottom + $mouth_keepout}]]
        }
    }
    if {$mouth_square eq ""} {
        fail band-mouth "ring_clk lies in no gap between flat macros of the south row"
    }
}
set band_soft 0
set corners_found 0
set mouths_found 0
foreach blockage $soft {
    if {[overlap $blockage $band] <= 0} continue
    incr band_soft
    lassign $blockage x0 y0 x1 y1
    set at_end 0
    set at_corner 0
    foreach inst $turned {
        lassign [box $inst] tx0 ty0 tx1 ty1
        switch [end_of $inst] {
            west {
                if {$x1 <= $tx1 + $halo} { set at_end 1 }
                set square [list [expr {$tx1 + $halo}] [expr {$ty1 + $halo - $corner_keepout}] [expr {$tx1 + $halo + $corner_keepout}] [expr {$ty1 + $halo}]]
            }
            east {
                if {$x0 >= $tx0 - $halo} { set at_end 1 }
                set square [list [expr {$tx0 - $halo - $corner_keepout}] [expr {$ty0 - $halo}] [expr {$tx0 - $halo}] [expr {$ty0 - $halo + $corner_keepout}]]
            }
        }
        if {$corner_keepout > 0} {
            set offsets {}
            foreach a $blockage b $square { lappend offsets [expr {abs($a - $b)}] }
            if {[tcl::mathfunc::max {*}$offsets] <= 10} { set at_corner 1 }
        }
    }
    set at_edge [expr {$edge_keepout > 0 && $y1 - $y0 <= $edge_keepout && ($y0 == $band_bottom || $y1 == $band_top)}]
    set at_mouth 0
    if {$mouth_square ne ""} {
        set offsets {}
        foreach a $blockage b $mouth_square { lappend offsets [expr {abs($a - $b)}] }
        if {[tcl::mathfunc::max {*}$offsets] <= 10} { set at_mouth 1 }
    }
    if {$at_mouth} {
        incr mouths_found
        pass band-mouth "soft blockage [where $blockage] over the mouth of the ring ports' gap"
    } elseif {$at_corner} {
        incr corners_found
        pass band-corners "soft blockage [where $blockage] beyond a turned macro's halo at its gap-side corner"
    } elseif {$at_edge} {
        pass band-edges "soft blockage [where $blockage] along a band edge, at most [microns $edge_keepout] um deep"
    } elseif {!$at_end} {
        fail band-ends "soft blockage [where $blockage] lies neither at a narrowed band end nor along a band edge"
    } elseif {!$port_strip} {
        fail band-ends "soft blockage [where $blockage] at a band end, but no HSP_PORT_STRIP is set"
    } elseif {$x0 < [$core xMin] + $port_strip || $x1 > [$core xMax] - $port_strip} {
        fail band-ends "soft blockage [where $blockage] reaches into the [microns $port_strip] um port strip"
    } else {
        pass band-ends "soft blockage [where $blockage] at a band end, past the port strip"
    }
}
if {!$band_soft} {
    pass band-ends "no soft blockage in the band"
}
if {$corner_keepout > 0 && $corners_found != [llength $turned]} {
    fail band-corners "$corners_found corner squares of [microns $corner_keepout] um for [llength $turned] turned macros"
}
if {$mouth_keepout > 0 && $mouths_found != 1} {
    fail band-mouth "$mouths_found squares of [microns $mouth_keepout] um over the mouth of the ring ports' gap, expected 1"
}

# UTILIZATION
# Standard-cell area at global placement, scan flops and placer buffers included but taps left out,
# over the row area open to placement, which is every row less the parts under a macro or under a
# hard or soft blockage of the floorplan. The buffer gaps' rows are thus not open.
set utilization_range {43.0 47.0}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set covers [concat $hard $soft $macro_boxes]
set open_area 0.0
foreach row $rows {
    set open_area [expr {$open_area + [area [uncovered [lindex $row 1] $covers]]}]
}
if {$open_area <= 0} {
    fail utilization "no row area is open to placement"
} else {
    set utilization [expr {100.0 * $cell_area / $open_area}]
    set text [format "%.1f%% (cells %s um2, open %s um2, band %s um2)" $utilization \
        [square_microns $cell_area] [square_microns $open_area] [square_microns [area [list $band]]]]
    if {$utilization < [lindex $utilization_range 0] || $utilization > [lindex $utilization_range 1]} {
        fail utilization "$text, outside [join $utilization_range { to }]%"
    } else {
        pass utilization "$text, within [join $utilization_range { to }]%"
    }
}

# PINS
# Data pins lie within the band's narrowed ends, the rest in the south row's middle and eastern gaps.
set west_bottom $band_bottom
set east_top $band_top
foreach inst $turned {
    lassign [box $inst] x0 y0 x1 y1
    switch [end_of $inst] {
        west { set west_bottom [expr {max($west_bottom, $y1 + $halo)}] }
        east { set east_top [expr {min($east_top, $y0 - $halo)}] }
    }
}
set south_gaps {}
set members [dict get $macro_rows S]
for {set index 1} {$index < 4} {incr index} {
    lappend south_gaps [list [lindex [box [lindex $members [expr {$index - 1}]]] 2] [lindex [box [lindex $members $index]] 0]]
}
lassign [lindex $south_gaps 1] middle_left middle_right
lassign [lindex $south_gaps 2] eastern_left eastern_right
set pin_places [list \
    {rf_*} [list west $west_bottom $band_top "west edge from [microns $west_bottom] to [microns $band_top]"] \
    {iq_* ds_*} [list east $band_bottom $east_top "east edge from [microns $band_bottom] to [microns $east_top]"] \
    {clk rst_n scan_en test_mode {scan_in\[[0-6]\]} {scan_out\[[0-6]\]}} [list south $middle_left $middle_right \
        "south edge in the middle gap, [microns $middle_left] to [microns $middle_right]"] \
    {ring_* {scan_in\[7\]} {scan_out\[7\]}} [list south $eastern_left $eastern_right \
        "south edge in the eastern gap, [microns $eastern_left] to [microns $eastern_right]"]]

set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $min_layer] getRoutingLevel]
set highest [[$tech findLayer $max_layer] getRoutingLevel]

set pin_faults 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail pins "$name is not placed"
        incr pin_faults
        continue
    }
    set layers {}
    foreach pin $pins {
        foreach shape [$pin getBoxes] { lappend layers [$shape getTechLayer] }
    }
    set layer_names [lsort -unique [lmap layer $layers { $layer getName }]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {"met5" ni $layer_names} {
            fail pins "supply pin $name has no met5 pin"
            incr pin_faults
        }
        continue
    }
    incr signal_pins
    foreach layer $layers {
        if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
            fail pins "$name is on [$layer getName], outside $min_layer to $max_layer"
            incr pin_faults
            break
        }
    }
    set place ""
    foreach {patterns candidate} $pin_places {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set place $candidate }
        }
        if {$place ne ""} break
    }
    if {$place eq ""} {
        fail pins "$name has no place in the plan"
        incr pin_faults
        continue
    }
    lassign $place edge low high want
    lassign [box [lindex $pins 0]] x0 y0 x1 y1
    switch $edge {
        west { set fits [expr {$x0 == [$die xMin] && $y0 >= $low && $y1 <= $high}] }
        east { set fits [expr {$x1 == [$die xMax] && $y0 >= $low && $y1 <= $high}] }
        south { set fits [expr {$y0 == [$die yMin] && $x0 >= $low && $x1 <= $high}] }
    }
    if {!$fits} {
        fail pins "$name at ([microns $x0] [microns $y0]) is not on the $want"
        incr pin_faults
    }
}
if {!$pin_faults} {
    pass pins "$signal_pins signal pins in their regions on $min_layer to $max_layer, supply pins on met5"
}

# LAYERS
check_layers $min_layer $max_layer

# MET5 JOINS
# Each turned macro's met4 ring runs west to east under the met5 straps. Every supply must reach it
# through a via4 row along one of its ring sides, over at least 90% of the side, because the plan
# joins each side over its whole length.
set via4_rows [dict create VGND {} VPWR {}]
foreach net_name {VGND VPWR} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            set via [via_master $shape]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "met4" || [[$via getTopLayer] getName] ne "met5"} continue
            set cuts 0
            foreach cut [$via getBoxes] {
                if {[[$cut getTechLayer] getType] eq "CUT"} { incr cuts }
            }
            dict lappend via4_rows $net_name [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $cuts]
        }
    }
}

foreach inst $turned {
    set slot [dict keys [dict filter $slot_of value $inst]]
    set transform [$inst getTransform]
    foreach {net_name pin_name} {VGND vssd1 VPWR vccd1} {
        set mterm [[$inst getMaster] findMTerm $pin_name]
        if {$mterm eq "NULL"} {
            fail met5 "$slot has no $pin_name pin"
            continue
        }
        set best {}
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "met4"} continue
                set side [odb::Rect]
                $side init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $side
                set ring_side [list [$side xMin] [$side yMin] [$side xMax] [$side yMax]]
                set length [expr {max([$side dx], [$side dy])}]
                set joined 0
                set cuts 0
                foreach via [dict get $via4_rows $net_name] {
                    lassign $via via_box via_cuts
                    set common [intersect $via_box $ring_side]
                    if {$common eq ""} continue
                    lassign $common cx0 cy0 cx1 cy1
                    set joined [expr {$joined + max($cx1 - $cx0, $cy1 - $cy0)}]
                    incr cuts $via_cuts
                }
                if {$best eq "" || $joined > [lindex $best 0]} {
                    set best [list $joined $length $cuts $ring_side]
                }
            }
        }
        if {$best eq ""} {
            fail met5 "$slot has no met4 ring side on $pin_name"
            continue
        }
        lassign $best joined length cuts ring_side
        set text "$slot $net_name ring side at y [microns [lindex $ring_side 1]], via4 row [microns $joined] of [microns $length] um, $cuts cuts"
        if {$joined < 0.9 * $length} {
            fail met5 $text
        } else {
            pass met5 $text
        }
    }
}

# SCAN CHAINS
check_scan_chains

if {$failures} {
    stop
}
puts "check_floorplan: all checks passed"
