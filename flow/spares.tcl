set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

if {![info exists ::env(HSP_SPARE_GROUPS)] || ![string is integer -strict $::env(HSP_SPARE_GROUPS)] ||
    $::env(HSP_SPARE_GROUPS) < 1 || $::env(HSP_SPARE_GROUPS) > 99} {
    error "HSP_SPARE_GROUPS must give the number of spare groups, 1 to 99"
}
set group_count $::env(HSP_SPARE_GROUPS)

# Open intervals of a row between left and right, less the blocked ones
proc open_intervals {left right blocked} {
    set intervals {}
    set start $left
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span blocked_left blocked_right
        if {$blocked_right <= $start || $blocked_left >= $right} continue
        if {$blocked_left > $start} { lappend intervals [list $start $blocked_left] }
        set start [expr {max($start, $blocked_right)}]
    }
    if {$start < $right} { lappend intervals [list $start $right] }
    return $intervals
}

# BAND
# The band is the run of row levels that reach across most of the core. The rows in the macro gaps
# are short and stay out of it.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set level_length [dict create]
set level_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr level_length [$box yMin] [$box dx]
    dict set level_orient [$box yMin] [$row getOrient]
}
set widest ""
dict for {y length} $level_length {
    if {$widest eq "" || $length > [dict get $level_length $widest]} { set widest $y }
}
set band_bottom $widest
set band_top [expr {$widest + $row_height}]
while {[dict exists $level_length [expr {$band_bottom - $row_height}]] &&
       [dict get $level_length [expr {$band_bottom - $row_height}]] >= [$core dx] / 4} {
    set band_bottom [expr {$band_bottom - $row_height}]
}
while {[dict exists $level_length $band_top] && [dict get $level_length $band_top] >= [$core dx] / 4} {
    set band_top [expr {$band_top + $row_height}]
}

set band_rows {}
set band_left [$core xMax]
set band_right [$core xMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} continue
    lappend band_rows [list [$box xMin] [$box yMin] [$box xMax]]
    set band_left [expr {min($band_left, [$box xMin])}]
    set band_right [expr {max($band_right, [$box xMax])}]
}

# OPEN ROWS
# Spares keep out of macros, their halos and every blockage, soft ones included, because the soft
# blockages hold the band ends' necks and the macro pin strips for buffers and pin escape.
set covers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend covers [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set open_rows [dict create]
foreach row $band_rows {
    lassign $row left bottom right
    set blocked {}
    foreach cover $covers {
        lassign $cover cover_left cover_bottom cover_right cover_top
        if {$cover_top > $bottom && $cover_bottom < $bottom + $row_height} {
            lappend blocked [list $cover_left $cover_right]
        }
    }
    foreach interval [open_intervals $left $right $blocked] {
        dict lappend open_rows $bottom $interval
    }
}

# CLUSTER
# Each group stands in three rows of about twelve microns. The cells go to the shortest row, widest
# first, and the tie cell keeps a free site on each side for its placement padding.
set kinds {
    sky130_fd_sc_hd__dfrtp_2 dfrtp 1
    sky130_fd_sc_hd__mux2_2  mux2  1
    sky130_fd_sc_hd__xor2_1  xor2  1
    sky130_fd_sc_hd__buf_4   buf   1
    sky130_fd_sc_hd__nand2_2 nand2 2
    sky130_fd_sc_hd__nor2_2  nor2  2
    sky130_fd_sc_hd__conb_1  tie   1
    sky130_fd_sc_hd__inv_2   inv   2
}
set members {}
foreach {master_name kind copies} $kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare master $master_name not found"
    }
    for {set copy 1} {$copy <= $copies} {incr copy} {
        set suffix [expr {$kind eq "tie" ? "tie" : "${kind}_$copy"}]
        set pad [expr {$kind eq "tie" ? $site_width : 0}]
        lappend members [list $suffix $master $pad [expr {[$master getWidth] + 2 * $pad}]]
    }
}
set members [lsort -integer -decreasing -index 3 $members]
set cluster_widths {0 0 0}
set layout {}
foreach member $members {
    lassign $member suffix master pad width
    set line 0
    foreach index {1 2} {
        if {[lindex $cluster_widths $index] < [lindex $cluster_widths $line]} { set line $index }
    }
    lappend layout [list $suffix $master $line [expr {[lindex $cluster_widths $line] + $pad}]]
    lset cluster_widths $line [expr {[lindex $cluster_widths $line] + $width}]
}
set cluster_width [tcl::mathfunc::max {*}$cluster_widths]

