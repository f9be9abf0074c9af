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
# Four macros and three 60 um gaps set the width. The band between the macro rows is sized for 45%
# utilization of the cell area with scan flops at the first synthesis with 24 taps (111 rows, 301.92 um),
# and each macro row sits about 10 um from its die edge. Die and core are the same, and rows are kept
# in the band alone.
export DIE_AREA = 0 0 2930.2 1156.0
export CORE_AREA = 0 0 2930.2 1156.0
export HSP_MACRO_GAP = 60
export HSP_EDGE_STRIP = 10
export MACRO_PLACEMENT_TCL = $(HSP_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(HSP_ROOT)/flow/scan_swap.tcl
export POST_TAPCELL_TCL = $(HSP_ROOT)/flow/short_rows.tcl
export PDN_TCL = $(HSP_ROOT)/flow/pdn.tcl

# LAYERS
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# PLACE
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(HSP_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(HSP_ROOT)/flow/detail_place.tcl

# CTS
# The tree takes clock buffers only, and the SDC is read again once the tree exists so that port
# budgets follow the registers' mean clock arrival. The skew bound keeps the tree builder from
# spending skew on data paths, which would move the port registers away from the mean.
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -root_buf sky130_fd_sc_hd__clkbuf_16 -max_skew 0.2
export PRE_CTS_TCL = $(HSP_ROOT)/flow/cts_start.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HSP_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15

# ROUTE
# Antennas are repaired after global routing with a margin, because the SRAM pins' gate area is an
# estimate and one diode a pin has fallen short.
export PRE_GLOBAL_ROUTE_TCL = $(HSP_ROOT)/flow/tie_padding.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(HSP_ROOT)/flow/antennas.tcl

# FINISH
export USE_FILL = 1

# POWER
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0
