set views $env(HSP_VIEWS)
set work $env(HSP_WORK)
set block_name $env(HSP_CELL)
set platform $env(FLOW_HOME)/platforms/sky130hd
set copies 4
# Routing room around each copy: a strip on the west and east, a channel under the south edge
set strip_um 80.0
set channel_um 50.0
# Channel ports stand two tracks apart, starting this far above the channel's floor
set port_step 2
set port_floor_um 5.0
# Feed cells stand this far under the copy's south edge
set feed_gap_um 5.0

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$block_name.lef
source [file dirname [info script]]/integration_sdc.tcl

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
    format %.3f [expr {$value / 1000.0}]
}

proc round_up {value step} {
    expr {(($value + $step - 1) / $step) * $step}
}

proc round_down {value step} {
    expr {($value / $step) * $step}
}

# BLOCK PINS
# Sizes, pins and sides come from the abstract alone.
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL"} {
    error "$views/$block_name.lef holds no macro $block_name"
}
set width [$master getWidth]
set height [$master getHeight]
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $boxes] != 1} {
        fail pin_shape "[$mterm getName] has [llength $boxes] shapes, where one on the block's edge is expected"
        continue
    }
    lassign [lindex $boxes 0] layer x1 y1 x2 y2
    if {$x1 == 0} {
        set side west
    } elseif {$x2 == $width} {
        set side east
    } elseif {$y1 == 0} {
        set side south
    } elseif {$y2 == $height} {
        set side north
    } else {
        fail pin_shape "[$mterm getName] does not touch the outline"
        continue
    }
    dict set pins [$mterm getName] [dict create direction [string tolower [$mterm getIoType]] side $side \
        layer $layer box [list $x1 $y1 $x2 $y2]]
}
puts [format "block %s x %s um, %d signal pins" [microns $width] [microns $height] [dict size $pins]]

# DRIVERS
# The cell that the block's SDC names as the driver of each input
set drivers {}
foreach entry [read_block_sdc $env(HSP_BLOCK_SDC)] {
    lassign $entry command arguments
    if {$command ne "set_driving_cell"} continue
    lassign [parse_options $arguments] options positions
    dict for {pin facts} $pins {
        if {[names_pin [lindex $positions 0] $pin [dict get $facts direction]]} {
            dict set drivers $pin [list [dict get $options -lib_cell] [dict get $options -pin]]
        }
    }
}

# TOP NETLIST
# Copy k's pin NAME[i] is joined to the top port NAME_k[i]. The ring and the eight scan chains run
# from copy 0 to the last copy, so each ring or scan output but the last drives the matching input of
# the next copy. Every input on the south edge, linked or fed from a port, is driven by a cell in the
# channel right under it, of the type that the block's SDC gives as its driver, so that the copy sees
# the slew that it was timed with. On a link this cell is the repeater that ends the long wire. A cell
# under the sending pin starts the link, and two more take it into the strip and out of it.
# The router does not search a detour of a millimetre around a copy, and left such links across the
# copies, so the turn is given to it.
proc split_name {name} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        return [list $base $index]
    }
    return [list $name ""]
}

proc bit {base index} {
    expr {$index eq "" ? $base : "$base\[$index\]"}
}

proc is_link {pin copy} {
    upvar #0 copies copies
    expr {([string match ring_in_* $pin] || [string match scan_in* $pin]) && $copy > 0
        || ([string match ring_out_* $pin] || [string match scan_out* $pin]) && $copy < $copies - 1}
}

proc copy_net {base copy} {
    upvar #0 copies copies
    if {([string match ring_out_* $base] || [string match scan_out* $base]) && $copy < $copies - 1} {
        return [string map {ring_out_ ring_in_ scan_out scan_in} $base]_[expr {$copy + 1}]
    }
    return ${base}_$copy
}

# SHARED TEST INPUTS
# The chip gives scan_en, test_mode and both resets to every copy from one port each, in copy 0's
# channel. Each runs up the nearer strip as a chain of tap cells, one at the end of each copy's feed
# row. Beside each tap a drop cell takes the signal back along the channel to the repeater under the
# copy's pin, so that no cell drives more than one long leg, as on the links.
set shared_inputs {scan_en test_mode rst_n ring_rst_n}
set tap_cell sky130_fd_sc_hd__buf_4

