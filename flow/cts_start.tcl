source $::env(HSP_ROOT)/flow/clock_gates.tcl
source $::env(HSP_ROOT)/flow/tie_padding.tcl
