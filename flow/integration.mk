.PHONY: integration-check integration-check-selftest

# INTEGRATION CHECK
# Four copies of the block are placed from its abstract, every pin is routed from outside, and the top
# is timed with the block's models at the slow and fast corners, in the functional, shift and capture
# modes.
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
# Shift mode is timed with the block's shift SDC and shift models, which may stand in another folder
INTEGRATION_SHIFT_SDC ?= constraints/hsp_shift.sdc
INTEGRATION_SHIFT_VIEWS ?= $(INTEGRATION_VIEWS)
INTEGRATION_SHIFT_FILES = $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION_CELL)_$(corner)_shift.lib)
# Capture, likewise
INTEGRATION_CAPTURE_SDC ?= constraints/hsp_capture.sdc
INTEGRATION_CAPTURE_VIEWS ?= $(INTEGRATION_VIEWS)
INTEGRATION_CAPTURE_FILES = $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION_CELL)_$(corner)_capture.lib)

# run_integration VIEWS, WORK, SHIFT VIEWS, MODES, CAPTURE VIEWS: the layout and a timing session for
# each mode and corner all run, and the recipe fails if one of them failed
define run_integration
	rm -rf $(2); mkdir -p $(2); \
	export HSP_VIEWS=$(abspath $(1)) HSP_SHIFT_VIEWS=$(abspath $(3)) HSP_CAPTURE_VIEWS=$(abspath $(or $(5),$(INTEGRATION_CAPTURE_VIEWS))) \
		HSP_WORK=$(abspath $(2)) HSP_CELL=$(INTEGRATION_CELL); \
	failed=0; \
	HSP_BLOCK_SDC=$(CURDIR)/$(INTEGRATION_SDC) $(PNR_RUN) $(CURDIR)/flow/integration.tcl > $(2)/layout.log 2>&1 || failed=1; \
	grep -E "^(PASS|FAIL|integration)" $(2)/layout.log || tail -5 $(2)/layout.log; \
	for mode in $(4); do \
		sdc=$(INTEGRATION_SDC); [ $$mode = shift ] && sdc=$(INTEGRATION_SHIFT_SDC); [ $$mode = capture ] && sdc=$(INTEGRATION_CAPTURE_SDC); \
		for corner in $(INTEGRATION_CORNERS); do \
			log=$(2)/timing_$$corner.log; [ $$mode = func ] || log=$(2)/$${mode}_$$corner.log; \
			HSP_MODE=$$mode HSP_CORNER=$$corner HSP_BLOCK_SDC=$(CURDIR)/$$sdc \
				$(PNR_RUN) $(CURDIR)/flow/integration_timing.tcl > $$log 2>&1 || failed=1; \
			grep -E "^(PASS|FAIL|integration)" $$log || tail -5 $$log; \
		done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "integration-check: FAILED on $(1), logs in $(2)"; exit 1; fi; \
	echo "integration-check: passed on $(1)"
endef

