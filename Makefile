SHELL := /bin/bash
.DEFAULT_GOAL := all

include $(sort $(wildcard tools/*.mk))
include flow/flow.mk

SIGNOFF_CONFIG := signoff/hsp.toml
SIGNOFF_CORES ?= 8
PLACED_NETLIST := $(FLOW_RESULTS)/3_3_place_gp.v
PLACED_DEF := $(FLOW_RESULTS)/3_3_place_gp.def

.PHONY: all ci ci-function ci-layout ci-equiv ci-early ci-floorplan ci-ihp handoff

all: synth place

# CONTINUOUS INTEGRATION
# Function first, then the layout through global placement, its equivalence and early sign-off,
# the floorplan targets and the IHP reference.
ci: ci-function ci-layout ci-equiv ci-early ci-floorplan ci-ihp
	@echo "ci: 6 passed, 0 failed"

ci-function: synth
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/ci-function --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory xcheck xcheck-selftest

ci-layout: synth
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(PLACED_NETLIST)
	$(MAKE) --no-print-directory scan-check-selftest SCAN_NETLIST=$(PLACED_NETLIST)

ci-equiv: ci-layout
	$(MAKE) --no-print-directory equiv-rtl NETLIST=$(PLACED_NETLIST)

ci-early: ci-layout
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/ci-early --early $(PLACED_DEF)

ci-floorplan: ci-layout
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-selftest
	$(MAKE) --no-print-directory check-place-selftest

ci-ihp:
	$(MAKE) --no-print-directory ihp-ref

# HAND-OFF VIEWS
# GDS, abstract, netlist, parasitics and a timing view for each corner, from the final layout.
HANDOFF := build/handoff
HANDOFF_CORNERS := tt_025C_1v80 ss_100C_1v60 ff_n40C_1v95

handoff: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	grep -v set_driving_cell constraints/hsp_func.sdc > $(HANDOFF)/hsp_view.sdc
	for corner in $(HANDOFF_CORNERS); do \
		HSP_DB=$(CURDIR)/$< HSP_OUT=$(CURDIR)/$(HANDOFF) HSP_PLATFORM=$(CURDIR)/$(FLOW_PLATFORM) \
		HSP_CORNER=$$corner HSP_SDC=$(CURDIR)/$(HANDOFF)/hsp_view.sdc \
		$(PNR_RUN) -log $(CURDIR)/$(HANDOFF)/$$corner.log $(CURDIR)/flow/handoff.tcl > /dev/null || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/hsp.gds
	cp constraints/hsp_func.sdc constraints/hsp_shift.sdc $(HANDOFF)/
	ls -l $(HANDOFF)
