# A picofarad on the flag's output slows every path from the flag beyond the window.
set flag_outputs [get_pins -of_objects [get_cells -hierarchical *u_core_up_sync.sync_stage2*] -filter "direction == output"]
set_load 1.0 [get_nets -of_objects $flag_outputs]