proc is_shared {pin} {
    upvar #0 shared_inputs shared_inputs
    expr {[lindex [split_name $pin] 0] in $shared_inputs}
}

# HSP_BARE_LINK names one linked input (u_hspK/PIN) that is joined straight, without its repeater.
# It serves the self-test alone.
set bare_link {}
if {[info exists env(HSP_BARE_LINK)] && $env(HSP_BARE_LINK) ne ""} {
    if {![regexp {^u_hsp([0-9]+)/(\S+)$} $env(HSP_BARE_LINK) -> bare_copy bare_base]} {
        error "HSP_BARE_LINK is not u_hspK/PIN: $env(HSP_BARE_LINK)"
    }
    set bare_link [list $bare_base $bare_copy]
}

proc is_fed {pin copy} {
    upvar #0 pins pins drivers drivers bare_link bare_link
    set facts [dict get $pins $pin]
    if {[lindex [split_name $pin] 0] eq [lindex $bare_link 0] && $copy == [lindex $bare_link 1]} { return 0 }
    expr {[dict get $facts side] eq "south" && [dict get $facts direction] eq "input" && [dict exists $drivers $pin]}
}

# Every output on the south edge, linked or to a port, leaves through a cell under its pin.
proc is_sent {pin} {
    upvar #0 pins pins
    set facts [dict get $pins $pin]
    expr {[dict get $facts side] eq "south" && [dict get $facts direction] eq "output"}
}

proc signal_input {cell} {
    foreach mterm [[[ord::get_db] findMaster $cell] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { return [$mterm getName] }
    }
    error "$cell has no signal input"
}

proc signal_output {cell} {
    foreach mterm [[[ord::get_db] findMaster $cell] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} { return [$mterm getName] }
    }
    error "$cell has no signal output"
}

# LINK CELLS
# An output on the south edge leaves the copy through a cell under its pin, because the copy's output
# could not carry the wire as far as the strip or the die's edge. A link turns in and out of the strip
# through two more.
set send_cell sky130_fd_sc_hd__buf_4
set turn_cell sky130_fd_sc_hd__buf_4

set widths [dict create]
dict for {pin facts} $pins {
    lassign [split_name $pin] base index
    set size [expr {$index eq "" ? 0 : $index + 1}]
    if {![dict exists $widths $base] || [dict get $widths $base] < $size} {
        dict set widths $base $size
    }
}

