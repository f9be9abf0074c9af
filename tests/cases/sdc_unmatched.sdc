source [file join [file dirname [info script]] .. .. constraints hsp_func.sdc]

# A deliberately stale name: no port of the block is called this.
set_false_path -from [get_ports rf_sample_valid]
