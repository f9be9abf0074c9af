source [file join [file dirname [info script]] check_floorplan_common.tcl]

# SETTINGS
set strip [to_dbu [setting HSP_EDGE_STRIP]]
set gap_width [to_dbu [setting HSP_MACRO_GAP]]
set edge_keepout [to_dbu [setting HSP_EDGE_KEEPOUT 0]]
set corner_keepout [to_dbu [setting HSP_CORNER_KEEPOUT 0]]
set mouth_keepout [to_dbu [setting HSP_MOUTH_KEEPOUT 0]]
set mouth_margin [to_dbu [setting HSP_MOUTH_MARGIN 0]]
set pocket_rows [expr {[setting HSP_POCKET_ROWS 0] ? 1 : 0}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc snap_up {value pitch origin} {
    expr {$origin + (($value - $origin + $pitch - 1) / $pitch) * $pitch}
}

proc snap_down {value pitch origin} {
    expr {$origin + (($value - $origin) / $pitch) * $pitch}
}

# OUTLINE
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
# pins and its side pins face. Port 0 faces the band, and the side pins face a gap of their row.
set expected_slots {
    S1 {u_lbuf_ram1.u_macro_lo R180 north east}
    S2 {u_lbuf_ram1.u_macro_hi R180 north east}
    S3 {u_flib_ram.u_macro     MX   north west}
    N1 {u_lbuf_ram0.u_macro_lo MY   south east}
    N2 {u_lbuf_ram0.u_macro_hi MY   south east}
    N3 {u_hlib_ram.u_macro     R0   south west}
}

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
if {[llength [dict get $macro_rows S]] != 3 || [llength [dict get $macro_rows N]] != 3} {
    fail slots "expected three macros in each row, found [llength [dict get $macro_rows S]] south and [llength [dict get $macro_rows N]] north"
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

# Each row stands on its edge strip, from the west end of the core, with one gap between neighbours.
# The floorplan puts the macros on the site and row grids, so each distance may be off by a step.
proc near {value target low high} {
    expr {$value >= $target - $low && $value <= $target + $high}
}

foreach side {S N} {
    set members [dict get $macro_rows $side]
    set edge_distances {}
    foreach inst $members {
        lassign [box $inst] x0 y0 x1 y1
        lappend edge_distances [expr {$side eq "S" ? $y0 - [$core yMin] : [$core yMax] - $y1}]
    }
    set row_text [expr {$side eq "S" ? "south row" : "north row"}]
    set west_distance [expr {[lindex [box [lindex $members 0]] 0] - [$core xMin]}]
    set distance_text "[join [lmap distance [lsort -unique -integer $edge_distances] { microns $distance }] {, }] um from its core edge, [microns $west_distance] um from the west end"
    if {[llength [lsort -unique $edge_distances]] != 1} {
        fail strips "$row_text stands at $distance_text, not in line"
    } elseif {![near [lindex $edge_distances 0] $strip $site_width $row_height] || ![near $west_distance $strip $site_width $site_width]} {
        fail strips "$row_text stands at $distance_text, expected the [microns $strip] um edge strip"
    } else {
        pass strips "$row_text at $distance_text"
    }
    for {set index 1} {$index < 3} {incr index} {
        set left [lindex [box [lindex $members [expr {$index - 1}]]] 2]
        set right [lindex [box [lindex $members $index]] 0]
        set text "$side$index-$side[expr {$index + 1}] [microns [expr {$right - $left}]] um"
        if {![near [expr {$right - $left}] $gap_width $site_width $site_width]} {
            fail gaps "$text, expected [microns $gap_width] um"
        } else {
            pass gaps $text
        }
    }
}

# MACRO PINS
dict for {slot expected} $expected_slots {
    lassign $expected name orientation port0_face side_face
    set inst [dict get $slot_of $slot]
    set port0 [facing $inst {^d(in|out)0\[}]
    set side [facing $inst {^(clk0|csb0|web0)$}]
    if {$port0 ne $port0_face || $side ne $side_face} {
        fail faces "$slot port 0 faces {$port0} and its side pins {$side}, expected $port0_face and $side_face"
    } else {
        pass faces "$slot port 0 faces $port0_face, side pins $side_face"
    }
}

# BAND
set band_bottom [tcl::mathfunc::max {*}[lmap inst [dict get $macro_rows S] { lindex [box $inst] 3 }]]
set band_top [tcl::mathfunc::min {*}[lmap inst [dict get $macro_rows N] { lindex [box $inst] 1 }]]
set band [list [$core xMin] $band_bottom [$core xMax] $band_top]
puts "band [where $band], [microns [expr {$band_top - $band_bottom}]] um high"

set gaps [dict create S {} N {}]
foreach side {S N} {
    set members [dict get $macro_rows $side]
    for {set index 1} {$index < 3} {incr index} {
        dict lappend gaps $side [list [lindex [box [lindex $members [expr {$index - 1}]]] 2] [lindex [box [lindex $members $index]] 0]]
    }
}

# Tools attach halos to instances as blockages of their own. Only the floorplan's blockages are
# keep-outs here.
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} continue
    if {[$blockage isSoft]} {
        lappend soft [box $blockage]
    } else {
        lappend hard [box $blockage]
    }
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

# Height of a region that its rows cover, and the rows that reach out of it
proc row_cover {region} {
    set spans {}
    set outside {}
    foreach row [rows_in $region] {
        lassign $row name row_box
        if {[intersect $row_box $region] ne $row_box} { lappend outside $name }
        lappend spans [list [lindex $row_box 1] [lindex $row_box 3]]
    }
    set height 0
    set reached [lindex $region 1]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span bottom top
        if {$top > $reached} {
            set height [expr {$height + $top - max($bottom, $reached)}]
            set reached $top
        }
    }
    list $height $outside [llength $spans]
}

# CLOCK GAP
# The clock enters in the first gap of the south row, whose rows hold the tree's root under a soft
# blockage, from the edge strip to the band.
lassign [lindex [dict get $gaps S] 0] clock_left clock_right
set clock_gap [list $clock_left [expr {[$core yMin] + $strip}] $clock_right $band_bottom]
set faults {}
set open [uncovered $clock_gap [concat $hard $soft]]
if {[llength $open]} {
    lappend faults "[square_microns [area $open]] um2 unblocked at [where [extent $open]]"
}
set unblocked {}
set hard_blocked {}
foreach row [rows_in $clock_gap] {
    lassign $row name row_box
    if {[llength [uncovered $row_box $soft]]} {
        lappend unblocked $name
    } elseif {[area [uncovered $row_box $hard]] < [area [list $row_box]]} {
        lappend hard_blocked $name
    }
}
if {[llength $unblocked]} {
    lappend faults "[llength $unblocked] rows not all under the soft blockage, such as [lindex $unblocked 0]"
}
if {[llength $hard_blocked]} {
    lappend faults "[llength $hard_blocked] rows under a hard blockage, such as [lindex $hard_blocked 0]"
}
lassign [row_cover $clock_gap] height outside count
foreach name [lrange $outside 0 0] {
    lappend faults "row $name reaches out of the gap"
}
set gap_height [expr {[lindex $clock_gap 3] - [lindex $clock_gap 1]}]
if {$height < 0.9 * $gap_height} {
    lappend faults "rows cover [microns $height] of its [microns $gap_height] um"
}
set text "S1-S2 [where $clock_gap], $count rows"
if {[llength $faults]} {
    fail clock-gap "$text: [join $faults {; }]"
} else {
    pass clock-gap "$text under soft blockage only"
}

# POCKETS
# East of the library macros, past a gap, from edge strip to band
set rows_right [tcl::mathfunc::max {*}[lmap inst [concat {*}[dict values $macro_rows]] { lindex [box $inst] 2 }]]
set pocket_left [snap_up [expr {$rows_right + $gap_width}] $site_width [$core xMin]]
set pocket_bottom [snap_up [expr {[$core yMin] + $strip}] $row_height [$core yMin]]
set pocket_top [snap_down [expr {[$core yMax] - $strip}] $row_height [$core yMin]]
set pockets [list \
    [list [list $pocket_left $pocket_bottom [$core xMax] $band_bottom] south] \
    [list [list $pocket_left $band_top [$core xMax] $pocket_top] north]]

set open_pockets {}
foreach entry $pockets {
    lassign $entry pocket side
    set text "$side pocket [where $pocket]"
    if {!$pocket_rows} {
        pass pockets "$text holds no rows, as HSP_POCKET_ROWS is 0"
        continue
    }
    lappend open_pockets $pocket
    set faults {}
    set blocked [expr {[area [list $pocket]] - [area [uncovered $pocket $hard]]}]
    if {$blocked > 0} {
        lappend faults "[square_microns $blocked] um2 under a hard blockage"
    }
    lassign [row_cover $pocket] height outside count
    foreach name [lrange $outside 0 0] {
        lappend faults "row $name reaches out of the pocket"
    }
    set pocket_height [expr {[lindex $pocket 3] - [lindex $pocket 1]}]
    if {$height < 0.9 * $pocket_height} {
        lappend faults "rows cover [microns $height] of its [microns $pocket_height] um"
    }
    if {[llength $faults]} {
        fail pockets "$text: [join $faults {; }]"
    } else {
        pass pockets "$text, $count rows"
    }
}

# KEEP-OUTS
# Both macro rows and their edge strips are hard-blocked and hold no rows and no cells, but for the
# clock gap and the pockets when they hold rows.
set allowed(S) [concat [list $clock_gap] $open_pockets]
set allowed(N) $open_pockets
set macro_row_areas [dict create \
    S [list [$core xMin] [$core yMin] [$core xMax] $band_bottom] \
    N [list [$core xMin] $band_top [$core xMax] [$core yMax]]]

proc outside_of {object_box region allowed} {
    set outside [overlap $object_box $region]
    foreach area $allowed { set outside [expr {$outside - [overlap $object_box $area]}] }
    expr {$outside > 0}
}

# Global placement leaves some cells off the rows, which detailed placement moves into rows. Only
# fixed cells are therefore held to the keep-out here, and the others are counted.
set cells [dict create S {} N {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
    lassign [box $inst] x0 y0 x1 y1
    set entry [list [$inst getName] [list $x0 $y0 $x1 $y1] [$inst isFixed]]
    if {$y0 < $band_bottom} {
        dict lappend cells S $entry
    } elseif {$y1 > $band_top} {
        dict lappend cells N $entry
    }
}

foreach side {S N} {
    set row_area [dict get $macro_row_areas $side]
    set name [expr {$side eq "S" ? "south macro row" : "north macro row"}]
    set open [uncovered $row_area [concat $hard $allowed($side)]]
    set stray_rows {}
    foreach row [rows_in $row_area] {
        if {[outside_of [lindex $row 1] $row_area $allowed($side)]} { lappend stray_rows [lindex $row 0] }
    }
    set stray_cells {}
    set loose_cells 0
    foreach cell [dict get $cells $side] {
        lassign $cell cell_name cell_box fixed
        if {![outside_of $cell_box $row_area $allowed($side)]} continue
        if {$fixed} { lappend stray_cells $cell_name } else { incr loose_cells }
    }
    if {$loose_cells} {
        puts "note: $name holds $loose_cells cells of global placement off the rows, which detailed placement moves"
    }
    if {[llength $open]} {
        fail keep-out "$name [where $row_area] has [square_microns [area $open]] um2 without a hard blockage at [where [extent $open]]"
    }
    if {[llength $stray_rows]} {
        fail keep-out "$name holds [llength $stray_rows] rows outside the clock gap and the pockets, such as [lindex $stray_rows 0]"
    }
    if {[llength $stray_cells]} {
        fail keep-out "$name holds [llength $stray_cells] fixed cells outside the clock gap and the pockets, such as [lindex $stray_cells 0]"
    }
    if {![llength $open] && ![llength $stray_rows] && ![llength $stray_cells]} {
        pass keep-out "$name [where $row_area] hard-blocked, without rows or fixed cells outside the clock gap and the pockets"
    }
}

# BAND BLOCKAGES
# Soft blockages stand in the clock gap, along the band's edges where the macros' pins enter, over the
# mouth of the ring ports' gap, and at the corners where a pocket with rows meets the band. The band
# has no hard blockage.
set mouth_square {}
set ring_bterm [$block findBTerm ring_clk]
if {$mouth_keepout > 0 && $ring_bterm ne "NULL" && [llength [$ring_bterm getBPins]]} {
    lassign [box [lindex [$ring_bterm getBPins] 0]] rx0 ry0 rx1 ry1
    set ring_x [expr {($rx0 + $rx1) / 2}]
    foreach south_gap [dict get $gaps S] {
        lassign $south_gap gap_left gap_right
        if {$ring_x > $gap_left && $ring_x < $gap_right} {
            set mouth_square [list [expr {$gap_left - $mouth_margin}] $band_bottom [expr {$gap_right + $mouth_margin}] \
                [expr {$band_bottom + $mouth_keepout}]]
        }
    }
    if {$mouth_square eq ""} {
        fail band-mouth "ring_clk at [microns $ring_x] um lies in no gap of the south row"
    }
} elseif {$mouth_keepout > 0} {
    fail band-mouth "ring_clk has no pin to find the ring ports' gap by"
}
set corner_squares {}
if {$pocket_rows && $corner_keepout > 0} {
    set corner_squares [list \
        [list $pocket_left [expr {$band_bottom - $corner_keepout}] [expr {$pocket_left + $corner_keepout}] $band_bottom] \
        [list $pocket_left $band_top [expr {$pocket_left + $corner_keepout}] [expr {$band_top + $corner_keepout}]]]
}

proc matches {a b} {
    set offsets {}
    foreach value_a $a value_b $b { lappend offsets [expr {abs($value_a - $value_b)}] }
    expr {[tcl::mathfunc::max {*}$offsets] <= 10}
}

set mouths_found 0
set corners_found 0
set edge_strips {}
foreach blockage $soft {
    lassign $blockage x0 y0 x1 y1
    if {[intersect $blockage $clock_gap] eq $blockage} continue
    set matched 0
    foreach square $corner_squares {
        if {[matches $blockage $square]} {
            incr corners_found
            set matched 1
            pass pocket-corners "soft blockage [where $blockage] where a pocket meets the band"
        }
    }
    if {$matched} continue
    if {$mouth_square ne "" && [matches $blockage $mouth_square]} {
        incr mouths_found
        pass band-mouth "soft blockage [where $blockage] over the mouth of the ring ports' gap"
    } elseif {$edge_keepout > 0 && $y1 - $y0 <= $edge_keepout && ($y0 == $band_bottom || $y1 == $band_top)} {
        lappend edge_strips $blockage
    } else {
        fail band-blockages "soft blockage [where $blockage] is neither in the clock gap, along a band edge, over the ring ports' gap nor at a pocket corner"
    }
}
foreach blockage $hard {
    if {[overlap $blockage $band] > 0} {
        fail band-blockages "hard blockage [where $blockage] in the band"
    }
}
if {$mouth_keepout > 0 && $mouths_found != 1} {
    fail band-mouth "$mouths_found squares of [microns $mouth_keepout] um over the mouth of the ring ports' gap, expected 1"
}
if {$pocket_rows && $corner_keepout > 0 && $corners_found != 2} {
    fail pocket-corners "$corners_found squares of [microns $corner_keepout] um where the pockets meet the band, expected 2"
}

# Every macro's pin edge is under a strip, at most HSP_EDGE_KEEPOUT deep.
if {$edge_keepout > 0} {
    foreach side {S N} {
        set name [expr {$side eq "S" ? "south" : "north"}]
        set open {}
        foreach inst [dict get $macro_rows $side] {
            lassign [box $inst] x0 y0 x1 y1
            set edge [expr {$side eq "S" ? [list $x0 $band_bottom $x1 [expr {$band_bottom + $edge_keepout}]] \
                : [list $x0 [expr {$band_top - $edge_keepout}] $x1 $band_top]}]
            set open [concat $open [uncovered $edge $edge_strips]]
        }
        if {[llength $open]} {
            fail band-edges "$name pin edges have [square_microns [area $open]] um2 outside the [microns $edge_keepout] um soft strip at [where [extent $open]]"
        } else {
            pass band-edges "$name pin edges under a [microns $edge_keepout] um soft strip"
        }
    }
}

# UTILIZATION
# Standard-cell area at global placement, scan flops and placer buffers included but taps left out,
# over the row area open to placement, which is every row less the parts under a macro or under a
# hard or soft blockage of the floorplan.
set utilization_range {43.0 47.0}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set covers [concat $hard $soft $macro_boxes]
set open_rows {}
set open_area 0.0
foreach row $rows {
    set pieces [uncovered [lindex $row 1] $covers]
    set open_rows [concat $open_rows $pieces]
    set open_area [expr {$open_area + [area $pieces]}]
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
# Every port keeps the edge, layer and order along the edge that it has in the main block's pin file.
# The west and east groups stand within the band, and each south group in the gap of the same rank
# from the west, counted over the gaps that hold pins.
set root [file dirname [file dirname [file normalize [info script]]]]
set pins_file [string map [list {$(HSP_ROOT)} $root] [setting HSP_PINS_DEF]]
set main_pins {}
if {[catch {open $pins_file r} channel]} {
    fail pins "the main block's pin file $pins_file cannot be read"
} else {
    set pin_name ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> main_left main_bottom main_right main_top]} continue
        if {[regexp {^\s*- (\S+) \+ NET \S+ .*\+ USE SIGNAL} $line -> name]} {
            set pin_name $name
            set pin_layer ""
        } elseif {$pin_name ne "" && [regexp {\+ LAYER (\S+) } $line -> layer]} {
            set pin_layer $layer
        } elseif {$pin_name ne "" && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
            lappend main_pins [list $pin_name $x $y $pin_layer]
            set pin_name ""
        }
    }
    close $channel
    if {![llength $main_pins] || ![info exists main_right]} {
        fail pins "$pins_file holds no signal pins"
    }
}

