include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# Two rows of three flat macros along the north and south edges face a band that runs west to east.
# The outline is derived in the plan's section Compact derivative. The pockets east of the libraries
# can hold rows for logic (HSP_POCKET_ROWS = 1), but at 2:1 the band then thins, and global routing
# ended 1 track over in the band's middle with them (trials B1 and B2), so they hold no rows.
export DIE_AREA = 0 0 2420 1210
export CORE_AREA = 0 0 2420 1210
export MACRO_PLACEMENT_TCL = $(HSP_ROOT)/flow/floorplan_compact.tcl
export HSP_POCKET_ROWS ?= 0
export HSP_CORNER_KEEPOUT = 30
export HSP_PORT_STRIP = 0

# PLACE
# The band is 45% full on average, and single met1 gcell edges among the filter slices ended global
# routing 1 track over with cells spread to 50% (run 019), so they are spread to 48%.
export PLACE_DENSITY = 0.48

# SPARES
export HSP_SPARE_GROUPS = 45

# POWER
# The macros are all flat, so the met5 straps keep the main block's pitch from a half-pitch offset.
export HSP_MET5_OFFSET = 13.78
