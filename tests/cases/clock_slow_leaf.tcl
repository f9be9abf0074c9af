# The leaf buffer that clocks the rf_data[0] input register is slowed by 2 ns
set endpoint [lindex [get_fanout -from [get_ports {rf_data[0]}] -endpoints_only -flat] 0]
set clock_pin [get_pins [get_full_name [$endpoint instance]]/CLK]
set leaf_out [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set leaf [get_full_name [$leaf_out instance]]
set_assigned_delay -cell -from [get_pins $leaf/A] -to $leaf_out 2.0
