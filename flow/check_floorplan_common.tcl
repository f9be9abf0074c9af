read_db $env(HSP_DB)
if {[info exists env(HSP_EDIT)]} {
    source $env(HSP_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {topic text} {
    upvar #0 failures failures
    puts "FAIL $topic: $text"
    incr failures
}

proc pass {topic text} {
    puts "PASS $topic: $text"
}

proc stop {} {
    upvar #0 failures failures
    puts "check_floorplan: $failures check(s) failed"
    exit 1
}

proc microns {value} {
    upvar #0 dbu dbu
    format %.2f [expr {$value / double($dbu)}]
}

proc square_microns {value} {
    upvar #0 dbu dbu
    format %.0f [expr {$value / double($dbu) / $dbu}]
}

# GEOMETRY
# Boxes are lists {x0 y0 x1 y1} in database units.
proc box {object} {
    set shape [$object getBBox]
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc where {area} {
    lassign $area x0 y0 x1 y1
    return "([microns $x0] [microns $y0] [microns $x1] [microns $y1])"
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

proc area {areas} {
    set sum 0.0
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        set sum [expr {$sum + double($x1 - $x0) * ($y1 - $y0)}]
    }
    return $sum
}

proc overlap {a b} {
    set common [intersect $a $b]
    if {$common eq ""} { return 0.0 }
    area [list $common]
}

# The parts of a region that no cover reaches, on a grid cut at every cover edge
proc uncovered {region covers} {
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
    set pieces {}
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
            if {!$covered} { lappend pieces [list $left $bottom $right $top] }
        }
    }
    return $pieces
}

proc extent {areas} {
    set x0 [tcl::mathfunc::min {*}[lmap area $areas { lindex $area 0 }]]
    set y0 [tcl::mathfunc::min {*}[lmap area $areas { lindex $area 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap area $areas { lindex $area 2 }]]
    set y1 [tcl::mathfunc::max {*}[lmap area $areas { lindex $area 3 }]]
    list $x0 $y0 $x1 $y1
}

proc by_left {a b} {
    expr {[lindex [box $a] 0] - [lindex [box $b] 0]}
}

# SETTINGS
# The flow's settings file and the files that it includes, read as make reads them: a later
# assignment wins, and ?= yields to a value that is already set or that the environment gives.
proc read_settings {path} {
    upvar #0 settings settings env env
    set channel [open $path r]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        if {[regexp {^\s*include\s+(.*\S)\s*$} $line -> included]} {
            set included [string map [list {$(dir $(lastword $(MAKEFILE_LIST)))} [file dirname $path]/] $included]
            if {![file exists $included]} {
                fail settings "$path includes $included, which is not found"
                stop
            }
            read_settings $included
        } elseif {[regexp {^\s*export\s+(\w+)\s*(\?|:)?=\s*(.*?)\s*$} $line -> name kind value]} {
            if {$kind eq "?"} {
                if {[dict exists $settings $name]} continue
                if {[info exists env($name)]} { set value $env($name) }
            }
            dict set settings $name $value
        }
    }
}
set settings [dict create]
read_settings $env(HSP_CONFIG)

proc setting {name {default ""}} {
    upvar #0 settings settings env env
    if {[dict exists $settings $name]} {
        return [dict get $settings $name]
    }
    if {[info exists env($name)]} { return $env($name) }
    if {$default ne ""} { return $default }
    fail settings "$name is not set in $env(HSP_CONFIG)"
    stop
}

proc to_dbu {value} {
    upvar #0 dbu dbu
    expr {round($value * $dbu)}
}

# The specification's die-area goal, from the design's sign-off limits
proc die_area_goal {} {
    upvar #0 env env
    if {![info exists env(HSP_LIMITS)] || ![file exists $env(HSP_LIMITS)]} {
        fail area "no sign-off limits file (HSP_LIMITS) to read the die-area goal from"
        stop
    }
    set channel [open $env(HSP_LIMITS) r]
    set limits [read $channel]
    close $channel
    if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits -> goal]} {
        fail area "$env(HSP_LIMITS) gives no die_area_um2 goal"
        stop
    }
    expr {double($goal)}
}

# MACRO PINS
# Port 0's data pins lie on the macro's long edge, and clk0, csb0 and web0 on a short one.
proc facing {inst pattern} {
    lassign [box $inst] x0 y0 x1 y1
    set faces {}
    foreach iterm [$inst getITerms] {
        if {![regexp $pattern [[$iterm getMTerm] getName]]} continue
        lassign [box $iterm] px0 py0 px1 py1
        set distances [list west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] \
            south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        if {$nearest ni $faces} { lappend faces $nearest }
    }
    return $faces
}


