SHELL := /bin/bash
.DEFAULT_GOAL := all

# VARIANT
# The main block (VARIANT empty) and the compact derivative (VARIANT=compact, make compact-TARGET)
# build in their own folders from their own design files and layout settings.
VARIANT ?=
ifeq ($(VARIANT),compact)
BUILD := build/compact
DESIGN_JSON := design_compact.json
FLOW_CONFIG := flow/config_compact.mk
FLOORPLAN_FILES := flow/config.mk flow/floorplan_compact.tcl release/1.1/hsp_pins.def
HSP_CLK_PERIOD := 12.5
else ifeq ($(VARIANT),)
BUILD := build
DESIGN_JSON := design.json
FLOW_CONFIG := flow/config.mk
FLOORPLAN_FILES := flow/floorplan.tcl release/1.1/hsp_pins.def
else
$(error VARIANT is empty or compact, not $(VARIANT))
endif
export BUILD

# GRADE
# The core clock's period in ns that synthesis and the layout are built for (the SDCs' section GRADE).
# A stage is rebuilt when the period changes, through a file that holds it.
HSP_CLK_PERIOD ?= 10.0
export HSP_CLK_PERIOD
define clk_period_file
	@mkdir -p $(@D)
	@echo $(HSP_CLK_PERIOD) | cmp -s - $@ || echo $(HSP_CLK_PERIOD) > $@
endef
.PHONY: clk-period-changed
clk-period-changed:

include $(sort $(wildcard tools/*.mk))
include flow/flow.mk
include flow/em.mk
include flow/handoff.mk
include flow/integration.mk
include flow/release.mk

SIGNOFF_CONFIG := signoff/hsp.toml
# The 100 MHz grade is judged on the same layout, with the core clock at 10.0 ns.
GRADE_CONFIG := signoff/hsp_100.toml
SIGNOFF_CONFIGS := $(SIGNOFF_CONFIG) $(GRADE_CONFIG)
COMPACT_CONFIG := signoff/hsp_compact.toml
ifeq ($(VARIANT),compact)
SIGNOFF_CONFIGS := $(COMPACT_CONFIG)
endif
SIGNOFF_CORES ?= 8
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
PLACED_NETLIST := $(FLOW_RESULTS)/3_3_place_gp.v
PLACED_DEF := $(FLOW_RESULTS)/3_3_place_gp.def

.PHONY: all ci ci-function ci-layout ci-equiv ci-early ci-floorplan ci-ihp ci-integration ci-frozen \
	ci-compact ci-compact-function ci-compact-layout

all: synth place

# CONTINUOUS INTEGRATION
# Function first (the bench and the main block's extra bench at both grades' periods), then the layout
# through global placement, its equivalence and early sign-off at both grades, the floorplan targets,
# the IHP reference, the integration check of the released views, the routed layout's pins and outline
# against those of release 1.1, and the compact derivative's function and layout through global
# placement.
ci: ci-function ci-layout ci-equiv ci-early ci-floorplan ci-ihp ci-integration ci-frozen ci-compact
	@echo "ci: 9 passed, 0 failed"

ci-function: synth
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/ci-function --only lock,design,bench,coverage,mutants
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/ci-function-100 --only lock,design,bench
	$(MAKE) --no-print-directory xcheck xcheck-selftest bench-selftest
	$(MAKE) --no-print-directory bench-extra bench-extra-selftest bench-probe bench-probe-selftest
	$(MAKE) --no-print-directory bench-extra bench-probe EXTRA_BENCH_CONFIG=$(GRADE_CONFIG)

ci-layout: synth
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(PLACED_NETLIST)
	$(MAKE) --no-print-directory scan-check-selftest SCAN_NETLIST=$(PLACED_NETLIST)

ci-equiv: ci-layout
	$(MAKE) --no-print-directory equiv-rtl NETLIST=$(PLACED_NETLIST)

ci-early: ci-layout
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/ci-early --early $(PLACED_DEF)
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/ci-early-100 --early $(PLACED_DEF)

ci-floorplan: ci-layout
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-selftest
	$(MAKE) --no-print-directory check-place-selftest

ci-ihp:
	$(MAKE) --no-print-directory ihp-ref

# The released views of both blocks are placed four times in a test top, routed to and timed.
ci-integration:
	$(MAKE) --no-print-directory integration-check integration-check-selftest INTEGRATION_VIEWS=views
	$(MAKE) --no-print-directory VARIANT=compact integration-check integration-check-selftest INTEGRATION_VIEWS=views

# The routed layout must keep the ports, pins, pin order and outline of release 1.1.
ci-frozen: ci-layout
	$(MAKE) --no-print-directory final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/ci-frozen --only frozen

# The compact derivative: the locked bench and its own extra bench with coverage and mutants, the
# extra bench's self-test, then its layout through global placement, the early sign-off and the
# floorplan check.
ci-compact:
	$(MAKE) --no-print-directory VARIANT=compact ci-compact-function ci-compact-layout

ci-compact-function: synth
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-function --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory bench-extra bench-extra-selftest bench-probe bench-probe-selftest

ci-compact-layout: synth
	$(MAKE) --no-print-directory place
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-early --early $(PLACED_DEF)
	$(MAKE) --no-print-directory check-floorplan check-floorplan-selftest

# COMPACT DERIVATIVE
# make compact-TARGET runs TARGET on the compact derivative.
compact-%:
	$(MAKE) --no-print-directory VARIANT=compact $*
