source $::env(HSP_ROOT)/flow/tie_padding.tcl

# LAYER RESERVE
# Pin access lies on met1 and met2, so the detailed router's reserve stays there. met3 and met4 carry
# the long routes past the macros' edges, where single gcell edges ran 1 track over at the stock 0.2.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
