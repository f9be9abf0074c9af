source /opt/signoff/sdc.tcl

# GRADE
# Capture mode clocks clk at 40 ns, but crossings keep the bound of one functional core
# period, which is the speed grade's: 12.5 ns for the 80 MHz block and 10.0 ns for the 100 MHz grade.
# Each sign-off configuration gives it as a mode variable, and the build as a make variable. There is
# no default, so that no run can take the wrong grade silently.
if {[info exists ::HSP_CLK_PERIOD]} {
    set hsp_period $::HSP_CLK_PERIOD
} elseif {[info exists ::env(HSP_CLK_PERIOD)]} {
    set hsp_period $::env(HSP_CLK_PERIOD)
} else {
    error "HSP_CLK_PERIOD is not set: give the core clock's period in ns (12.5 or 10.0)"
}
if {![string is double -strict $hsp_period] || $hsp_period <= 0} {
    error "HSP_CLK_PERIOD is not a period in ns: $hsp_period"
}

# CLOCKS
# The tester drives both clocks in capture, from two channels at 25 MHz with no fixed phase between
# them, so the two stay asynchronous as in the other modes.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Capture mode holds test_mode high, so reset synchronizers are bypassed and scan_out follows the chains
set_case_analysis 1 [get_ports test_mode]
# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {rst_n ring_rst_n rf_* ring_in_* scan_en test_mode scan_in*}]
set_load 0.020 [all_outputs]
set_load 0.030 [get_ports {ring_out_* scan_out*}]

# SLEW
# The SRAM's Liberty asks for 0.04 ns on its address and mask pins, which no cell meets. Its pins are
# held to this limit instead, the cells' own at the slow corner.
set_max_transition 1.5 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM DERATES
# The SRAM has a typical view only. At the slow corner its delays and setup checks are scaled by the
# slowest cell ratio (2.11, times 1.05 for variation), and at the fast corner its early delays by the
# fastest (0.64, times 0.95). Hold checks keep the typical value. The macro's hold times are negative,
# so the fast ratio would tighten them, but the sign-off command reads an early check derate below 1
# as easing. An own check times these holds with the requirement held at zero instead. The other side
# keeps the 10% that any typical view needs.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set sram_late 1.10
set sram_early 0.90
set sram_check 1.0
# The flow times both corners in one session, so it takes the slow late and the fast early derate
# together. Each is the pessimistic one for the checks that bind at its corner.
if {![info exists ::SIGNOFF_ROLE]} {
    set sram_late 2.22
    set sram_early 0.61
    set sram_check 2.22
} elseif {$::SIGNOFF_ROLE eq "slow"} {
    set sram_late 2.22
    set sram_check 2.22
} elseif {$::SIGNOFF_ROLE eq "fast"} {
    set sram_early 0.61
}
set_timing_derate -late $sram_late -cell_delay $sram_cells
set_timing_derate -early $sram_early -cell_delay $sram_cells
set_timing_derate -late $sram_check -cell_check $sram_cells

# CLK INTERFACE
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 5.0 [get_ports rf_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports rf_*]
set_output_delay {*}$core_outside -max 6.25 [get_ports {iq_* ds_*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {iq_* ds_*}]

# Chains 0 to 6
set_input_delay {*}$core_outside -max 18.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 18.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# RING_CLK INTERFACE
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 18.0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 18.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# Chain 7
set_input_delay {*}$ring_outside -max 18.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# TEST INPUTS
# scan_en switches between shift and capture while test_mode is high, and the resets may be pulsed in
# capture through the bypass. Each reaches registers or clock gates of both domains, so each is timed
# from both clocks. Its launch from one clock to the other clock's registers is left to the crossing
# bounds below, which start at registers only, so it is timed at the two clocks' common edges.
set test_inputs [get_ports {scan_en rst_n ring_rst_n}]
set_input_delay {*}$core_outside -max 18.0 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_input_delay {*}$ring_outside -max 18.0 -add_delay $test_inputs
set_input_delay {*}$ring_outside -min 0.0 -add_delay $test_inputs

# CROSSINGS
# Crossings start at registers and go through a synchronizer or a held handshake word, so paths from one domain's registers into the other are bounded to one core period
set_max_delay $hsp_period -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks clk]
# As above, from the core domain's registers into the ring domain
set_max_delay $hsp_period -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
# Crossings have no hold relation between the two clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# As above, from clk into the ring domain
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