# Main block: edge, layer, order along the edge, and the rank of each south group
proc nearest_edge {x y left bottom right top} {
    set distances [list W [expr {$x - $left}] E [expr {$right - $x}] S [expr {$y - $bottom}] N [expr {$top - $y}]]
    lindex [lsort -integer -stride 2 -index 1 $distances] 0
}

set main_edge {}
set main_layer {}
set main_order {W {} E {} S {} N {}}
foreach pin $main_pins {
    lassign $pin name x y layer
    set edge [nearest_edge $x $y $main_left $main_bottom $main_right $main_top]
    dict set main_edge $name $edge
    dict set main_layer $name $layer
    dict lappend main_order $edge [list $name [expr {$edge in {W E} ? $y : $x}]]
}
set south_rank {}
set rank -1
set previous ""
foreach entry [lsort -integer -index 1 [dict get $main_order S]] {
    lassign $entry name x
    if {$previous eq "" || $x - $previous > $gap_width} { incr rank }
    dict set south_rank $name $rank
    set previous $x
}
dict for {edge entries} $main_order {
    dict set main_order $edge [lmap entry [lsort -integer -index 1 $entries] { lindex $entry 0 }]
}

set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $min_layer] getRoutingLevel]
set highest [[$tech findLayer $max_layer] getRoutingLevel]
set south_gaps [dict get $gaps S]