proc via_master {shape} {
    set via [$shape getBlockVia]
    if {$via eq "NULL"} { set via [$shape getTechVia] }
    return $via
}

# LAYERS
# Signals stay on met1 to met4 by the flow's settings, and met5 carries the supply only.
proc check_layers {min_layer max_layer} {
    global block
    foreach {variable value expected} [list MIN_ROUTING_LAYER $min_layer met1 MAX_ROUTING_LAYER $max_layer met4] {
        if {$value ne $expected} {
            fail layers "$variable is $value, expected $expected"
        } else {
            pass layers "$variable = $value"
        }
    }
    set met5_nets {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "met5"} {
                    lappend met5_nets [$net getName]
                    break
                }
            }
        }
    }
    set met5_nets [lsort -unique $met5_nets]
    if {$met5_nets ne {VGND VPWR}} {
        fail layers "met5 straps belong to {$met5_nets}, expected VGND and VPWR"
    } else {
        pass layers "met5 straps on VGND and VPWR only"
    }
}

# SCAN CHAINS
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc is_buffer {inst} {
    regexp {^sky130_fd_sc_hd__((clk)?buf_[0-9]+|dlygate4sd[0-9]_[0-9]+|dlymetal6s[0-9]s_[0-9]+)$} [[$inst getMaster] getName]
}

# The AND that holds scan_out at 0 outside test mode
proc is_scan_out_gate {iterm} {
    set inst [$iterm getInst]
    if {![string match sky130_fd_sc_hd__and2_* [[$inst getMaster] getName]]} { return 0 }
    set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
    expr {[$other getNet] ne "NULL" && [[$other getNet] getName] eq "test_mode"}
}

proc is_scan_flop {inst} {
    regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]
}

# Scan data loads and output ports that a net reaches through buffers.
proc reached {net} {
    set loads {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads $inst
            } elseif {[is_buffer $inst] || [is_scan_out_gate $iterm]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    list $loads $ports
}

# Spare flops stand outside the chains with every input on their group's tie net.
proc is_spare_flop {inst} {
    if {![string match spare_* [$inst getName]]} { return 0 }
    set tie [[$inst findITerm CLK] getNet]
    if {$tie eq "NULL"} { return 0 }
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && ![string match sky130_fd_sc_hd__conb_* [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

proc check_scan_chains {} {
    global block
    set all_flops {}
    set plain_flops 0
    set spare_flops 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[is_scan_flop $inst]} {
            dict set all_flops [$inst getName] 0
        } elseif {[regexp {^sky130_fd_sc_hd__(df|edf)} $master_name]} {
            if {[is_spare_flop $inst]} { incr spare_flops } else { incr plain_flops }
        }
    }
    if {$plain_flops} {
        fail scan "$plain_flops flops have no scan twin in the layout"
    }
    pass scan "$spare_flops spare flops stand outside the chains, clocked from their tie cells"

    set on_chains 0
    for {set chain 0} {$chain < 8} {incr chain} {
        set expected_clock [expr {$chain < 7 ? "clk" : "ring_clk"}]
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            fail scan "chain $chain has no scan_in"
            continue
        }
        set length 0
        set net [$scan_in getNet]
        set last ""
        set fault ""
        while {1} {
            lassign [reached $net] loads ports
            if {[llength $loads] > 1} {
                set fault "branches after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
                break
            }
            if {![llength $loads]} {
                if {"scan_out\[$chain\]" ni $ports} {
                    set fault "ends at [expr {$last eq "" ? "scan_in" : [$last getName]}] without reaching scan_out\[$chain\]"
                }
                break
            }
            set inst [lindex $loads 0]
            if {[dict get $all_flops [$inst getName]]} {
                set fault "passes [$inst getName] twice"
                break
            }
            dict set all_flops [$inst getName] 1
            set source [clock_source [$inst findITerm CLK]]
            if {$source ne $expected_clock} {
                set fault "[$inst getName] is clocked from '$source'"
                break
            }
            incr length
            set last $inst
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                set fault "[$inst getName] has no output net"
                break
            }
        }
        if {$fault eq "" && $last ne "" && [string match *sync_stage1* [$last getName]]} {
            set fault "ends on a synchronizer's first stage [$last getName]"
        }
        if {$fault ne ""} {
            fail scan "chain $chain $fault"
        } elseif {!$length} {
            fail scan "chain $chain is empty"
        } else {
            pass scan "chain $chain: $length flops on $expected_clock"
        }
        incr on_chains $length
    }
    set left_out [llength [lsearch -all -exact [dict values $all_flops] 0]]
    if {$left_out} {
        fail scan "$left_out scan flops are on no chain"
    } else {
        pass scan "all [dict size $all_flops] scan flops on chains"
    }
}
