# ECO
# Runs on the routed database before the fillers go in. Timing, slew and capacitance are judged on
# extracted parasitics at both corners, with the SRAM derates of the flow's constraints. Only cells
# that the repair adds or resizes move, and only their nets are routed again.
set ::eco_report [open $::env(REPORTS_DIR)/5_3_eco.rpt w]

proc eco_log {text} {
    puts "eco: $text"
    puts $::eco_report $text
    flush $::eco_report
}

proc eco_extract {} {
    foreach {corner rules} [list slow $::env(HSP_RCX_SLOW) fast $::env(HSP_RCX_FAST)] {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $::env(RESULTS_DIR)/5_3_eco_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco_$corner.spef
    }
}

proc eco_state {} {
    dict create \
        setup_ns [format %.3f [sta::worst_slack -max]] \
        hold_ns [format %.3f [sta::worst_slack -min]] \
        setup_endpoints [sta::endpoint_violation_count max] \
        hold_endpoints [sta::endpoint_violation_count min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

proc eco_clean {state} {
    expr {[dict get $state setup_endpoints] == 0 && [dict get $state hold_endpoints] == 0 &&
          [dict get $state slew] == 0 && [dict get $state capacitance] == 0}
}

proc eco_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
eco_extract
set before [eco_state]
eco_log "before: $before"
set cells_before [eco_cells $block]
global_route -start_incremental

# CAPTURE RESETS
# In capture, test mode bypasses the reset synchronizers, and each reset reaches its synchronizer's
# own two flops straight from the port buffer, well ahead of the rest of its tree. A release at the
# start of the tester's window then missed their removal check by up to 0.085 ns at ss (run 026), so
# a delay cell is put ahead of each synchronizer's reset pins. The flow's constraints do not time
# removal from the reset ports, so no repair below would see it.
# Placement repair may have given the two pins buffers of their own, so each net gets its own cell.
foreach sync {u_core_rst_sync u_ring_rst_sync} {
    set pins [get_pins $sync.sync_stage*/RESET_B]
    if {[llength $pins] != 2} {
        error "eco: $sync has [llength $pins] reset pins, not 2"
    }
    set groups {}
    foreach pin $pins {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net loads} $groups {
        insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $loads \
            -buffer_name ${sync}_reset_delay -net_name ${sync}_reset_delayed
        eco_log "capture reset: a delay cell on $net ahead of [lmap pin $loads {get_full_name $pin}]"
    }
}

# OUTPUT DRIVERS
# An output's wire inside the block counts toward the antenna ratio of the chip's receiver, and only
# the driver's drain diffusion eases it. On the derivative's layout of release 1.7 ring_out_data[5]
# carried 688 um2 of met4 side area behind a buf_2, and a buf_4 receiver in the test top broke the
# rule by 0.2% where the router could not repair it (run 029). Every output driven by a buffer smaller
# than buf_4 is given a buf_4, which doubles that diffusion and drives the chip's wire harder.
# The scan ports' buffers stand at their pins, so their wires inside are short.
set output_driver [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(clk)?buf_[12]$} $master]} continue
        if {[$inst isDoNotTouch]} continue
        $inst swapMaster $output_driver
        eco_log "output driver: [$inst getName] on [$bterm getName] from $master to buf_4"
    }
}
# CURRENT DENSITY
# The current-density check (flow/em_check.py) takes every signal net to change once a cycle, as a
# triangle of the net's whole charge at 1.95 V over its driver's shortest edge at ff, on the net's
# narrowest wire. A long net behind a strong driver then comes near the RMS limit of a minimum-width
# met1 or met2 wire, 4.149 mA/um at 100 C, and the wire next to the driver carries all of that charge:
# in the first layout of the ring crossing's mends a line-buffer address net of 401 fF reached 1.075
# of the limit at 100 MHz, and a scan output net of 308 fF 1.065. A wider route does not help while
# the driver's own stub stays at the minimum width, so each net that this bound puts over 0.85 of the
# limit is split: a buffer takes the loads farther from the driver, at their centre, or the single
# load or port, half way to it.
set em_period [expr {[get_property [get_clocks clk] period] * 1e-9}]
set em_limit [expr {4.149e-3 * 0.14}]
set em_corner [sta::find_corner fast]
set em_units [$block getDbUnitsPerMicron]
proc em_place {pin units} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    list [expr {$x / double($units)}] [expr {$y / double($units)}]
}
set split 0
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL" || [$db_net getWire] eq "NULL"} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [$db_net getBTerms]
    if {[llength $drivers] != 1 || [llength $loads] + [llength $ports] == 0} continue
    set edges {}
    foreach property {slew_min_rise slew_min_fall} {
        set slew [get_property $drivers $property]
        if {$slew > 0} { lappend edges [expr {$slew * 1e-9}] }
    }
    if {![llength $edges]} continue
    set charge [expr {[$net capacitance $em_corner max] * 1.95}]
    set ratio [expr {$charge * sqrt(4.0 / (3.0 * [tcl::mathfunc::min {*}$edges] * $em_period)) / $em_limit}]
    if {$ratio <= 0.85} continue
    lassign [em_place $drivers $em_units] driver_x driver_y
    if {![llength $loads]} {
        set box [[lindex $ports 0] getBBox]
        set place [list [expr {([$box xCenter] / double($em_units) + $driver_x) / 2}] \
            [expr {([$box yCenter] / double($em_units) + $driver_y) / 2}]]
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_full_name $net] -location $place \
            -buffer_name em_split -net_name em_split]
        incr split
        eco_log [format "current density: %s at %.3f of the limit at 0.14 um, the port behind %s at (%.1f, %.1f)" \
            [$db_net getName] $ratio [get_full_name $buffer] {*}$place]
        continue
    }
    set far {}
    foreach load $loads {
        lassign [em_place $load $em_units] x y
        lappend far [list [expr {hypot($x - $driver_x, $y - $driver_y)}] $load $x $y]
    }
    set far [lrange [lsort -real -decreasing -index 0 $far] 0 [expr {max(0, [llength $far] / 2 - 1)}]]
    set moved [lmap item $far {lindex $item 1}]
    set sum_x 0.0
    set sum_y 0.0
    foreach item $far {
        set sum_x [expr {$sum_x + [lindex $item 2]}]
        set sum_y [expr {$sum_y + [lindex $item 3]}]
    }
    set place [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
    if {[llength $loads] == 1} {
        set place [list [expr {([lindex $place 0] + $driver_x) / 2}] [expr {([lindex $place 1] + $driver_y) / 2}]]
    }
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $moved -location $place \
        -buffer_name em_split -net_name em_split]
    incr split
    eco_log [format "current density: %s at %.3f of the limit at 0.14 um, %d of %d loads behind %s at (%.1f, %.1f)" \
        [$db_net getName] $ratio [llength $moved] [llength $loads] [get_full_name $buffer] {*}$place]
}
eco_log "current density: $split nets split"

