# METAL-ONLY ECO: THE CLOCK GATES' TEST ENABLE FROM SCAN_EN
# Runs on the routed database of release 1.0, before metal fill. Every clock gate's SCE pin is taken
# off the test_mode network and joined to the scan_en network at a node of the same polarity. No cell
# is added, removed, resized or moved: only pins change nets, and only the nets that lose or gain a
# pin are routed again.
#
# Inputs (environment): HSP_START_DB (routed start), HSP_PLATFORM, HSP_ROOT, HSP_OUT_DB, HSP_REPORT,
# HSP_PLAN_ONLY (1: write the edit plan and stop).

set platform $env(HSP_PLATFORM)
set report [open $env(HSP_REPORT) w]

proc eco_log {text} {
    puts "eco: $text"
    puts $::report $text
    flush $::report
}

define_corners slow fast
read_liberty -corner slow $platform/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty -corner fast $platform/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $env(HSP_START_DB)
set block [ord::get_db_block]

# NETWORK WALK
# A repeater passes its input to its one output, inverted or not. The walk goes from a port through
# repeaters and records, for each net it reaches, its polarity, the repeater input that feeds it and
# the end loads below it.
proc repeater_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} $master]} { return buffer }
    if {[regexp {^sky130_fd_sc_hd__(clk)?inv_[0-9]+$} $master]} { return inverter }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc is_gate_test_enable {iterm} {
    expr {[string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]] &&
          [[$iterm getMTerm] getName] eq "SCE"}
}

# walk NET POLARITY: fills ::polarity(net), ::ends(net) (end loads below, as {iterm kind}) and
# ::children(net) (the repeater inputs on the net with the net each drives)
proc walk {net polarity} {
    set name [$net getName]
    set ::polarity($name) $polarity
    set ::children($name) {}
    set ::direct($name) {}
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set kind [repeater_kind $inst]
        if {$kind ne ""} {
            set out [output_net $inst]
            if {$out eq "NULL"} { error "eco: repeater [$inst getName] drives no net" }
            set below [walk $out [expr {$kind eq "inverter" ? 1 - $polarity : $polarity}]]
            lappend ::children($name) [list $iterm $out]
            set ends [concat $ends $below]
        } else {
            set end [list $iterm [expr {[is_gate_test_enable $iterm] ? "gate" : "other"}]]
            lappend ::direct($name) $end
            lappend ends $end
        }
    }
    set ::ends($name) $ends
    return $ends
}