set pin_faults 0
set signal_pins 0
set order {W {} E {} S {} N {}}
set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    set boxes [concat {*}[lmap pin $pins { $pin getBoxes }]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {"met5" ni [lmap shape $boxes { [$shape getTechLayer] getName }]} {
            fail pins "supply pin $name has no met5 pin"
            incr pin_faults
        }
        continue
    }
    incr signal_pins
    lappend ports $name
    if {[llength $boxes] != 1} {
        fail pins "$name has [llength $boxes] pin shapes, expected one"
        incr pin_faults
        continue
    }
    set shape [lindex $boxes 0]
    set layer [[$shape getTechLayer] getName]
    set level [[$shape getTechLayer] getRoutingLevel]
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
    set edge ""
    if {$x0 == [$die xMin]} { set edge W } elseif {$x1 == [$die xMax]} { set edge E } elseif {$y0 == [$die yMin]} { set edge S } elseif {$y1 == [$die yMax]} { set edge N }
    if {![dict exists $main_edge $name]} {
        fail pins "$name is no port in the main block's pin file"
        incr pin_faults
        continue
    }
    set faults {}
    if {$edge ne [dict get $main_edge $name]} {
        lappend faults "[expr {$edge eq "" ? "on no die edge" : "on edge $edge"}], expected [dict get $main_edge $name]"
    }
    if {$layer ne [dict get $main_layer $name] || $level < $lowest || $level > $highest} {
        lappend faults "on $layer, expected [dict get $main_layer $name] within $min_layer to $max_layer"
    }
    if {$edge in {W E} && ($y0 < $band_bottom || $y1 > $band_top)} {
        lappend faults "outside the band's span [microns $band_bottom] to [microns $band_top]"
    }
    if {$edge eq "S" && [dict exists $south_rank $name]} {
        set rank [dict get $south_rank $name]
        set target [lindex $south_gaps $rank]
        if {$target eq ""} {
            lappend faults "in south group [expr {$rank + 1}], for which the south row has no gap"
        } elseif {$x0 < [lindex $target 0] || $x1 > [lindex $target 1]} {
            lappend faults "outside gap S[expr {$rank + 1}]-S[expr {$rank + 2}] ([microns [lindex $target 0]] to [microns [lindex $target 1]])"
        }
    }
    if {[llength $faults]} {
        if {[incr pin_faults] <= 10} {
            fail pins "$name at ([microns $x0] [microns $y0]) is [join $faults {, }]"
        }
    }
    if {$edge ne ""} {
        dict lappend order $edge [list $name [expr {$edge in {W E} ? $y0 : $x0}]]
    }
}
if {$pin_faults > 10} {
    fail pins "[expr {$pin_faults - 10}] more pins off their edge, layer or span"
}
foreach name [dict keys $main_edge] {
    if {$name ni $ports} {
        fail pins "$name of the main block's pin file is no signal port of this layout"
        incr pin_faults
    }
}
foreach edge {W E S N} {
    set found [lmap entry [lsort -integer -index 1 [dict get $order $edge]] { lindex $entry 0 }]
    set expected [dict get $main_order $edge]
    if {$found eq $expected} continue
    for {set index 0} {[lindex $found $index] eq [lindex $expected $index]} {incr index} {}
    fail pins "edge $edge holds [llength $found] pins against the main block's [llength $expected], and its order departs at\
        position [expr {$index + 1}]: [expr {[lindex $found $index] eq "" ? "none" : [lindex $found $index]}] where\
        [expr {[lindex $expected $index] eq "" ? "none" : [lindex $expected $index]}] stands"
    incr pin_faults
}
if {!$pin_faults} {
    pass pins "$signal_pins signal pins on the main block's edges, layers and order, west and east within the band, south in their gaps, supply pins on met5"
}

