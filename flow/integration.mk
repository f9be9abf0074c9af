.PHONY: integration-check integration-check-selftest

# INTEGRATION CHECK
# Four copies of the block are placed from its abstract, every pin is routed from outside, and the top
# is timed with the block's models at the slow and fast corners.
INTEGRATION_VIEWS ?= $(BUILD)/handoff
# Clocks, drivers, loads and port budgets come from the block's own functional SDC, at each speed
# grade's core clock period: the 80 MHz block (12.5 ns) and the 100 MHz grade (10.0 ns). The compact
# derivative is placed as hsp_compact, and at the 80 MHz grade alone.
INTEGRATION_SDC ?= constraints/hsp_func.sdc
ifeq ($(VARIANT),compact)
INTEGRATION_CELL := hsp_compact
INTEGRATION_GRADES := hsp_compact:12.5
else
INTEGRATION_CELL := hsp
INTEGRATION_GRADES := hsp:12.5 hsp_100:10.0
endif
INTEGRATION_WORK ?= $(BUILD)/integration
INTEGRATION_THREADS ?= 4
INTEGRATION_CORNERS := ss_100C_1v60 ff_n40C_1v95
INTEGRATION_VIEW_FILES = $(INTEGRATION_CELL).lef $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION_CELL)_$(corner).lib)

# run_integration VIEWS, WORK: every step runs, and the recipe fails if one of them failed
define run_integration
	rm -rf $(2); mkdir -p $(2); \
	export HSP_VIEWS=$(CURDIR)/$(1) HSP_WORK=$(CURDIR)/$(2) HSP_BLOCK_SDC=$(CURDIR)/$(INTEGRATION_SDC) HSP_CELL=$(INTEGRATION_CELL); \
	failed=0; \
	$(PNR_RUN) $(CURDIR)/flow/integration.tcl > $(2)/layout.log 2>&1 || failed=1; \
	grep -E "^(PASS|FAIL|integration)" $(2)/layout.log; \
	for corner in $(INTEGRATION_CORNERS); do \
		HSP_CORNER=$$corner $(PNR_RUN) $(CURDIR)/flow/integration_timing.tcl > $(2)/timing_$$corner.log 2>&1 || failed=1; \
		grep -E "^(PASS|FAIL|integration)" $(2)/timing_$$corner.log || tail -5 $(2)/timing_$$corner.log; \
	done; \
	if [ $$failed -ne 0 ]; then echo "integration-check: FAILED on $(1), logs in $(2)"; exit 1; fi; \
	echo "integration-check: passed on $(1)"
endef

integration-check: PNR_THREADS = $(INTEGRATION_THREADS)
integration-check:
	@for grade in $(INTEGRATION_GRADES); do export HSP_CLK_PERIOD=$${grade##*:}; \
		echo "integration-check: grade $${grade%%:*} at $$HSP_CLK_PERIOD ns"; \
		($(call run_integration,$(INTEGRATION_VIEWS),$(INTEGRATION_WORK)/$${grade%%:*})) || exit 1; \
	done

# The check must fail on an abstract with one pin moved off its track, and on a model whose setup
# at one input breaks its budget. Each bad view set is a copy of the views with one file edited.
INTEGRATION_SELFTEST := $(INTEGRATION_WORK)/selftest

integration-check-selftest: PNR_THREADS = $(INTEGRATION_THREADS)
integration-check-selftest:
	rm -rf $(INTEGRATION_SELFTEST)
	mkdir -p $(INTEGRATION_SELFTEST)/off_track/views $(INTEGRATION_SELFTEST)/budget/views
	cp $(addprefix $(INTEGRATION_VIEWS)/,$(INTEGRATION_VIEW_FILES)) $(INTEGRATION_SELFTEST)/off_track/views/
	cp $(addprefix $(INTEGRATION_VIEWS)/,$(INTEGRATION_VIEW_FILES)) $(INTEGRATION_SELFTEST)/budget/views/
	tclsh tests/cases/integration_pin_off_track.tcl $(INTEGRATION_VIEWS)/$(INTEGRATION_CELL).lef \
		$(INTEGRATION_SELFTEST)/off_track/views/$(INTEGRATION_CELL).lef
	tclsh tests/cases/integration_budget_broken.tcl $(INTEGRATION_VIEWS)/$(INTEGRATION_CELL)_ss_100C_1v60.lib \
		$(INTEGRATION_SELFTEST)/budget/views/$(INTEGRATION_CELL)_ss_100C_1v60.lib
	@$(call expect_failure,$(INTEGRATION_SELFTEST)/off_track.log,pin_track,\
		($(call run_integration,$(INTEGRATION_SELFTEST)/off_track/views,$(INTEGRATION_SELFTEST)/off_track/work)))
	@$(call expect_failure,$(INTEGRATION_SELFTEST)/budget.log,budget,\
		($(call run_integration,$(INTEGRATION_SELFTEST)/budget/views,$(INTEGRATION_SELFTEST)/budget/work)))