set ports {}
set wires {}
set feeds {}
set turns {}
for {set copy 0} {$copy < $copies} {incr copy} {
    dict for {base size} $widths {
        set first [bit $base [expr {$size ? 0 : ""}]]
        set range [expr {$size ? "\[[expr {$size - 1}]:0\] " : ""}]
        set net [copy_net $base $copy]
        if {[is_link $first $copy]} {
            dict set wires $net "  wire ${range}$net;"
            if {[dict get $pins $first direction] eq "output"} {
                dict set wires ${net}_turn "  wire ${range}${net}_turn;"
                dict set wires ${net}_back "  wire ${range}${net}_back;"
                foreach index [expr {$size ? [lsearch -all [lrepeat $size x] x] : [list ""]}] {
                    set name [expr {$index eq "" ? "u_${net}_turn" : "u_${net}_turn_$index"}]
                    dict set turns $name [dict create copy $copy pin [bit $base $index] order 0 text \
                        "  $turn_cell $name (.[signal_input $turn_cell]\([bit ${net}_turn $index]\), .[signal_output $turn_cell]\([bit ${net}_back $index]\));"]
                    set name [expr {$index eq "" ? "u_${net}_back" : "u_${net}_back_$index"}]
                    dict set turns $name [dict create copy [expr {$copy + 1}] pin [bit $base $index] order 1 text \
                        "  $turn_cell $name (.[signal_input $turn_cell]\([bit ${net}_back $index]\), .[signal_output $turn_cell]\([bit $net $index]\));"]
                }
            }
        } elseif {[is_shared $first]} {
            if {$size || [dict get $pins $first direction] ne "input"} {
                error "$base is shared by the copies, but is not a single input"
            }
            dict set wires $net "  wire $net;"
            dict set wires ${base}_chain_$copy "  wire ${base}_chain_$copy;"
            if {$copy == 0} { dict set ports $base "  input $base;" }
            set source [expr {$copy == 0 ? $base : "${base}_chain_[expr {$copy - 1}]"}]
            dict set turns u_${base}_drop_$copy [dict create copy $copy pin $first order 2 text \
                "  $tap_cell u_${base}_drop_$copy (.[signal_input $tap_cell]\(${base}_chain_$copy\), .[signal_output $tap_cell]\($net\));"]
            dict set turns u_${base}_tap_$copy [dict create copy $copy pin $first order 3 text \
                "  $tap_cell u_${base}_tap_$copy (.[signal_input $tap_cell]\($source\), .[signal_output $tap_cell]\(${base}_chain_$copy\));"]
        } else {
            dict set ports $net "  [dict get $pins $first direction] ${range}$net;"
        }
        if {[is_sent $first]} {
            set target [expr {[is_link $first $copy] ? "${net}_turn" : $net}]
            dict set wires ${net}_send "  wire ${range}${net}_send;"
            foreach index [expr {$size ? [lsearch -all [lrepeat $size x] x] : [list ""]}] {
                set name [expr {$index eq "" ? "u_${net}_send" : "u_${net}_send_$index"}]
                dict set feeds $name [dict create copy $copy pin [bit $base $index] cell $send_cell link 0 send 1 text \
                    "  $send_cell $name (.[signal_input $send_cell]\([bit ${net}_send $index]\), .[signal_output $send_cell]\([bit $target $index]\));"]
            }
        }
        if {![is_fed $first $copy]} continue
        dict set wires ${net}_near "  wire ${range}${net}_near;"
        set indices [expr {$size ? [lsearch -all [lrepeat $size x] x] : [list ""]}]
        foreach index $indices {
            lassign [dict get $drivers [bit $base $index]] cell output
            set name [expr {$index eq "" ? "u_${net}_near" : "u_${net}_near_$index"}]
            dict set feeds $name [dict create copy $copy pin [bit $base $index] cell $cell link [is_link $first $copy] send 0 text \
                "  $cell $name (.[signal_input $cell]\([bit $net $index]\), .$output\([bit ${net}_near $index]\));"]
        }
    }
}

set netlist $work/hsp_quad.v
set channel [open $netlist w]
puts $channel "// Written by the integration check from the abstract of $block_name"
puts $channel "module hsp_quad ([join [dict keys $ports] {, }]);"
puts $channel [join [dict values $ports] "\n"]
puts $channel [join [dict values $wires] "\n"]
dict for {name facts} [dict merge $feeds $turns] { puts $channel [dict get $facts text] }
for {set copy 0} {$copy < $copies} {incr copy} {
    set connections {}
    dict for {base size} $widths {
        set first [bit $base [expr {$size ? 0 : ""}]]
        set net [copy_net $base $copy]
        if {[is_fed $first $copy]} { set net ${net}_near }
        if {[is_sent $first]} { set net ${net}_send }
        lappend connections "    .$base\($net\)"
    }
    puts $channel "  $block_name u_hsp$copy (\n[join $connections ",\n"]\n  );"
}
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design hsp_quad
set block [ord::get_db_block]

# TRACK STEPS
# Copies are placed on a whole number of track steps of every layer, so a pin that is on a track in
# the block is on one in the top.
$block setDieArea [odb::new_Rect 0 0 [expr {2 * $width}] [expr {$copies * 2 * $height}]]
source $platform/make_tracks.tcl

proc track_step {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set coordinates [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    expr {[lindex $coordinates 1] - [lindex $coordinates 0]}
}

proc least_multiple {values} {
    set result [lindex $values 0]
    foreach value [lrange $values 1 end] {
        set a $result
        set b $value
        while {$b} { lassign [list $b [expr {$a % $b}]] a b }
        set result [expr {$result / $a * $value}]
    }
    return $result
}

set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ne "li1"} { lappend layers [$layer getName] }
}
set step_x [least_multiple [lmap layer $layers { track_step $layer x }]]
set step_y [least_multiple [lmap layer $layers { track_step $layer y }]]