integration-check: PNR_THREADS = $(INTEGRATION_THREADS)
integration-check:
	@for grade in $(INTEGRATION_GRADES); do export HSP_CLK_PERIOD=$${grade##*:}; \
		echo "integration-check: grade $${grade%%:*} at $$HSP_CLK_PERIOD ns"; \
		($(call run_integration,$(INTEGRATION_VIEWS),$(INTEGRATION_WORK)/$${grade%%:*},$(INTEGRATION_SHIFT_VIEWS),func shift capture)) || exit 1; \
	done

# The check must fail on an abstract with one pin moved off its track, on a model whose setup at one
# input breaks its budget, on one ring link joined without its repeater, on an abstract whose
# rf_data[4] is beyond what diodes cure, on a model whose ring_out_valid may drive only 1 fF, on a
# shift model without the setup arc of scan_in[3], and on capture models without the setup arc of
# scan_en on ring_clk or without the recovery arc of rst_n. Each bad view set is a copy of the views
# with one file edited. The last six run only the part of the check that they aim at.
INTEGRATION_SELFTEST := $(INTEGRATION_WORK)/selftest
INTEGRATION_BARE_LINK := u_hsp3/ring_in_valid

integration-check-selftest: PNR_THREADS = $(INTEGRATION_THREADS)
integration-check-selftest:
	rm -rf $(INTEGRATION_SELFTEST)
	for case in off_track budget antenna load scan_arc; do mkdir -p $(INTEGRATION_SELFTEST)/$$case/views; \
		cp $(addprefix $(INTEGRATION_VIEWS)/,$(INTEGRATION_VIEW_FILES)) $(INTEGRATION_SELFTEST)/$$case/views/ || exit 1; \
	done
	cp $(addprefix $(INTEGRATION_SHIFT_VIEWS)/,$(INTEGRATION_SHIFT_FILES)) $(INTEGRATION_SELFTEST)/scan_arc/views/
	for case in scan_en_arc recovery_arc; do mkdir -p $(INTEGRATION_SELFTEST)/$$case/views; \
		cp $(addprefix $(INTEGRATION_CAPTURE_VIEWS)/,$(INTEGRATION_CAPTURE_FILES)) $(INTEGRATION_SELFTEST)/$$case/views/ || exit 1; \
	done
	tclsh tests/cases/integration_pin_off_track.tcl $(INTEGRATION_VIEWS)/$(INTEGRATION_CELL).lef \
		$(INTEGRATION_SELFTEST)/off_track/views/$(INTEGRATION_CELL).lef
	tclsh tests/cases/integration_budget_broken.tcl $(INTEGRATION_VIEWS)/$(INTEGRATION_CELL)_ss_100C_1v60.lib \
		$(INTEGRATION_SELFTEST)/budget/views/$(INTEGRATION_CELL)_ss_100C_1v60.lib
	tclsh tests/cases/integration_antenna_pin.tcl $(INTEGRATION_VIEWS)/$(INTEGRATION_CELL).lef \
		$(INTEGRATION_SELFTEST)/antenna/views/$(INTEGRATION_CELL).lef
	tclsh tests/cases/integration_load_limit.tcl $(INTEGRATION_VIEWS)/$(INTEGRATION_CELL)_ss_100C_1v60.lib \
		$(INTEGRATION_SELFTEST)/load/views/$(INTEGRATION_CELL)_ss_100C_1v60.lib
	tclsh tests/cases/integration_scan_arc_removed.tcl $(INTEGRATION_SHIFT_VIEWS)/$(INTEGRATION_CELL)_ss_100C_1v60_shift.lib \
		$(INTEGRATION_SELFTEST)/scan_arc/views/$(INTEGRATION_CELL)_ss_100C_1v60_shift.lib
	tclsh tests/cases/view_scan_arc_removed.tcl $(INTEGRATION_CAPTURE_VIEWS)/$(INTEGRATION_CELL)_ss_100C_1v60_capture.lib \
		$(INTEGRATION_SELFTEST)/scan_en_arc/views/$(INTEGRATION_CELL)_ss_100C_1v60_capture.lib scan_en setup_rising ring_clk
	tclsh tests/cases/view_scan_arc_removed.tcl $(INTEGRATION_CAPTURE_VIEWS)/$(INTEGRATION_CELL)_ss_100C_1v60_capture.lib \
		$(INTEGRATION_SELFTEST)/recovery_arc/views/$(INTEGRATION_CELL)_ss_100C_1v60_capture.lib rst_n recovery_rising clk
	@$(call expect_failure,$(INTEGRATION_SELFTEST)/off_track.log,pin_track,\
		($(call run_integration,$(INTEGRATION_SELFTEST)/off_track/views,$(INTEGRATION_SELFTEST)/off_track/work,$(INTEGRATION_SHIFT_VIEWS),func shift)))
	@$(call expect_failure,$(INTEGRATION_SELFTEST)/budget.log,budget,\
		($(call run_integration,$(INTEGRATION_SELFTEST)/budget/views,$(INTEGRATION_SELFTEST)/budget/work,$(INTEGRATION_SHIFT_VIEWS),func shift)))
	@$(call expect_failure,$(INTEGRATION_SELFTEST)/bare_link.log,link:.$(INTEGRATION_BARE_LINK),\
		(export HSP_BARE_LINK=$(INTEGRATION_BARE_LINK); \
		$(call run_integration,$(INTEGRATION_VIEWS),$(INTEGRATION_SELFTEST)/bare_link/work,$(INTEGRATION_SHIFT_VIEWS),)))
	@$(call expect_failure,$(INTEGRATION_SELFTEST)/antenna.log,antenna:.net.rf_data_0.4.,\
		($(call run_integration,$(INTEGRATION_SELFTEST)/antenna/views,$(INTEGRATION_SELFTEST)/antenna/work,$(INTEGRATION_SHIFT_VIEWS),)))
	@$(call expect_failure,$(INTEGRATION_SELFTEST)/load.log,electrical:.ss_100C_1v60.0.slew.and.[1-9],\
		($(call run_integration,$(INTEGRATION_SELFTEST)/load/views,$(INTEGRATION_SELFTEST)/load/work,$(INTEGRATION_SHIFT_VIEWS),func)))
	@$(call expect_failure,$(INTEGRATION_SELFTEST)/scan_arc.log,scan_untimed:.ss_100C_1v60.shift.setup.at.u_hsp0/scan_in.3. scan_pins,\
		($(call run_integration,$(INTEGRATION_VIEWS),$(INTEGRATION_SELFTEST)/scan_arc/work,$(INTEGRATION_SELFTEST)/scan_arc/views,shift)))
	@$(call expect_failure,$(INTEGRATION_SELFTEST)/scan_en_arc.log,capture_untimed:.ss_100C_1v60.capture.setup.at.u_hsp0/scan_en.against.ring_clk.is.not.timed capture_pins:.ss_100C_1v60.capture.scan_en.against.ring_clk:.4.of.8,\
		($(call run_integration,$(INTEGRATION_VIEWS),$(INTEGRATION_SELFTEST)/scan_en_arc/work,$(INTEGRATION_SHIFT_VIEWS),capture,$(INTEGRATION_SELFTEST)/scan_en_arc/views)))
	@$(call expect_failure,$(INTEGRATION_SELFTEST)/recovery_arc.log,capture_untimed:.ss_100C_1v60.capture.recovery.at.u_hsp0/rst_n.against.clk.is.not.timed capture_pins:.ss_100C_1v60.capture.rst_n.against.clk:.4.of.8,\
		($(call run_integration,$(INTEGRATION_VIEWS),$(INTEGRATION_SELFTEST)/recovery_arc/work,$(INTEGRATION_SHIFT_VIEWS),capture,$(INTEGRATION_SELFTEST)/recovery_arc/views)))
