export HSP_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export DESIGN_NAME = hsp
export DESIGN_NICKNAME = hsp
export PLATFORM = sky130hd
export PLATFORM_DIR ?= $(HSP_ROOT)/build/flow/platform/sky130hd
export FLOW_VARIANT ?= base

export SYNTH_NETLIST_FILES ?= $(HSP_ROOT)/build/synth/hsp.v
export HSP_LAYOUT_SDC = $(HSP_ROOT)/constraints/hsp_layout.sdc
export SDC_FILE = $(HSP_LAYOUT_SDC)

# SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

# CORNERS
# The SRAM has a typical view only, so it stands in both corners and the SDC derates it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# FLOORPLAN
# Each macro row holds three flat macros and one turned one, with 30 um gaps and 10 um edge strips,
# 2575.84 um in all. The height is the most that the die-area goal allows, a band of 170 rows, because
# the band's narrowed ends are necks for the routing. Past a port strip at the die edge they take
# repair buffers only, and the turned macros' halos and a strip along the flat macros' pin edges are
# kept free for pin escape. Die and core are the same, and rows are kept in the band and in the gaps
# beside the turned macros' read pins.
export DIE_AREA = 0 0 2575.84 1317.92
export CORE_AREA = 0 0 2575.84 1317.92
export HSP_MACRO_GAP = 30
export HSP_EDGE_STRIP = 10
export HSP_MACRO_HALO = 15
export HSP_PORT_STRIP = 270
export HSP_EDGE_KEEPOUT = 4
export HSP_CORNER_KEEPOUT = 30
# The ring ports come up the gap between S3 and S4; the band side of its mouth, 30 um deep and 15 um
# past the gap on either side, takes repair buffers only.
export HSP_MOUTH_KEEPOUT = 30
export HSP_MOUTH_MARGIN = 15
export HSP_MET5_PITCH = 27.56
# met3 is the layer that overflows, and each met4 strap's via stack takes a met3 track at every row.
export HSP_MET4_PITCH = 40.71
export MACRO_PLACEMENT_TCL = $(HSP_ROOT)/flow/floorplan.tcl
export HSP_PINS_DEF = $(HSP_ROOT)/release/1.1/hsp_pins.def
export POST_FLOORPLAN_TCL = $(HSP_ROOT)/flow/scan_swap.tcl
export POST_TAPCELL_TCL = $(HSP_ROOT)/flow/short_rows.tcl
export PDN_TCL = $(HSP_ROOT)/flow/pdn.tcl

# LAYERS
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# PLACE
# The narrowed band ends and the multiplier slices overflowed global routing at 0.55 in small
# hotspots, so cells are spread closer to the band's mean utilization. Single gcell edges at 100 to
# 103% of their capacity were left next to the macros' edges, so the placer's routability aim is 90%.
export PLACE_DENSITY = 0.50
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
# Global placement ends with the scan stitch, the shared port-1 ties and the spare groups.
export POST_GLOBAL_PLACE_TCL = $(HSP_ROOT)/flow/post_global_place.tcl
export HSP_SPARE_GROUPS = 45
export PRE_DETAIL_PLACE_TCL = $(HSP_ROOT)/flow/detail_place.tcl

# CTS
# The tree takes clock buffers only, and the SDC is read again once the tree exists so that port
# budgets follow the registers' mean clock arrival. The skew bound keeps the tree builder from
# spending skew on data paths, which would move the port registers away from the mean. The trunk
# keeps clkbuf_16 and clkbuf_8, and the builder clusters the sinks itself: release 1.2 drove the
# sink clusters with clkbuf_4 for 0.28 mW less clock power, but at the 100 MHz grade that tree put
# the latest register at 3.533 ns, over the 3.5 ns insertion limit, and the builder's own clusters
# took the tree 0.13 ns earlier (run 016). A gate is copied only above 96 registers: of the builder's
# trees with gates copied above 96, 128 and 192 registers, it ended global routing with no overflow
# and with the most setup slack (latest register 3.192 ns, +0.327 ns at the ECO stage, run 016).
# The buffers between the root and the leaves are clkbuf_16. Left to pick them, the builder gave the
# derivative's layout of release 1.6 a clkbuf_8 at the first branch and its root 218 um up the clock
# gap behind the port's own wire, and every register waited for that trunk (latest 3.714 ns, run 029).
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -root_buf sky130_fd_sc_hd__clkbuf_16 -tree_buf sky130_fd_sc_hd__clkbuf_16 -max_skew 0.2
export PRE_CTS_TCL = $(HSP_ROOT)/flow/cts_start.tcl
export HSP_GATE_GROUP = 96
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HSP_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15

# ROUTE
# Antennas are repaired after global routing with a margin, because the SRAM pins' gate area is an
# estimate and one diode a pin has fallen short. The hook before global routing sets each layer's
# reserve.
export PRE_GLOBAL_ROUTE_TCL = $(HSP_ROOT)/flow/pre_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(HSP_ROOT)/flow/antennas.tcl

# ECO
# The routed database is repaired before the fillers go in, on extracted parasitics at both corners.
export PRE_FILLCELL_TCL = $(HSP_ROOT)/flow/eco.tcl
export HSP_RCX_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export HSP_RCX_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# FINISH
export USE_FILL = 1

# POWER
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0