# LAYERS
check_layers $min_layer $max_layer

# MET5 JOINS
# Every macro's met4 ring sides run south to north, and each met5 strap of the same supply that
# crosses a side must be joined to it by a via4.
set straps [dict create VGND {} VPWR {}]
set via4s [dict create VGND {} VPWR {}]
foreach net_name {VGND VPWR} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [via_master $shape]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "met4" && [[$via getTopLayer] getName] eq "met5"} {
                    dict lappend via4s $net_name $shape_box
                }
            } elseif {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "met5"} {
                dict lappend straps $net_name $shape_box
            }
        }
    }
}

foreach side {S N} {
    foreach inst [dict get $macro_rows $side] {
        set slot [dict keys [dict filter $slot_of value $inst]]
        set transform [$inst getTransform]
        foreach {net_name pin_name} {VGND vssd1 VPWR vccd1} {
            set mterm [[$inst getMaster] findMTerm $pin_name]
            if {$mterm eq "NULL"} {
                fail met5 "$slot has no $pin_name pin"
                continue
            }
            set ring_sides 0
            set crossings 0
            set joined 0
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "met4"} continue
                    set rect [odb::Rect]
                    $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                    $transform apply $rect
                    if {[$rect dy] <= [$rect dx]} continue
                    incr ring_sides
                    set ring_side [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                    foreach strap [dict get $straps $net_name] {
                        set crossing [intersect $strap $ring_side]
                        if {$crossing eq ""} continue
                        incr crossings
                        foreach via [dict get $via4s $net_name] {
                            if {[overlap $via $crossing] > 0} {
                                incr joined
                                break
                            }
                        }
                    }
                }
            }
            set text "$slot $net_name $ring_sides ring sides, $joined of $crossings met5 crossings joined by via4"
            if {!$crossings || $joined < $crossings} {
                fail met5 $text
            } else {
                pass met5 $text
            }
        }
    }
}

