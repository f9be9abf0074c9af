# The clock of the SRAM with the least hold slack arrives late, until its negative Liberty hold leaves 20 ps
set macros [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *]
set end [lindex [find_timing_paths -path_delay min -to [get_pins -of_objects $macros -filter "direction == input"]] 0]
set data_pin [$end pin]
set clock_pin [get_pins [get_full_name [$data_pin instance]]/clk0]
set leaf_out [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set wire [lindex [get_timing_edges -from $leaf_out -to $clock_pin] 0]
set wire_delays {}
foreach side {min max} {
    foreach transition {rise fall} {
        dict set wire_delays $side $transition [get_property $wire delay_${side}_$transition]
    }
}

proc hold_slack {} {
    expr {[[lindex [find_timing_paths -path_delay min -to $::data_pin] 0] slack] * 1e9}
}

proc delay_clock {extra} {
    dict for {side delays} $::wire_delays {
        dict for {transition delay} $delays {
            set_assigned_delay -net -$side -$transition -from $::leaf_out -to $::clock_pin [expr {$delay + $extra}]
        }
    }
}

# The net derate scales the added delay too, so a second step corrects the first.
set start [hold_slack]
set step [expr {$start - 0.020}]
delay_clock $step
set extra [expr {$step * $step / ($start - [hold_slack])}]
delay_clock $extra
puts [format "sram_hold_late_clock: %s %.4f ns later, hold slack by the Liberty %.4f ns" \
    [get_full_name $clock_pin] $extra [hold_slack]]