# FLOORPLAN
# The copies stand in one column, all unturned, with RF on the west and outputs on the east. Each has
# its own channel under its south edge.
set strip [expr {round($strip_um * 1000)}]
set channel_height [expr {round($channel_um * 1000)}]
set origin_x [round_up $strip $step_x]
set origins {}
set next_y [round_up $channel_height $step_y]
for {set copy 0} {$copy < $copies} {incr copy} {
    lappend origins [list $origin_x $next_y]
    set next_y [round_up [expr {$next_y + $height + $channel_height}] $step_y]
}
set die_width [round_up [expr {$origin_x + $width + $strip}] $step_x]
set die_height $next_y
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
foreach grid [$block getTrackGrids] { odb::dbTrackGrid_destroy $grid }
source $platform/make_tracks.tcl
puts [format "die %s x %s um, copies at x = %s um, y = %s um" [microns $die_width] [microns $die_height] \
    [microns $origin_x] [join [lmap origin $origins { microns [lindex $origin 1] }] {, }]]

for {set copy 0} {$copy < $copies} {incr copy} {
    set inst [$block findInst u_hsp$copy]
    lassign [lindex $origins $copy] x y
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# FEED ROWS
# One row across the die under each copy holds the feed cells, the repeaters and any diodes.
set feed_gap [expr {round($feed_gap_um * 1000)}]
set site [[[$block findInst [lindex [dict keys $feeds] 0]] getMaster] getSite]
set feed_rows {}
for {set copy 0} {$copy < $copies} {incr copy} {
    set origin_y [lindex $origins $copy 1]
    set y [round_down [expr {$origin_y - $feed_gap - [$site getHeight]}] [$site getHeight]]
    odb::dbRow_create $block feed_row_$copy $site 0 $y R0 HORIZONTAL [expr {$die_width / [$site getWidth]}] [$site getWidth]
    dict set feed_rows $copy $y
}

# STRIP ROWS
# Rows in the west strip beside the RF pins take the diodes of inputs that have no cell of the top
# near them. The block's own wire at rf_data[4] is already at the side-area limit, so any wire of the
# top there needs one.
set strip_rows 0
set strip_start [expr {10 * [$site getWidth]}]
set strip_sites [expr {([lindex $origins 0 0] - 2 * $strip_start) / [$site getWidth]}]
for {set copy 0} {$copy < $copies} {incr copy} {
    set origin_y [lindex $origins $copy 1]
    set low $height
    set high 0
    dict for {pin facts} $pins {
        if {[dict get $facts side] ne "west" || [dict get $facts direction] ne "input"} continue
        lassign [dict get $facts box] x1 y1 x2 y2
        set low [expr {min($low, $y1)}]
        set high [expr {max($high, $y2)}]
    }
    if {$high <= $low} continue
    for {set y [round_down [expr {$origin_y + $low}] [$site getHeight]]} {$y < $origin_y + $high} {incr y [$site getHeight]} {
        set orient [expr {($y / [$site getHeight]) % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block strip_row_[incr strip_rows] $site $strip_start $y $orient HORIZONTAL $strip_sites [$site getWidth]
    }
}

# FEED CELLS
# Each cell as near under its pin as the cells beside it allow
for {set copy 0} {$copy < $copies} {incr copy} {
    lassign [lindex $origins $copy] origin_x origin_y
    set row {}
    dict for {name facts} $feeds {
        if {[dict get $facts copy] != $copy} continue
        lassign [dict get $pins [dict get $facts pin] box] x1 y1 x2 y2
        lappend row [list [expr {$origin_x + ($x1 + $x2) / 2}] $name]
    }
    set next_x 0
    foreach entry [lsort -integer -index 0 $row] {
        lassign $entry pin_x name
        set inst [$block findInst $name]
        set cell [$inst getMaster]
        set x [round_down [expr {max($pin_x - [$cell getWidth] / 2, $next_x)}] [$site getWidth]]
        if {$x < $next_x} { incr x [$site getWidth] }
        $inst setOrient R0
        $inst setLocation $x [dict get $feed_rows $copy]
        $inst setPlacementStatus FIRM
        set next_x [expr {$x + [$cell getWidth] + [$site getWidth]}]
    }
}
set repeaters [llength [lsearch -all [lmap facts [dict values $feeds] { dict get $facts link }] 1]]
set senders [llength [lsearch -all [lmap facts [dict values $feeds] { dict get $facts send }] 1]]
puts "[expr {[dict size $feeds] - $repeaters - $senders}] feed cells, $repeaters link repeaters and $senders output cells under the south edges"

# TURN CELLS
# Each link's wire leaves the sending copy's channel for the nearer strip through a cell at the end of
# the feed row, and enters the receiving copy's channel through another at the end of its own. A leg
# that ran the whole way on thin metal would bring more than the 1.5 ns slew limit to the repeater.
# Each row packs its cells outwards from the copy's edge in the order of the pins, the leaving ones
# first and the drop and tap cells of the shared test inputs last.
set turn_gap [expr {10 * [$site getWidth]}]
for {set copy 0} {$copy < $copies} {incr copy} {
    lassign [lindex $origins $copy] origin_x origin_y
    set west {}
    set east {}
    dict for {name facts} $turns {
        if {[dict get $facts copy] != $copy} continue
        lassign [dict get $pins [dict get $facts pin] box] x1 y1 x2 y2
        set pin_x [expr {($x1 + $x2) / 2}]
        set order [dict get $facts order]
        if {$pin_x < $width / 2} {
            lappend west [list $order $pin_x $name]
        } else {
            lappend east [list $order [expr {-$pin_x}] $name]
        }
    }
    set next_x [round_down [expr {$origin_x - $turn_gap}] [$site getWidth]]
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $west]] {
        set inst [$block findInst [lindex $entry 2]]
        incr next_x [expr {-[[$inst getMaster] getWidth] - [$site getWidth]}]
        $inst setOrient R0
        $inst setLocation $next_x [dict get $feed_rows $copy]
        $inst setPlacementStatus FIRM
    }
    if {$next_x < 0} {
        fail channel "the turn cells of copy $copy reach past the west edge of the die"
    }
    set next_x [round_up [expr {$origin_x + $width + $turn_gap}] [$site getWidth]]
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $east]] {
        set inst [$block findInst [lindex $entry 2]]
        $inst setOrient R0
        $inst setLocation $next_x [dict get $feed_rows $copy]
        $inst setPlacementStatus FIRM
        incr next_x [expr {[[$inst getMaster] getWidth] + [$site getWidth]}]
    }
    if {$next_x > $die_width} {
        fail channel "the turn cells of copy $copy reach past the east edge of the die"
    }
}
set taps [llength [lsearch -all -regexp [dict keys $turns] {_(tap|drop)_[0-9]+$}]]
puts "[expr {[dict size $turns] - $taps}] turn cells, and $taps tap and drop cells of the shared test inputs, in the strips"