proc cluster_fits {open_rows row_height cluster_widths left bottom} {
    foreach width $cluster_widths {
        if {![dict exists $open_rows $bottom]} { return 0 }
        set inside 0
        foreach interval [dict get $open_rows $bottom] {
            if {$left >= [lindex $interval 0] && $left + $width <= [lindex $interval 1]} { set inside 1; break }
        }
        if {!$inside} { return 0 }
        incr bottom $row_height
    }
    return 1
}

# Search steps around a target, nearest first, within 150 um
set step [expr {4 * $site_width}]
set reach [expr {150 * $dbu}]
set offsets {}
for {set dy [expr {-($reach / $row_height) * $row_height}]} {$dy <= $reach} {incr dy $row_height} {
    for {set dx [expr {-($reach / $step) * $step}]} {$dx <= $reach} {incr dx $step} {
        if {$dx * $dx + $dy * $dy <= $reach * $reach} {
            lappend offsets [list $dx $dy [expr {$dx * $dx + $dy * $dy}]]
        }
    }
}
set offsets [lsort -integer -index 2 $offsets]

# Lower left corner of the nearest open cluster site to a point, a cluster width clear of the taken ones
proc cluster_site {context taken x y} {
    lassign $context open_rows row_height site_width core_left band_bottom cluster_widths cluster_width offsets
    set left [expr {$core_left + int(round(($x - $cluster_width / 2.0 - $core_left) / $site_width)) * $site_width}]
    set bottom [expr {$band_bottom + int(round(($y - $band_bottom) / double($row_height) - 1.5)) * $row_height}]
    foreach offset $offsets {
        lassign $offset dx dy
        set site_left [expr {$left + $dx}]
        set site_bottom [expr {$bottom + $dy}]
        if {![cluster_fits $open_rows $row_height $cluster_widths $site_left $site_bottom]} continue
        set clear 1
        foreach box $taken {
            lassign $box taken_left taken_bottom
            if {abs($site_left - $taken_left) < 2 * $cluster_width && abs($site_bottom - $taken_bottom) < 2 * $cluster_width} {
                set clear 0
                break
            }
        }
        if {$clear} { return [list $site_left $site_bottom] }
    }
    return ""
}
set context [list $open_rows $row_height $site_width [$core xMin] $band_bottom $cluster_widths $cluster_width $offsets]
set cluster_height [expr {3 * $row_height}]

