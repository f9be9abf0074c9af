source $::env(HSP_ROOT)/constraints/hsp_func.sdc

# TEST PINS
# The layout is built with the test pins free, so that repair also sees the scan shift paths (hold)
# and the nets from test_mode and scan_en (slew). Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