set before [eco_state]

if {[eco_clean $before]} {
    eco_log "repair: nothing, the routed database meets setup, hold, slew and capacitance at both corners"
} else {
    # REPAIR
    # The setup margin covers the slack that the new wires lose once routed and extracted (0.056 ns
    # in the trial at 11.9 ns). Cells stay free during the repair, so that it can size them.
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer"
    repair_timing -hold -hold_margin 0.05
}

# Cells that the ECO left alone are held while the new and resized ones are legalized, and only
# those are set free again, so that cells fixed by earlier stages stay fixed.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# TOUCHED NETS
set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
    } else {
        lassign [dict get $cells_before $name] master location
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {$location ne [$inst getLocation]} {
            incr moved
        } else {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
set removed 0
dict for {name cell} $cells_before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
eco_log "changed: $added cells added, $removed removed, $resized resized, $moved moved by legalization, [dict size $touched] nets routed again"

# ROUTE
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 0
global_connect
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.rpt]
eco_log "antenna violations: $antennas"
if {$antennas > 0} {
    error "eco: $antennas antenna violations after the ECO route"
}

eco_extract
set after [eco_state]
eco_log "after: $after"

# CHECK
# The router's markers must be gone, and what the ECO leaves is listed for the sign-off run to judge.
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_3_eco_drc.rpt]} {
    set channel [open $::env(REPORTS_DIR)/5_3_eco_drc.rpt r]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $channel
}
eco_log "result: [expr {[eco_clean $after] ? "clean" : "violations remain"}], router markers $markers"
close $::eco_report
if {$markers > 0} {
    error "eco: $markers router markers after the ECO route"
}
if {![eco_clean $after]} {
    error "eco: violations remain after the ECO: $after"
}