# LINK REPEATERS
# Every linked or shared input must be driven by a cell of its SDC driver type in the feed row under
# it. Diodes beside the pin would pass the antenna check on a bare link too, so this is checked on its
# own.
set link_inputs 0
set shared_pins 0
set farthest 0
for {set copy 0} {$copy < $copies} {incr copy} {
    set inst [$block findInst u_hsp$copy]
    dict for {pin facts} $pins {
        if {!([is_link $pin $copy] || [is_shared $pin]) || [dict get $facts direction] ne "input"} continue
        if {[is_shared $pin]} { incr shared_pins } else { incr link_inputs }
        set iterm [$inst findITerm $pin]
        set box [$iterm getBBox]
        set drivers_found {}
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getIoType] eq "OUTPUT"} { lappend drivers_found $other }
        }
        if {![llength $drivers_found]} {
            fail link "u_hsp$copy/$pin has no driver"
            continue
        }
        set driver [lindex $drivers_found 0]
        set cell [[$driver getInst] getMaster]
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x + [$cell getWidth] / 2 - ([$box xMin] + [$box xMax]) / 2) + abs($y - [$box yMin])}]
        if {[llength $drivers_found] != 1 || [$cell getName] ne [lindex [dict get $drivers $pin] 0]
                || $y != [dict get $feed_rows $copy] || $distance > $channel_height} {
            fail link [format "u_hsp%d/%s is driven by %s (%s) %s um away, not by a repeater in the feed row under it" \
                $copy $pin [[$driver getInst] getName] [$cell getName] [microns $distance]]
        }
        set farthest [expr {max($farthest, $distance)}]
    }
}
if {!$link_inputs} {
    fail link "no copy input is linked to the copy before it"
} elseif {$shared_pins != [llength $shared_inputs] * $copies} {
    fail link "$shared_pins shared test inputs found, where [llength $shared_inputs] of each of $copies copies are expected"
} elseif {$farthest <= $channel_height} {
    pass link "$link_inputs linked and $shared_pins shared inputs each behind a repeater at most [microns $farthest] um away"
}