proc kinds {ends} {
    lsort -unique [lmap end $ends {lindex $end 1}]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set test_net [$block findNet test_mode]
set scan_net [$block findNet scan_en]
if {$test_net eq "NULL" || $scan_net eq "NULL"} { error "eco: no test_mode or scan_en net" }

# TEST_MODE NETWORK
# A pin to move is a gate's SCE on a net whose loads below are mixed, or the input of a repeater whose
# loads below are gates only, on such a net.
array unset ::polarity
walk $test_net 0
set test_nets [array names ::polarity]
array set test_polarity [array get ::polarity]
set gates_found 0
set others_found 0
foreach end $::ends(test_mode) {
    if {[lindex $end 1] eq "gate"} { incr gates_found } else { incr others_found }
}
set moves {}
foreach name $test_nets {
    if {[kinds $::ends($name)] ne {gate other}} { continue }
    foreach end $::direct($name) {
        lassign $end iterm kind
        if {$kind eq "gate"} { lappend moves [list $iterm $name $test_polarity($name) 1] }
    }
    foreach child $::children($name) {
        lassign $child iterm out
        if {[kinds $::ends([$out getName])] eq "gate"} {
            lappend moves [list $iterm $name $test_polarity($name) [llength $::ends([$out getName])]]
        }
    }
}
set gates_moved 0
foreach move $moves { incr gates_moved [lindex $move 3] }
eco_log "test_mode network: [llength $test_nets] nets, $gates_found gate test enables, $others_found other loads"
eco_log "pins to move: [llength $moves], carrying $gates_moved gate test enables"
if {$gates_moved != $gates_found} {
    error "eco: the moves carry $gates_moved of $gates_found gate test enables"
}

# SCAN_EN NETWORK
# Each pin joins the scan_en net of its polarity with the nearest pin, and a net takes at most three
# new pins, so that no driver gains much load.
array unset ::polarity
array unset ::ends
array unset ::children
array unset ::direct
walk $scan_net 0
array set scan_polarity [array get ::polarity]
set scan_pins {}
foreach name [array names scan_polarity] {
    if {$name eq "scan_en"} { continue }
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        lappend scan_pins [concat $name $scan_polarity($name) [iterm_xy $iterm]]
    }
}
set added [dict create]
set plan {}
foreach move [lsort -index 1 $moves] {
    lassign $move iterm from wanted carried
    lassign [iterm_xy $iterm] x y
    set best ""
    set best_distance 0
    foreach pin $scan_pins {
        lassign $pin name pin_polarity px py
        if {$pin_polarity != $wanted} { continue }
        if {[dict exists $added $name] && [dict get $added $name] >= 3} { continue }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no scan_en net of polarity $wanted for [iterm_name $iterm]" }
    dict incr added $best
    lappend plan [list $iterm $from $best $carried $best_distance]
}

foreach entry $plan {
    lassign $entry iterm from to carried distance
    eco_log [format "move %-40s %-10s -> %-10s (%d gate enables, nearest pin %.1f um)" \
        [iterm_name $iterm] $from $to $carried [expr {$distance / 1000.0}]]
}
if {[info exists env(HSP_PLAN_ONLY)] && $env(HSP_PLAN_ONLY)} {
    close $report
    exit
}

# EDITS
# Global routing follows the edits incrementally, as in the flow's repair steps, and each net that lost
# or gained a pin loses its wires, so that only those nets are routed again.
set_global_routing_layer_adjustment met1-met4 0.2
set_routing_layers -clock met3-met4
set_routing_layers -signal met1-met4
global_route -start_incremental

set touched [dict create]
foreach entry $plan {
    lassign $entry iterm from to carried distance
    set net [$block findNet $to]
    $iterm disconnect
    $iterm connect $net
    dict set touched $from 1
    dict set touched $to 1
}
dict for {name flag} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
eco_log "nets routed again: [dict size $touched] ([join [lsort [dict keys $touched]] { }])"

# ROUTE
global_route -end_incremental -congestion_report_file $env(HSP_REPORT_DIR)/5_4_eco_metal_congestion.rpt
detailed_route -output_drc $env(HSP_REPORT_DIR)/5_4_eco_metal_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set markers 0
set channel [open $env(HSP_REPORT_DIR)/5_4_eco_metal_drc.rpt r]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $channel
set antennas [check_antennas -report_file $env(HSP_REPORT_DIR)/5_4_eco_metal_antennas.rpt]
eco_log "router markers: $markers, antenna violations: $antennas"

# SLEW AND CAPACITANCE
# Both corners on extracted wires, with the test pins free as in the layout's constraints, so that
# the scan_en and test_mode nets carry transitions.
read_sdc $env(HSP_ROOT)/constraints/hsp_layout.sdc
set_propagated_clock [all_clocks]
foreach {corner rules} [list slow $env(HSP_RCX_SLOW) fast $env(HSP_RCX_FAST)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $env(HSP_REPORT_DIR)/5_4_eco_metal_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $env(HSP_REPORT_DIR)/5_4_eco_metal_$corner.spef
}
set worst_slew 0.0
set worst_net ""
foreach name [lsort [dict keys $touched]] {
    foreach pin [get_pins -of_objects [get_nets $name]] {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_net $name
            }
        }
    }
}
set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]
eco_log [format "touched nets: worst slew %.3f ns (%s), limit 1.5 ns" $worst_slew $worst_net]
eco_log "whole block, both corners: $slew_count slew and $cap_count capacitance violations"
report_check_types -max_slew -max_capacitance -violators

# RESULT
write_db $env(HSP_OUT_DB)
close $report
if {$markers > 0 || $antennas > 0 || $slew_count > 0 || $cap_count > 0 || $worst_slew > 1.5} {
    error "eco: the metal-only ECO leaves violations"
}
