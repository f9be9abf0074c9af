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
# Slots run west to east. Each wrapper takes two neighbouring slots, lo then hi, and the orientations
# turn port 0 towards the band with each pair's side pins facing the gap between them.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set wrapper_slots {
    u_lbuf_ram0 {north 0}
    u_hlib_ram  {north 2}
    u_lbuf_ram1 {south 0}
    u_flib_ram  {south 2}
}
set orientations {
    north {MY R0 MY R0}
    south {R180 MX R180 MX}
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

# The band edges fall on row boundaries, so no row is cut by a macro.
set sliver [expr {($core_right - $core_left - 4 * $macro_width - 3 * $gap) / 2.0}]
set south_y [expr {[snap_up [expr {$core_bottom + $strip + $macro_height}] $row_height $core_bottom] - $macro_height}]
set north_y [snap_down [expr {$core_top - $strip - $macro_height}] $row_height $core_bottom]
set row_y [dict create south $south_y north $north_y]

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(.+)[./]u_macro_(lo|hi)$} $name -> wrapper half]} {
        error "macro $name does not sit in a memory wrapper"
    }
    if {![dict exists $wrapper_slots $wrapper]} {
        error "macro $name belongs to no known wrapper"
    }
    lassign [dict get $wrapper_slots $wrapper] side first_column
    set column [expr {$first_column + ($half eq "hi")}]
    set x [snap_down [expr {$core_left + $sliver + $column * ($macro_width + $gap)}] $site_width $core_left]
    set orientation [lindex [dict get $orientations $side] $column]
    place_macro -macro_name [$inst getName] -location [list $x [dict get $row_y $side]] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts "macro $name slot [string toupper [string index $side 0]][expr {$column + 1}] at $x [dict get $row_y $side] $orientation"
}

# KEEP-OUTS
# Gaps and end slivers beside the macros take no cells, because logic between SRAMs overflows global
# routing at the gap mouths. The strips between each macro row and the die edge are left for routing only.
proc block_placement {block left bottom right top} {
    set dbu [$block getDbUnitsPerMicron]
    if {$right - $left < 0.01 || $top - $bottom < 0.01} return
    odb::dbBlockage_create $block \
        [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}

foreach side {south north} {
    set edges {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {abs([$box yMin] / double($dbu) - [dict get $row_y $side]) < 0.01} {
            lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
    set edges [lsort -real -index 0 $edges]
    if {$side eq "south"} {
        set bottom $core_bottom
        set top [expr {$south_y + $macro_height}]
        block_placement $block $core_left $core_bottom $core_right $south_y
    } else {
        set bottom $north_y
        set top $core_top
        block_placement $block $core_left [expr {$north_y + $macro_height}] $core_right $core_top
    }
    set left $core_left
    foreach edge $edges {
        block_placement $block $left $bottom [lindex $edge 0] $top
        set left [lindex $edge 1]
    }
    block_placement $block $left $bottom $core_right $top
}

# ROWS
# Rows outside the band would hold only taps, so they are removed and the band is all that cells can use.
set band_bottom [expr {$south_y + $macro_height}]
set band_top $north_y
foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    if {[$box yMin] < round($band_bottom * $dbu) || [$box yMax] > round($band_top * $dbu)} {
        odb::dbRow_destroy $site_row
    }
}

# PINS
# Data enters on the west edge and leaves on the east edge, both within the band. Clock, reset, ring
# and scan pins sit in the south row's gaps with clk in the middle gap, so their routes avoid the macros.
set south_gaps {}
set x [expr {$core_left + $sliver + $macro_width}]
for {set index 0} {$index < 3} {incr index} {
    lappend south_gaps [list [expr {$x + 2}] [expr {$x + $gap - 2}]]
    set x [expr {$x + $macro_width + $gap}]
}

proc port_names {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc gap_region {gaps index} {
    lassign [lindex $gaps $index] left right
    return "bottom:$left-$right"
}

set_io_pin_constraint -pin_names [port_names $block {rf_*}] -region "left:$band_bottom-$band_top"
set_io_pin_constraint -pin_names [port_names $block {iq_* ds_*}] -region "right:$band_bottom-$band_top"
set_io_pin_constraint -pin_names [port_names $block {{scan_in\[[0-3]\]} {scan_out\[[0-3]\]}}] -region [gap_region $south_gaps 0]
set_io_pin_constraint -pin_names [port_names $block {clk rst_n scan_en test_mode {scan_in\[[4-6]\]} {scan_out\[[4-6]\]}}] -region [gap_region $south_gaps 1]
set_io_pin_constraint -pin_names [port_names $block {ring_* {scan_in\[7\]} {scan_out\[7\]}}] -region [gap_region $south_gaps 2]
place_pins -hor_layers met3 -ver_layers met2

# The flow's pin step comes later and must not move these pins.
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] { $pin setPlacementStatus LOCKED }
}