# TOP PORTS
# West and east pins face a port on the same track at the die's edge. The rest go to ports on the
# nearer edge, on tracks in the copy's channel.
proc place_port {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list [microns $x] [microns $y]] -force_to_die_boundary
}

set channel_layer met3
set channel_track [track_step $channel_layer y]
set port_floor [expr {round($port_floor_um * 1000)}]
for {set copy 0} {$copy < $copies} {incr copy} {
    lassign [lindex $origins $copy] origin_x origin_y
    set west_y [round_up [expr {$origin_y - $channel_height + $port_floor}] $channel_track]
    set east_y $west_y
    set channel_ports {}
    dict for {pin facts} $pins {
        if {[is_link $pin $copy] || ([is_shared $pin] && $copy)} continue
        lassign [split_name $pin] base index
        set port [bit [copy_net $base $copy] $index]
        if {[is_shared $pin]} { set port $base }
        lassign [dict get $facts box] x1 y1 x2 y2
        set center_x [expr {$origin_x + ($x1 + $x2) / 2}]
        set center_y [expr {$origin_y + ($y1 + $y2) / 2}]
        switch [dict get $facts side] {
            west { place_port $port [dict get $facts layer] 0 $center_y }
            east { place_port $port [dict get $facts layer] $die_width $center_y }
            south { lappend channel_ports [list $center_x $port] }
            north { fail pin_side "$pin is on the north edge, where the column leaves no channel" }
        }
    }
    foreach entry [lsort -integer -index 0 $channel_ports] {
        lassign $entry center_x port
        if {$center_x < $origin_x + $width / 2} {
            place_port $port $channel_layer 0 $west_y
            incr west_y [expr {$port_step * $channel_track}]
        } else {
            place_port $port $channel_layer $die_width $east_y
            incr east_y [expr {$port_step * $channel_track}]
        }
    }
    if {[dict exists $feed_rows $copy] && max($west_y, $east_y) > [dict get $feed_rows $copy]} {
        fail channel "copy $copy has more channel ports than the $channel_um um channel holds under its feed cells"
    }
}

# PINS ON TRACKS
# A pin is on track when its centre line lies on a track of its layer in the layer's own direction.
proc on_track {layer coordinate axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    expr {[lsearch -exact -integer -sorted $tracks $coordinate] >= 0}
}

set off_track 0
for {set copy 0} {$copy < $copies} {incr copy} {
    lassign [[$block findInst u_hsp$copy] getLocation] origin_x origin_y
    dict for {pin facts} $pins {
        lassign [dict get $facts box] x1 y1 x2 y2
        set layer [dict get $facts layer]
        if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
            set axis x
            set doubled [expr {2 * $origin_x + $x1 + $x2}]
        } else {
            set axis y
            set doubled [expr {2 * $origin_y + $y1 + $y2}]
        }
        if {$doubled % 2 || ![on_track $layer [expr {$doubled / 2}] $axis]} {
            fail pin_track [format "u_hsp%d/%s on %s at %s = %.4f um is between tracks" $copy $pin $layer $axis \
                [expr {$doubled / 2000.0}]]
            incr off_track
        }
    }
}
if {!$off_track} {
    pass pin_track "[expr {[dict size $pins] * $copies}] pins of $copies copies on their tracks"
}

