set failures 0
set report [open $env(HSP_REPORT) a]

proc fail {text} {
    upvar #0 failures failures report report
    puts "FAIL $text"
    puts $report "FAIL $text"
    incr failures
}

read_db $env(HSP_DB)
read_liberty $env(HSP_PLATFORM)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $env(HSP_PLATFORM)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SDC OBJECTS
# Every pattern of an object query in the SDC itself must match, one by one, so a name that drifts
# fails here. Queries that the commands make inside are left alone, and so is the design's own name,
# which set_max_transition looks up as a clock and a port.
set unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                set patterns $word
            }
        }
        set found [::loose_COMMAND {*}$args]
        set caller [info frame -1]
        if {![dict exists $caller file] || [dict get $caller file] ne $::env(HSP_SDC)} {
            return $found
        }
        if {$patterns eq [[ord::get_db_block] getName]} {
            return $found
        }
        if {![llength $patterns]} {
            if {![llength $found]} { fail "sdc: COMMAND $args matches nothing" }
        } else {
            foreach pattern $patterns {
                if {![llength [::loose_COMMAND -quiet {*}$options $pattern]]} {
                    fail "sdc: COMMAND $pattern matches nothing"
                }
            }
        }
        return $found
    }]
}
source $env(HSP_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ""
    rename ::loose_$command ::$command
}

# CONSTRAINTS
# Every input and output has a delay, every endpoint is timed, every register is clocked by one clock
# and no loop is left to the timer. Clock pins tied to a constant are left out, because the SRAMs'
# unused second port has its clock tied low.
proc is_tied {block name} {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set setup_report [file rootname $env(HSP_REPORT)]_[file rootname [file tail $env(HSP_SDC)]]_setup.rpt
check_setup -verbose > $setup_report
set channel [open $setup_report r]
set findings {}
set section ""
foreach line [split [read $channel] "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "*unclocked*" $section] && [is_tied $block $name]} continue
    lappend findings "$section $name"
}
close $channel
if {[llength $findings]} {
    fail "constraints of [file tail $env(HSP_SDC)]: [lindex $findings 0] ([llength $findings] in $setup_report)"
}

if {[info exists env(HSP_LAYOUT)]} {
    # MACROS
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { fail "macro [$inst getName] is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro [$inst getName] leaves the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro [$inst getName] is off the manufacturing grid" }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                fail "macros [$first getName] and [$second getName] overlap"
            }
        }
    }

    # SUPPLY
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
    # Cells are not yet on their rows, so the grid is checked as at the floorplan.
    foreach net {VPWR VGND} {
        if {[catch {check_power_grid -net $net -floorplanning} message]} {
            fail "grid of $net: $message"
        }
    }

    if {[info exists env(HSP_DEF)]} {
        write_def $env(HSP_DEF)
    }
    if {[info exists env(HSP_NETLIST)]} {
        write_verilog $env(HSP_NETLIST)
    }
}

close $report
if {$failures} {
    puts "$failures check(s) failed"
    exit 1
}
puts "checks passed"
