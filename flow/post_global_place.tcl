source $::env(HSP_ROOT)/flow/scan_stitch.tcl
source $::env(HSP_ROOT)/flow/macro_ties.tcl
source $::env(HSP_ROOT)/flow/spares.tcl
