read_db $env(HSP_DB)
if {[info exists env(HSP_EDIT)]} {
    source $env(HSP_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
    expr {$value / double($dbu)}
}

proc box {object} {
    set shape [$object getBBox]
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc intersect {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x1 <= $x0 || $y1 <= $y0} { return {} }
    list $x0 $y0 $x1 $y1
}

# Area of a region that no cover reaches, on a grid cut at every cover edge
proc open_area {region covers} {
    lassign $region x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    set clipped {}
    foreach cover $covers {
        set common [intersect $region $cover]
        if {$common eq ""} continue
        lappend clipped $common
        lassign $common cx0 cy0 cx1 cy1
        lappend xs $cx0 $cx1
        lappend ys $cy0 $cy1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set sum 0.0
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set left [lindex $xs [expr {$i - 1}]]
        set right [lindex $xs $i]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set bottom [lindex $ys [expr {$j - 1}]]
            set top [lindex $ys $j]
            set covered 0
            foreach common $clipped {
                lassign $common cx0 cy0 cx1 cy1
                if {$cx0 <= $left && $right <= $cx1 && $cy0 <= $bottom && $top <= $cy1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} { set sum [expr {$sum + double($right - $left) * ($top - $bottom)}] }
        }
    }
    return $sum
}

# LIMITS
# The 2:1 outline of the plan, long axis west to east, within the die-area goal of the design's
# sign-off limits
set aspect_range {1.9 2.1}
set goal_fault ""
if {![info exists env(HSP_LIMITS)] || [catch {open $env(HSP_LIMITS) r} channel]} {
    set goal_fault "no sign-off limits file (HSP_LIMITS) to read the die-area goal from"
} else {
    set limits [read $channel]
    close $channel
    if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits -> die_area_limit]} {
        set goal_fault "$env(HSP_LIMITS) gives no die_area_um2 goal"
    }
}

# The floorplan starts at 43 to 47%, and taps, repair buffers, hold cells and the tree were planned
# to add up to 10 points. A fuller band no longer routes on four layers.
set utilization_limit_pct 57.0

# OUTLINE
# The die must be the one that the flow's settings give, so a layout built from other settings fails.
set channel [open $env(HSP_CONFIG) r]
set settings [read $channel]
close $channel
if {![regexp -line {^\s*export DIE_AREA\s*\??=\s*([-0-9. ]+)$} $settings -> frozen]} {
    fail outline "DIE_AREA is not set in $env(HSP_CONFIG)"
    set frozen {0 0 0 0}
}
set die [$block getDieArea]
set found [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set differs [expr {[llength $frozen] != 4}]
foreach want $frozen have $found {
    if {$want eq "" || abs($want - $have) > 0.005} { set differs 1 }
}
set outline_text [format "die %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]
if {$differs} {
    fail outline "$outline_text at {$found}, the settings give {[string trim $frozen]}"
} else {
    pass outline "$outline_text, as the settings give"
}

set aspect [expr {double([$die dx]) / [$die dy]}]
set aspect_text [format "%.2f:1 west to east" $aspect]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
    fail aspect "$aspect_text, outside [join $aspect_range { to }]:1"
} else {
    pass aspect "$aspect_text, within [join $aspect_range { to }]:1"
}

set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
if {$goal_fault ne ""} {
    fail area [format "die %.0f um2, %s" $die_area $goal_fault]
} elseif {$die_area > $die_area_limit} {
    fail area [format "die %.0f um2, over %.0f um2" $die_area $die_area_limit]
} else {
    pass area [format "die %.0f um2, at most %.0f um2" $die_area $die_area_limit]
}

# UTILIZATION
# Every standard cell but fill, over the row area open to placement: every row less the parts under
# a macro or under a hard or soft blockage of the floorplan. Blockages that tools attach to instances
# are halos, not keep-outs, and are left out.
set cell_area 0.0
set covers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        lappend covers [box $inst]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq "NULL"} { lappend covers [box $blockage] }
}
set open 0.0
foreach row [$block getRows] {
    set open [expr {$open + [open_area [box $row] $covers]}]
}
if {$open <= 0} {
    fail utilization "no row area is open to placement"
} else {
    set utilization [expr {100.0 * $cell_area / $open}]
    set text [format "%.1f%% (cells %.0f um2, open %.0f um2), at most %.0f%%" $utilization \
        [expr {$cell_area / $dbu / $dbu}] [expr {$open / $dbu / $dbu}] $utilization_limit_pct]
    if {$utilization > $utilization_limit_pct} {
        fail utilization $text
    } else {
        pass utilization $text
    }
}

if {$failures} {
    puts "check_outline: $failures failures"
    exit 1
}
puts "check_outline: passed"