# ROUTE
# Diodes go into the feed rows on the global routes, and the routed top is judged afterwards.
set_routing_layers -signal met1-met4
global_route
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 20
set drc_report $work/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4
write_def $work/hsp_quad.def

# ROUTER VIOLATIONS
if {![file exists $drc_report]} {
    fail violations "the router wrote no report"
} else {
    set channel [open $drc_report r]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    if {$violations} {
        fail violations "$violations left by the router, listed in $drc_report"
    } else {
        pass violations "none left by the router"
    }
}

# ANTENNAS
set antenna_report $work/antennas.rpt
file delete $antenna_report
set antenna_nets [check_antennas -report_file $antenna_report]
set diodes [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] *__diode_*]]
if {![file exists $antenna_report]} {
    fail antenna "the antenna check wrote no report"
} else {
    set channel [open $antenna_report r]
    set net ""
    set pin ""
    set violated {}
    foreach line [split [read $channel] "\n"] {
        regexp {^Net:\s+(\S+)} $line -> net
        regexp {^\s+Pin:\s+(\S+)} $line -> pin
        if {[string match *VIOLATED* $line]} { dict set violated $net $pin 1 }
    }
    close $channel
    dict for {net pins} $violated {
        fail antenna "net $net breaks the antenna rule at [join [dict keys $pins] {, }]"
    }
    if {![string is integer -strict $antenna_nets] || [dict size $violated] != $antenna_nets} {
        fail antenna "the antenna check counts $antenna_nets nets over the ratio, and $antenna_report names [dict size $violated]"
    } elseif {![dict size $violated]} {
        pass antenna "no net over the ratio, $diodes diodes in the feed and strip rows"
    }
}

# PIN ACCESS
# Every pin of a copy or a feed cell and every top port must be met by wire of its own net, on the
# pin's layer or by a via that lands there.
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $boxes }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                lappend boxes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        } else {
            lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

proc touches {boxes layer x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box box_layer bx1 by1 bx2 by2
        if {$box_layer eq $layer && $bx1 <= $x2 && $bx2 >= $x1 && $by1 <= $y2 && $by2 >= $y1} { return 1 }
    }
    return 0
}

proc pin_layers {mterm} {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    lsort -unique $layers
}

set unreached 0
set reached 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set boxes [wire_boxes $net]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set found 0
        foreach layer [pin_layers [$iterm getMTerm]] {
            if {[touches $boxes $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { set found 1 }
        }
        if {$found} {
            incr reached
        } else {
            fail pin_access "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not reached by net [$net getName]"
            incr unreached
        }
    }
    foreach bterm [$net getBTerms] {
        set found 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[touches $boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    set found 1
                }
            }
        }
        if {$found} {
            incr reached
        } else {
            fail pin_access "port [$bterm getName] is not reached by its wire"
            incr unreached
        }
    }
}
if {!$unreached} {
    pass pin_access "$reached pins and ports reached by their nets"
}

# SUPPLY STRAPS
# The chip's grid joins the block at both ends of its met5 straps.
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set straps {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "met5" && [$box xMin] == 0 && [$box xMax] == $width} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
    set straps [lsort -unique -integer -index 0 $straps]
    if {![llength $straps]} {
        fail straps "[$mterm getName] has no met5 strap from the west edge to the east edge"
        continue
    }
    lassign [lindex $straps 0] first_low first_high
    lassign [lindex $straps end] last_low last_high
    pass straps [format "%s: %d met5 straps, %s um wide, from y = %s to %s um, joined at x = 0 and %s um" \
        [$mterm getName] [llength $straps] [microns [expr {$first_high - $first_low}]] \
        [microns $first_low] [microns $last_high] [microns $width]]
}

if {$failures} {
    puts "integration: $failures failures"
    exit 1
}
puts "integration: layout passed"
