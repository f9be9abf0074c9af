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

# Limits
# Taps, buffers, hold cells and the tree were planned to add up to 10 points to the 45% of the
# floorplan. A band much fuller than that no longer routes on four layers.
set utilization_limit_pct 58.0
# The outline keeps 45% over the band rather than the 2:1 shape, and is held near the plan's 2.4:1.
set aspect_limit 2.6

# OUTLINE
set channel [open $env(HSP_CONFIG) r]
set settings [read $channel]
close $channel
if {![regexp {export DIE_AREA\s*=\s*([-0-9. ]+)} $settings -> frozen]} {
    fail outline "DIE_AREA is not set in $env(HSP_CONFIG)"
    set frozen {0 0 0 0}
}
set die [$block getDieArea]
set found [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set differs 0
foreach want $frozen have $found {
    if {abs($want - $have) > 0.005} { set differs 1 }
}
set outline_text [format "die %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]
if {$differs} {
    fail outline "$outline_text at {$found}, frozen at {[string trim $frozen]}"
} else {
    pass outline "$outline_text, as frozen"
}

set aspect [expr {double([$die dx]) / [$die dy]}]
if {$aspect > $aspect_limit} {
    fail aspect [format "%.2f:1, over %.1f:1" $aspect $aspect_limit]
} else {
    pass aspect [format "%.2f:1 (at most %.1f:1)" $aspect $aspect_limit]
}

# UTILIZATION
# Every standard cell but fill, over the area of the rows, which lie in the band alone.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_SPACER}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
if {$row_area <= 0} {
    fail utilization "the layout has no rows"
} else {
    set utilization [expr {100.0 * $cell_area / $row_area}]
    set text [format "%.1f%% (cells %.0f um2, band %.0f um2), at most %.0f%%" $utilization \
        [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] $utilization_limit_pct]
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