# Largest distance from the band's rows, sampled, to the nearest group centre
proc cover_radius {band_rows row_height row_step x_step centres} {
    set worst 0.0
    foreach row $band_rows {
        lassign $row left bottom right
        if {($bottom / $row_height) % $row_step} continue
        set y [expr {$bottom + $row_height / 2.0}]
        for {set x [expr {$left + $x_step / 2.0}]} {$x < $right} {set x [expr {$x + $x_step}]} {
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

# GRID
# The band is cut into grid rows of equal height. Each takes groups in proportion to its open area,
# and cuts that area from west to east into equal slices, one group at the centroid of each. Where
# the band narrows, a grid row may hold little open area, so a band end takes about one row of
# groups. Of one to six grid rows, the one with the smallest cover radius over the open rows is
# taken. The necks are left out of that choice, because no group can stand in them.
set band_height [expr {$band_top - $band_bottom}]
set bin [expr {5 * $dbu}]
set bins [expr {($band_right - $band_left + $bin - 1) / $bin}]
set open_area 0.0
dict for {level intervals} $open_rows {
    foreach interval $intervals {
        set open_area [expr {$open_area + ([lindex $interval 1] - [lindex $interval 0]) * double($row_height)}]
    }
}

set open_list {}
dict for {level intervals} $open_rows {
    foreach interval $intervals { lappend open_list [list [lindex $interval 0] $level [lindex $interval 1]] }
}

set best ""
for {set grid_rows 1} {$grid_rows <= min(6, $group_count)} {incr grid_rows} {
    set strip_height [expr {$band_height / double($grid_rows)}]

    # Open area and its moment in y, in bins along each grid row
    set strips {}
    for {set strip 0} {$strip < $grid_rows} {incr strip} {
        set areas [lrepeat $bins 0.0]
        set moments [lrepeat $bins 0.0]
        set bottom [expr {$band_bottom + $strip * $strip_height}]
        set top [expr {$bottom + $strip_height}]
        dict for {level intervals} $open_rows {
            set middle [expr {$level + $row_height / 2.0}]
            if {$middle < $bottom || $middle >= $top} continue
            foreach interval $intervals {
                lassign $interval from to
                for {set index [expr {($from - $band_left) / $bin}]} {$band_left + $index * $bin < $to} {incr index} {
                    set left [expr {max($from, $band_left + $index * $bin)}]
                    set right [expr {min($to, $band_left + ($index + 1) * $bin)}]
                    set piece [expr {($right - $left) * double($row_height)}]
                    lset areas $index [expr {[lindex $areas $index] + $piece}]
                    lset moments $index [expr {[lindex $moments $index] + $piece * $middle}]
                }
            }
        }
        lappend strips [list [tcl::mathop::+ {*}$areas] $areas $moments]
    }

    # Open segments of each grid row, split where a neck or a halo leaves no open area
    set segments {}
    set strip 0
    foreach entry $strips {
        lassign $entry total areas moments
        set first ""
        for {set index 0} {$index <= $bins} {incr index} {
            set area [expr {$index < $bins ? [lindex $areas $index] : 0}]
            if {$area > 0 && $first eq ""} {
                set first $index
                set sum 0.0
            }
            if {$area > 0} { set sum [expr {$sum + $area}] }
            if {$area <= 0 && $first ne ""} {
                lappend segments [list $strip $first [expr {$index - 1}] $sum]
                set first ""
            }
        }
        incr strip
    }

    # Groups per segment in proportion to its area. A segment worth half a group or more, such as a
    # band end, gets at least one, and the count is then evened out by the largest remainders.
    set exacts {}
    set counts {}
    foreach segment $segments {
        set exact [expr {$group_count * [lindex $segment 3] / $open_area}]
        lappend exacts $exact
        lappend counts [expr {max(int($exact), $exact >= 0.5 ? 1 : 0)}]
    }
    while {[tcl::mathop::+ {*}$counts] != $group_count} {
        set change [expr {[tcl::mathop::+ {*}$counts] < $group_count ? 1 : -1}]
        set pick ""
        for {set index 0} {$index < [llength $counts]} {incr index} {
            set count [lindex $counts $index]
            if {$change < 0 && $count == 0} continue
            set remainder [expr {$change * ([lindex $exacts $index] - $count)}]
            if {$pick eq "" || $remainder > $largest_remainder} {
                set pick $index
                set largest_remainder $remainder
            }
        }
        lset counts $pick [expr {[lindex $counts $pick] + $change}]
    }

    # Equal slices of each segment
    set sites {}
    set centres {}
    set row_counts [lrepeat $grid_rows 0]
    set largest 0
    foreach segment $segments count $counts {
        if {!$count} continue
        lassign $segment strip first last total
        lassign [lindex $strips $strip] strip_total areas moments
        lset row_counts $strip [expr {[lindex $row_counts $strip] + $count}]
        if {$total > $largest} {
            set largest $total
            set column_pitch [expr {($last - $first + 1) * $bin / double($count)}]
        }
        set slice [expr {$total / $count}]
        set slice_areas [lrepeat $count 0.0]
        set slice_x [lrepeat $count 0.0]
        set slice_y [lrepeat $count 0.0]
        set cumulative 0.0
        for {set index $first} {$index <= $last} {incr index} {
            set area [lindex $areas $index]
            set end [expr {$cumulative + $area}]
            set middle [expr {$band_left + ($index + 0.5) * $bin}]
            set from [expr {min($count - 1, int($cumulative / $slice))}]
            set to [expr {min($count - 1, int($end / $slice))}]
            for {set member $from} {$member <= $to} {incr member} {
                set share [expr {min($end, ($member + 1) * $slice) - max($cumulative, $member * $slice)}]
                if {$member == $count - 1} { set share [expr {$end - max($cumulative, $member * $slice)}] }
                if {$share <= 0} continue
                lset slice_areas $member [expr {[lindex $slice_areas $member] + $share}]
                lset slice_x $member [expr {[lindex $slice_x $member] + $share * $middle}]
                lset slice_y $member [expr {[lindex $slice_y $member] + $share / $area * [lindex $moments $index]}]
            }
            set cumulative $end
        }
        foreach area $slice_areas x $slice_x y $slice_y {
            set x [expr {$x / $area}]
            set y [expr {$y / $area}]
            set site [cluster_site $context $sites $x $y]
            if {$site eq ""} {
                error [format "no open site for a spare group near %.1f %.1f" [expr {$x / $dbu}] [expr {$y / $dbu}]]
            }
            lappend sites $site
            lappend centres [expr {[lindex $site 0] + $cluster_width / 2.0}] [expr {[lindex $site 1] + $cluster_height / 2.0}]
        }
    }
    set radius [cover_radius $open_list $row_height 4 [expr {10 * $dbu}] $centres]
    if {$best eq "" || $radius < [lindex $best 0]} {
        set best [list $radius $row_counts $column_pitch $strip_height $sites $centres]
    }
}
lassign $best radius row_counts column_pitch row_pitch sites centres
if {[llength $sites] != $group_count} {
    error "found [llength $sites] spare group sites for $group_count groups"
}

# GROUPS
set spare_area 0
set group 0
foreach site $sites {
    lassign $site left bottom
    set prefix [format spare_%02d $group]
    set net [odb::dbNet_create $block ${prefix}_lo]
    if {$net eq "NULL"} {
        error "net ${prefix}_lo already exists"
    }
    set spares {}
    foreach member $layout {
        lassign $member suffix master line offset
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        if {$inst eq "NULL"} {
            error "instance ${prefix}_$suffix already exists"
        }
        set y [expr {$bottom + $line * $row_height}]
        $inst setOrient [dict get $level_orient $y]
        $inst setLocation [expr {$left + $offset}] $y
        $inst setPlacementStatus PLACED
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
        lappend spares $inst
    }

    # Tie every input low
    set tie [$block findInst ${prefix}_tie]
    [$tie findITerm LO] connect $net
    foreach inst $spares {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net }
        }
    }

    # The flop is left free, because a dont_touch flop can stop the tree builder (ODB-0370).
    foreach inst $spares {
        if {![string match sky130_fd_sc_hd__dfrtp_* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    puts [format "%s at %.2f %.2f" $prefix [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
    incr group
}
global_connect

# REPORT
set band_radius [cover_radius $band_rows $row_height 1 [expr {5 * $dbu}] $centres]
set open_radius [cover_radius $open_list $row_height 1 [expr {5 * $dbu}] $centres]
puts [format "spares: %d groups of %d cells, grid %d x %d (rows of %s from the south), pitch %.1f x %.1f um" \
    $group [llength $layout] [tcl::mathfunc::max {*}$row_counts] [llength $row_counts] [join $row_counts ", "] \
    [expr {$column_pitch / $dbu}] [expr {$row_pitch / $dbu}]]
puts [format "spares: cover radius %.1f um over the band, %.1f um over its open rows, area %.1f um2" \
    [expr {$band_radius / $dbu}] [expr {$open_radius / $dbu}] [expr {$spare_area / $dbu / $dbu}]]
