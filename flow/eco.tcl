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
