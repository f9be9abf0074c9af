source $::env(HSP_ROOT)/flow/port_buffers.tcl
source $::env(HSP_ROOT)/flow/tie_padding.tcl