# SCAN CHAINS
check_scan_chains

# SPARE GROUPS
# Each group holds the eleven cells of the plan, every input on its own tie net. At least 20 groups
# stand in the band, every point of its open rows lies within 115.3 um of a group's centre and every
# point of the band within 168.7 um, the cover of the main block.
set spare_members {dfrtp_1 mux2_1 xor2_1 buf_1 nand2_1 nand2_2 nor2_1 nor2_2 tie inv_1 inv_2}
set spare_minimum 20
set cover_limit [to_dbu 168.7]
set open_cover_limit [to_dbu 115.3]

set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group member]} {
        dict lappend groups $group [list $member $inst]
    }
}
set centres {}
set group_faults 0
dict for {group members} $groups {
    set faults {}
    set missing [lmap member $spare_members { if {$member in [lmap entry $members { lindex $entry 0 }]} continue; set member }]
    if {[llength $missing]} {
        lappend faults "lacks [join $missing {, }]"
    }
    set tie [$block findNet spare_${group}_lo]
    foreach entry $members {
        foreach iterm [[lindex $entry 1] getITerms] {
            if {[$iterm isInputSignal] && ($tie eq "NULL" || [$iterm getNet] ne $tie)} {
                lappend faults "[[lindex $entry 1] getName]/[[$iterm getMTerm] getName] is not on spare_${group}_lo"
                break
            }
        }
    }
    set group_box [extent [lmap entry $members { box [lindex $entry 1] }]]
    lassign $group_box x0 y0 x1 y1
    set centre [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    if {[intersect $group_box $band] ne $group_box} {
        lappend faults "stands outside the band at [where $group_box]"
    }
    if {[llength $faults]} {
        fail spares "group $group [join [lrange $faults 0 2] {; }]"
        incr group_faults
    } else {
        lappend centres {*}$centre
    }
}

# Largest distance from points of the given rows, 5 um apart, to the nearest centre
proc cover_radius {row_boxes centres} {
    upvar #0 dbu dbu
    set step [expr {5 * $dbu}]
    set worst 0.0
    foreach row_box $row_boxes {
        lassign $row_box x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2.0}]
        for {set x [expr {$x0 + $step / 2.0}]} {$x < $x1} {set x [expr {$x + $step}]} {
            set nearest Inf
            foreach {centre_x centre_y} $centres {
                set distance [expr {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2}]
                if {$distance < $nearest} { set nearest $distance }
            }
            if {$nearest > $worst} { set worst $nearest }
        }
    }
    expr {sqrt($worst)}
}

set complete [expr {[llength $centres] / 2}]
if {$complete < $spare_minimum} {
    fail spares "$complete complete groups in the band, at least $spare_minimum expected"
} else {
    pass spares "$complete complete groups in the band, at least $spare_minimum"
}
if {$complete} {
    set band_rows {}
    foreach row $rows {
        if {[intersect [lindex $row 1] $band] eq [lindex $row 1]} { lappend band_rows [lindex $row 1] }
    }
    set band_open {}
    foreach piece $open_rows {
        if {[intersect $piece $band] eq $piece} { lappend band_open $piece }
    }
    set band_radius [cover_radius $band_rows $centres]
    set open_radius [cover_radius $band_open $centres]
    set text [format "every point of the band within %s um of a group (at most %s um), of its open rows within %s um (at most %s um)" \
        [microns $band_radius] [microns $cover_limit] [microns $open_radius] [microns $open_cover_limit]]
    if {$band_radius > $cover_limit || $open_radius > $open_cover_limit} {
        fail spares $text
    } else {
        pass spares $text
    }
}

if {$failures} {
    stop
}
puts "check_floorplan: all checks passed"
