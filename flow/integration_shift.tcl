# SCAN PINS
# Every scan pin of every copy is counted: its setup and its hold must each be timed, and meet the
# shift budget. Copy 0's scan inputs and the last copy's scan outputs are the top's scan ports, the
# others end or start a link.
set chains [llength [get_pins -quiet u_hsp0/scan_in*]]
if {!$chains || [llength [get_pins -quiet u_hsp0/scan_out*]] != $chains} {
    fail scan_pins "u_hsp0 has [llength [get_pins -quiet u_hsp0/scan_in*]] scan inputs and [llength [get_pins -quiet u_hsp0/scan_out*]] scan outputs"
}
set expected [expr {$chains * $copies * 2 * 2}]
set timed 0
set worst {}
for {set copy 0} {$copy < $copies} {incr copy} {
    for {set chain 0} {$chain < $chains} {incr chain} {
        foreach port {scan_in scan_out} {
            set pin u_hsp$copy/$port\[$chain\]
            set kind [expr {($port eq "scan_in" && $copy == 0) || ($port eq "scan_out" && $copy == $copies - 1) ? "port" : "link"}]
            foreach side {max min} check {setup hold} {
                if {![dict exists $budget_pins $pin $side]} {
                    fail scan_untimed "$corner shift $check at $pin has no budget in $env(HSP_BLOCK_SDC)"
                    continue
                }
                lassign [dict get $budget_pins $pin $side] clock budget
                if {[dict size [dict get $budget_pins $pin $side]] != 1} {
                    fail scan_untimed "$corner shift $check at $pin has budgets on more than one clock"
                    continue
                }
                set slack [pin_slack $pin $side]
                if {$slack eq ""} {
                    fail scan_untimed "$corner shift $check at $pin (chain $chain, $clock) has no timed path"
                    continue
                }
                incr timed
                if {$slack < 0} {
                    fail scan_budget [format "%s shift %s at %s misses by %.3f ns (budget %s ns on %s)" $corner $check $pin [expr {-$slack}] $budget $clock]
                }
                set key [list $kind $port $check]
                if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $slack $pin $budget $clock]
                }
            }
        }
    }
}
if {$timed == $expected} {
    pass scan_pins "$corner shift $timed of $expected setup and hold checks timed at the $chains chains' pins of $copies copies"
} else {
    fail scan_pins "$corner shift only $timed of $expected setup and hold checks timed at the $chains chains' pins of $copies copies"
}
dict for {key facts} $worst {
    lassign $key kind port check
    lassign $facts slack pin budget clock
    if {$slack >= 0} {
        pass scan_budget [format "%s shift %-4s %-8s %-5s worst %+.3f ns at %s (budget %s ns on %s)" $corner $kind $port $check $slack $pin $budget $clock]
    }
}

# SCAN LINKS
# Each chain runs from copy k's scan output through the turn cell and the repeater to copy k+1's scan
# input, timed by the models on both sides.
for {set copy 1} {$copy < $copies} {incr copy} {
    set from u_hsp[expr {$copy - 1}]
    foreach side {max min} check {setup hold} {
        set least ""
        for {set chain 0} {$chain < $chains} {incr chain} {
            set ends [find_timing_paths -through [get_pins $from/scan_out\[$chain\]] \
                -to [get_pins u_hsp$copy/scan_in\[$chain\]] -path_delay $side -group_path_count 1]
            if {![llength $ends]} {
                fail scan_link "$corner shift $check from $from/scan_out\[$chain\] to u_hsp$copy/scan_in\[$chain\] is not timed"
                continue
            }
            set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
            if {$slack < 0} {
                fail scan_link [format "%s shift %s from %s/scan_out\[%d\] to u_hsp%d/scan_in\[%d\] %+.3f ns" \
                    $corner $check $from $chain $copy $chain $slack]
            }
            if {$least eq "" || $slack < [lindex $least 0]} { set least [list $slack $chain] }
        }
        if {$least ne "" && [lindex $least 0] >= 0} {
            pass scan_link [format "%s shift %s from %s to u_hsp%d worst %+.3f ns (chain %d)" \
                $corner $check $from $copy {*}$least]
        }
    }
}
