NETLIST ?= $(BUILD)/synth/hsp.v
FLOW_WORK = $(BUILD)/flow
FLOW_PLATFORM = $(FLOW_WORK)/platform/sky130hd
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/hsp/base
FLOW_LOGS = $(FLOW_WORK)/logs/sky130hd/hsp/base
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/hsp/base
FLOW_CORES = 8
# The kit's own extraction rules, the worst ones, which sign-off takes at the slow corner
FLOW_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# The standard cells are streamed from the kit's own layouts, because the platform's copy of some of
# them breaks licon.8a in Magic's rules. The platform's config.mk sets GDS_FILES after the design's
# config is read, so the stream's sources are given on the make call. The SRAM's GDS stays the design
# config's ADDITIONAL_GDS.
FLOW_CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

# The netlist and SDC are taken in by hand, so later make calls keep the stages that are up to date.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	PLATFORM_DIR=$(CURDIR)/$(FLOW_PLATFORM) \
	SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
	GDS_FILES='$(FLOW_CELL_GDS) $$(ADDITIONAL_GDS)' \
	NUM_CORES=$(FLOW_CORES) \
	RCX_RULES=$(FLOW_RCX_RULES) \
	$(PNR_FLOW_VARS) \
	-o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v \
	-o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-platform floorplan place place-image check-floorplan check-floorplan-selftest check-place-selftest cts grt route final layout-image \
	flow-clean signoff own-checks own-checks-selftest check-clock check-clock-selftest \
	check-outline check-outline-selftest check-clock-cells check-clock-cells-selftest

# PLATFORM
$(FLOW_PLATFORM)/config.mk: flow/platform.tcl
	tclsh flow/platform.tcl $(FLOW_PLATFORM)
	touch $@

flow-platform: $(FLOW_PLATFORM)/config.mk

# NETLIST
# A new netlist or SDC drops every stage built from the old one.
$(FLOW_RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp $(NETLIST) $@

$(FLOW_RESULTS)/1_2_yosys.sdc: constraints/hsp_layout.sdc constraints/hsp_func.sdc $(FLOW_RESULTS)/.clk_period
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp constraints/hsp_layout.sdc $@

$(FLOW_RESULTS)/.clk_period: clk-period-changed
	$(clk_period_file)

FLOW_INPUTS = $(FLOW_PLATFORM)/config.mk $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

# STAGE SCRIPTS
# The stock flow rebuilds a stage only for a newer database. A changed setting or hook script drops
# the stage that reads it and every later one, so the next call starts there.
FLOORPLAN_SCRIPTS = $(FLOW_CONFIG) $(FLOORPLAN_FILES) flow/pdn.tcl flow/scan_swap.tcl flow/short_rows.tcl
PLACE_SCRIPTS = flow/post_global_place.tcl flow/scan_stitch.tcl flow/macro_ties.tcl flow/spares.tcl flow/detail_place.tcl flow/port_buffers.tcl flow/tie_padding.tcl
CTS_SCRIPTS = flow/cts_start.tcl flow/clock_gates.tcl flow/post_cts.tcl
ROUTE_SCRIPTS = flow/pre_global_route.tcl flow/antennas.tcl

$(FLOW_RESULTS)/.floorplan_scripts: $(FLOORPLAN_SCRIPTS)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/[2-6]_*
	touch $@

$(FLOW_RESULTS)/.place_scripts: $(PLACE_SCRIPTS) $(FLOW_RESULTS)/.floorplan_scripts
	rm -f $(FLOW_RESULTS)/[3-6]_*
	touch $@

$(FLOW_RESULTS)/.cts_scripts: $(CTS_SCRIPTS) $(FLOW_RESULTS)/.place_scripts
	rm -f $(FLOW_RESULTS)/[4-6]_*
	touch $@

$(FLOW_RESULTS)/.route_scripts: $(ROUTE_SCRIPTS) $(FLOW_RESULTS)/.cts_scripts
	rm -f $(FLOW_RESULTS)/[5-6]_*
	touch $@

$(FLOW_RESULTS)/.eco_scripts: flow/eco.tcl $(FLOW_RESULTS)/.route_scripts
	rm -f $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*
	touch $@

# The kit's files keep an old date, so the cells' GDS is followed by its checksum. A new one drops the
# merged and final GDS alone.
.PHONY: cell-gds-changed
cell-gds-changed:

$(FLOW_RESULTS)/.cell_gds: cell-gds-changed
	@mkdir -p $(@D)
	@sum=$$(md5sum $(FLOW_CELL_GDS)) || exit 1; \
	echo "$$sum" | cmp -s - $@ || { rm -f $(FLOW_RESULTS)/6_1_merged.gds $(FLOW_RESULTS)/6_final.gds; echo "$$sum" > $@; }

# FLOORPLAN
floorplan: $(FLOW_INPUTS) $(FLOW_RESULTS)/.floorplan_scripts
	$(FLOW_MAKE) $(CURDIR)/$(FLOW_RESULTS)/2_floorplan.odb

# PLACE
# Global placement ends with the scan stitch. The database is then held to the constraints of both
# modes, the macros' slots and the supply, and written as DEF for other tools.
place: $(FLOW_INPUTS) $(FLOW_RESULTS)/.place_scripts
	$(FLOW_MAKE) $(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.odb
	rm -f $(FLOW_REPORTS)/3_3_checks.rpt
	cd $(FLOW_WORK) && HSP_DB=$(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.odb HSP_PLATFORM=$(CURDIR)/$(FLOW_PLATFORM) \
		HSP_SDC=$(CURDIR)/constraints/hsp_func.sdc HSP_REPORT=$(CURDIR)/$(FLOW_REPORTS)/3_3_checks.rpt \
		HSP_LAYOUT=1 HSP_DEF=$(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.def HSP_NETLIST=$(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.v \
		$(PNR_RUN) -log $(CURDIR)/$(FLOW_LOGS)/3_3_checks_func.log $(CURDIR)/flow/check_place.tcl
	cd $(FLOW_WORK) && HSP_DB=$(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.odb HSP_PLATFORM=$(CURDIR)/$(FLOW_PLATFORM) \
		HSP_SDC=$(CURDIR)/constraints/hsp_shift.sdc HSP_REPORT=$(CURDIR)/$(FLOW_REPORTS)/3_3_checks.rpt \
		$(PNR_RUN) -log $(CURDIR)/$(FLOW_LOGS)/3_3_checks_shift.log $(CURDIR)/flow/check_place.tcl

place-image: $(FLOW_RESULTS)/3_3_place_gp.def
	cd $(FLOW_WORK) && QT_QPA_PLATFORM=offscreen HSP_DEF=$(CURDIR)/$< \
		HSP_PLATFORM=$(CURDIR)/$(FLOW_PLATFORM) HSP_IMAGE=$(CURDIR)/$(FLOW_REPORTS)/3_3_place_gp.png \
		openroad -no_init -no_splash -exit $(CURDIR)/flow/image.tcl

# CLOCK TREE
cts: $(FLOW_INPUTS) $(FLOW_RESULTS)/.cts_scripts
	$(FLOW_MAKE) $(CURDIR)/$(FLOW_RESULTS)/4_cts.odb

# ROUTE
# Global routing alone, where each floorplan is judged before detailed routing.
grt: $(FLOW_INPUTS) $(FLOW_RESULTS)/.route_scripts
	$(FLOW_MAKE) $(CURDIR)/$(FLOW_RESULTS)/5_1_grt.odb

route: $(FLOW_INPUTS) $(FLOW_RESULTS)/.eco_scripts
	$(FLOW_MAKE) $(CURDIR)/$(FLOW_RESULTS)/5_route.odb

# FINAL
# The block's pin shapes are streamed on the pin datatype alone, so they are copied to the drawing
# datatype, where the wires that end on them are checked.
final: $(FLOW_INPUTS) $(FLOW_RESULTS)/.eco_scripts $(FLOW_RESULTS)/.cell_gds
	$(FLOW_MAKE) $(CURDIR)/$(FLOW_RESULTS)/6_final.gds $(CURDIR)/$(FLOW_RESULTS)/6_final.v
	klayout -b -r flow/gds_pins.py -rd source=$(FLOW_RESULTS)/6_1_merged.gds -rd gds=$(FLOW_RESULTS)/6_final.gds

# A new stream of the same layout may change the standard cells' layouts alone. GDS_BEFORE names the
# older stream, for example a copy of 6_final.gds kept before the cells' source changed.
.PHONY: gds-compare
gds-compare:
	test -f "$(GDS_BEFORE)" || { echo "gds-compare: GDS_BEFORE names no file"; exit 1; }
	klayout -b -r flow/gds_compare.py -rd before=$(GDS_BEFORE) -rd after=$(FLOW_RESULTS)/6_final.gds

# The picture for the documents is kept under 300 KB.
LAYOUT_IMAGE = doc/layout$(if $(VARIANT),_$(VARIANT)).png

layout-image: $(FLOW_RESULTS)/6_final.def
	cd $(FLOW_WORK) && QT_QPA_PLATFORM=offscreen HSP_DEF=$(CURDIR)/$< HSP_RESOLUTION=4 \
		HSP_PLATFORM=$(CURDIR)/$(FLOW_PLATFORM) HSP_IMAGE=$(CURDIR)/$(LAYOUT_IMAGE) \
		openroad -no_init -no_splash -exit $(CURDIR)/flow/image.tcl

# The placement checks must fail on constraints that name a port the block does not have.
check-place-selftest: $(FLOW_RESULTS)/3_3_place_gp.odb
	mkdir -p $(FLOW_LOGS)
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_place_selftest.log,sdc:,\
		HSP_DB=$(CURDIR)/$< HSP_PLATFORM=$(CURDIR)/$(FLOW_PLATFORM) HSP_SDC=$(CURDIR)/tests/cases/sdc_unmatched.sdc \
		HSP_REPORT=$(CURDIR)/$(FLOW_LOGS)/check_place_selftest.rpt $(PNR_RUN) $(CURDIR)/flow/check_place.tcl)

# FLOORPLAN AND SCAN TARGETS
# Each variant has its own floorplan check, and the die-area goal is read from its sign-off limits.
ifeq ($(VARIANT),compact)
FLOORPLAN_CHECK = flow/check_floorplan_compact.tcl
AREA_LIMITS = signoff/hsp_compact.limits.toml
else
FLOORPLAN_CHECK = flow/check_floorplan.tcl
AREA_LIMITS = signoff/hsp.limits.toml
endif
FLOORPLAN_CHECK_ENV = HSP_DB=$(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.odb HSP_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	HSP_LIMITS=$(CURDIR)/$(AREA_LIMITS)

check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.odb
	cd $(FLOW_WORK) && $(FLOORPLAN_CHECK_ENV) $(PNR_RUN) $(CURDIR)/$(FLOORPLAN_CHECK)

ifeq ($(VARIANT),compact)
# The check must fail on swapped and turned macros, on an open macro row with a stray row and an open
# clock gap, on an open pin-edge strip and ring gap mouth with stray band blockages, on pin, strap, via4
# and scan faults, on too few spare groups, on an oversized outline, on an overfilled band and on
# pockets with rows but no corner squares.
check-floorplan-selftest: $(FLOW_RESULTS)/3_3_place_gp.odb
	mkdir -p $(FLOW_LOGS)
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_floorplan_slots_selftest.log,slots:.S3 slots:.N1 faces:.S3,\
		$(FLOORPLAN_CHECK_ENV) HSP_EDIT=$(CURDIR)/tests/cases/floorplan_compact_swapped_macros.tcl $(PNR_RUN) $(CURDIR)/$(FLOORPLAN_CHECK))
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_floorplan_keepout_selftest.log,keep-out:.south.macro.row.holds.1.rows clock-gap,\
		$(FLOORPLAN_CHECK_ENV) HSP_EDIT=$(CURDIR)/tests/cases/floorplan_compact_open_rows.tcl $(PNR_RUN) $(CURDIR)/$(FLOORPLAN_CHECK))
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_floorplan_band_selftest.log,band-edges:.south band-mouth band-blockages:.soft band-blockages:.hard,\
		$(FLOORPLAN_CHECK_ENV) HSP_EDIT=$(CURDIR)/tests/cases/floorplan_compact_open_band.tcl $(PNR_RUN) $(CURDIR)/$(FLOORPLAN_CHECK))
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_floorplan_pins_selftest.log,pins:.clk.at pins:.edge.W layers:.met5 met5:.S3.VGND scan:.chain.7,\
		$(FLOORPLAN_CHECK_ENV) HSP_EDIT=$(CURDIR)/tests/cases/floorplan_compact_pins.tcl $(PNR_RUN) $(CURDIR)/$(FLOORPLAN_CHECK))
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_floorplan_spares_selftest.log,spares:.group.00 spares:.*complete.groups.in.the.band..at.least spares:.every,\
		$(FLOORPLAN_CHECK_ENV) HSP_EDIT=$(CURDIR)/tests/cases/floorplan_compact_spares.tcl $(PNR_RUN) $(CURDIR)/$(FLOORPLAN_CHECK))
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_floorplan_outline_selftest.log,aspect area,\
		$(FLOORPLAN_CHECK_ENV) HSP_EDIT=$(CURDIR)/tests/cases/outline_oversized.tcl $(PNR_RUN) $(CURDIR)/$(FLOORPLAN_CHECK))
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_floorplan_utilization_selftest.log,utilization,\
		$(FLOORPLAN_CHECK_ENV) HSP_EDIT=$(CURDIR)/tests/cases/band_overfilled.tcl $(PNR_RUN) $(CURDIR)/$(FLOORPLAN_CHECK))
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_floorplan_pockets_selftest.log,pocket-corners,\
		$(FLOORPLAN_CHECK_ENV) HSP_POCKET_ROWS=1 HSP_EDIT=$(CURDIR)/tests/cases/floorplan_compact_pocket_corners.tcl $(PNR_RUN) $(CURDIR)/$(FLOORPLAN_CHECK))
else
# The check must fail on a turned macro in the wrong orientation, on a turned macro moved off the met5
# step, on an open halo with stray blockage, pin, strap and scan faults, on an oversized outline, on
# an overfilled band, on open corner squares and on an open mouth of the ring ports' gap.
check-floorplan-selftest: $(FLOW_RESULTS)/3_3_place_gp.odb
	mkdir -p $(FLOW_LOGS)
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_floorplan_selftest.log,slots faces buffer-gap keep-out,\
		$(FLOORPLAN_CHECK_ENV) HSP_EDIT=$(CURDIR)/tests/cases/floorplan_turned_macro.tcl $(PNR_RUN) $(CURDIR)/flow/check_floorplan.tcl)
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_floorplan_met5_selftest.log,met5,\
		$(FLOORPLAN_CHECK_ENV) HSP_EDIT=$(CURDIR)/tests/cases/floorplan_met5_step.tcl $(PNR_RUN) $(CURDIR)/flow/check_floorplan.tcl)
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_floorplan_band_selftest.log,halo:.N4 band-ends pins:.rf_data.0..is.on.met5 layers:.met5 scan:.chain.3,\
		$(FLOORPLAN_CHECK_ENV) HSP_EDIT=$(CURDIR)/tests/cases/floorplan_open_band.tcl $(PNR_RUN) $(CURDIR)/flow/check_floorplan.tcl)
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_floorplan_outline_selftest.log,aspect area,\
		$(FLOORPLAN_CHECK_ENV) HSP_EDIT=$(CURDIR)/tests/cases/outline_oversized.tcl $(PNR_RUN) $(CURDIR)/flow/check_floorplan.tcl)
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_floorplan_utilization_selftest.log,utilization,\
		$(FLOORPLAN_CHECK_ENV) HSP_EDIT=$(CURDIR)/tests/cases/band_overfilled.tcl $(PNR_RUN) $(CURDIR)/flow/check_floorplan.tcl)
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_floorplan_corner_selftest.log,band-corners,\
		$(FLOORPLAN_CHECK_ENV) HSP_CORNER_KEEPOUT=30 HSP_EDIT=$(CURDIR)/tests/cases/floorplan_corner_open.tcl $(PNR_RUN) $(CURDIR)/flow/check_floorplan.tcl)
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_floorplan_mouth_selftest.log,band-mouth,\
		$(FLOORPLAN_CHECK_ENV) HSP_MOUTH_KEEPOUT=30 HSP_EDIT=$(CURDIR)/tests/cases/floorplan_mouth_open.tcl $(PNR_RUN) $(CURDIR)/flow/check_floorplan.tcl)
endif

# OWN SIGN-OFF CHECKS
# Each reads the final layout or the sign-off report, and each has a bad input under tests/cases
# that it must fail on.
FINAL_CHECK_ENV = HSP_DB=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb HSP_ROOT=$(CURDIR) HSP_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	HSP_LIMITS=$(CURDIR)/$(AREA_LIMITS)
CLOCK_CHECK_ENV = $(FINAL_CHECK_ENV) HSP_SDC=constraints/hsp_func.sdc HSP_SPEF=$(CURDIR)/$(FLOW_RESULTS)/6_final.spef \
	HSP_LIBS="$(CURDIR)/$(FLOW_PLATFORM)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(CURDIR)/$(FLOW_PLATFORM)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib"

check-clock:
	cd $(FLOW_WORK) && $(CLOCK_CHECK_ENV) $(PNR_RUN) $(CURDIR)/flow/check_clock.tcl

check-outline:
	cd $(FLOW_WORK) && $(FINAL_CHECK_ENV) $(PNR_RUN) $(CURDIR)/flow/check_outline.tcl

# The clock paths of the earliest and the latest register of clk, stage by stage, at ss
.PHONY: clock-path
clock-path:
	cd $(FLOW_WORK) && $(CLOCK_CHECK_ENV) HSP_PLATFORM=$(CURDIR)/$(FLOW_PLATFORM) $(PNR_RUN) $(CURDIR)/flow/clock_path.tcl | grep -v "^\[\|^read \|^generated-by"

# The drop analysis sources in the variant's sign-off configurations (both grades of the main block) are
# the final layout's met5 strap ends.
power-sources:
	for config in $(SIGNOFF_CONFIGS); do python3 flow/power_sources.py $(FLOW_RESULTS)/6_final.def $$config || exit 1; done

check-power-sources:
	status=0; for config in $(SIGNOFF_CONFIGS); do \
		python3 flow/power_sources.py $(FLOW_RESULTS)/6_final.def $$config --check || status=1; done; exit $$status

check-power-sources-selftest:
	mkdir -p $(FLOW_LOGS)
	cp tests/cases/power_sources_stale.toml $(FLOW_LOGS)/power_sources_stale.toml
	$(call expect_failure,$(FLOW_LOGS)/check_power_sources_selftest.log,power_sources,python3 flow/power_sources.py $(FLOW_RESULTS)/6_final.def $(FLOW_LOGS)/power_sources_stale.toml --check)

check-clock-cells:
	python3 flow/check_clock_cells.py $(FLOW_RESULTS)/6_final.v

# No cell that the library set-up removes (and2_0 among them) may come back into the final netlist or DEF.
.PHONY: check-removed-cells check-removed-cells-selftest
check-removed-cells:
	python3 flow/check_removed_cells.py flow/platform.tcl $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.def

check-removed-cells-selftest:
	mkdir -p $(FLOW_LOGS)
	sed -f tests/cases/removed_cell_and2_0.sed $(FLOW_RESULTS)/6_final.v > $(FLOW_LOGS)/removed_cell_and2_0.v
	$(call expect_failure,$(FLOW_LOGS)/check_removed_cells_selftest.log,removed_cells:.*and2_0,python3 flow/check_removed_cells.py flow/platform.tcl $(FLOW_LOGS)/removed_cell_and2_0.v)

# SRAM hold at the fast corner, in both modes
.PHONY: check-sram-hold check-sram-hold-selftest
SRAM_HOLD_ENV = $(FINAL_CHECK_ENV) HSP_PLATFORM=$(CURDIR)/$(FLOW_PLATFORM)

check-sram-hold:
	mkdir -p $(FLOW_LOGS)
	status=0; for mode in func shift; do \
		(cd $(FLOW_WORK) && $(SRAM_HOLD_ENV) HSP_SDC=constraints/hsp_$$mode.sdc HSP_SPEF=$(CURDIR)/$(FLOW_LOGS)/sram_hold_$$mode.spef \
		$(PNR_RUN) $(CURDIR)/flow/check_sram_hold.tcl) || status=1; \
	done; exit $$status

# REFUSAL WINDOW
# A frame whose status byte is taken 8 ns or more after rst_n falls at the pin must be refused
# (interface specification, section Resets). The path from the pin through the flag's clear to the
# status byte and the launch is timed at the slow corner, with the flag's output loaded in the self-test.
REFUSAL_WINDOW_NS = 8.0
REFUSAL_WINDOW_ENV = $(FINAL_CHECK_ENV) HSP_PLATFORM=$(CURDIR)/$(FLOW_PLATFORM) HSP_SPEF=$(CURDIR)/$(FLOW_LOGS)/refusal_window.spef

.PHONY: check-refusal-window check-refusal-window-selftest
check-refusal-window:
	mkdir -p $(FLOW_LOGS)
	cd $(FLOW_WORK) && $(REFUSAL_WINDOW_ENV) HSP_WINDOW_NS=$(REFUSAL_WINDOW_NS) $(PNR_RUN) $(CURDIR)/flow/check_refusal_window.tcl

check-refusal-window-selftest:
	mkdir -p $(FLOW_LOGS)
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_refusal_window_selftest.log,refusal_window,\
		$(REFUSAL_WINDOW_ENV) HSP_WINDOW_NS=$(REFUSAL_WINDOW_NS) HSP_EDIT=$(CURDIR)/tests/cases/refusal_window_loaded_flag.tcl \
		$(PNR_RUN) $(CURDIR)/flow/check_refusal_window.tcl)

own-checks:
	$(MAKE) --no-print-directory -k check-clock check-clock-cells check-removed-cells check-outline check-floorplan check-power-sources check-sram-hold check-refusal-window check-em check-magic-tiles check-gds-layers xcheck scan-check SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v

# expect_failure LOG, PATTERNS, COMMAND: the command must fail, and its log must name every pattern
expect_failure = if $(3) > $(1) 2>&1; then cat $(1); echo "passed a bad input"; exit 1; fi; \
	for pattern in $(2); do grep -q "FAIL $$pattern" $(1) || { cat $(1); echo "did not fail on $$pattern"; exit 1; }; done; \
	echo "failed on the bad input as it should: $(2)"

check-clock-selftest:
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_clock_selftest.log,insertion port_skew,\
		$(CLOCK_CHECK_ENV) HSP_EDIT=$(CURDIR)/tests/cases/clock_slow_leaf.tcl $(PNR_RUN) $(CURDIR)/flow/check_clock.tcl)

check-outline-selftest:
	mkdir -p $(FLOW_LOGS)
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_outline_selftest.log,outline aspect,\
		$(FINAL_CHECK_ENV) HSP_EDIT=$(CURDIR)/tests/cases/outline_stretched.tcl $(PNR_RUN) $(CURDIR)/flow/check_outline.tcl)
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_area_selftest.log,outline aspect area,\
		$(FINAL_CHECK_ENV) HSP_EDIT=$(CURDIR)/tests/cases/outline_oversized.tcl $(PNR_RUN) $(CURDIR)/flow/check_outline.tcl)
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_utilization_selftest.log,utilization,\
		$(FINAL_CHECK_ENV) HSP_EDIT=$(CURDIR)/tests/cases/band_overfilled.tcl $(PNR_RUN) $(CURDIR)/flow/check_outline.tcl)

check-clock-cells-selftest:
	mkdir -p $(FLOW_LOGS)
	sed -f tests/cases/clock_data_buffer.sed $(FLOW_RESULTS)/6_final.v > $(FLOW_LOGS)/clock_data_buffer.v
	$(call expect_failure,$(FLOW_LOGS)/check_clock_cells_selftest.log,clock_cells,python3 flow/check_clock_cells.py $(FLOW_LOGS)/clock_data_buffer.v)

# The hold check must fail on an SRAM clock made late enough to use up the macro's negative hold, which
# the timer by itself still passes, and on SRAM inputs whose hold checks an exception drops.
check-sram-hold-selftest:
	mkdir -p $(FLOW_LOGS)
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_sram_hold_selftest.log,sram_hold,\
		$(SRAM_HOLD_ENV) HSP_SDC=constraints/hsp_func.sdc HSP_SPEF=$(CURDIR)/$(FLOW_LOGS)/sram_hold_selftest.spef \
		HSP_EDIT=$(CURDIR)/tests/cases/sram_hold_late_clock.tcl $(PNR_RUN) $(CURDIR)/flow/check_sram_hold.tcl)
	grep -q "[1-9][0-9]* checks below zero" $(FLOW_LOGS)/check_sram_hold_selftest.log
	cd $(FLOW_WORK) && $(call expect_failure,$(CURDIR)/$(FLOW_LOGS)/check_sram_hold_dropped_selftest.log,sram_hold,\
		$(SRAM_HOLD_ENV) HSP_SDC=constraints/hsp_func.sdc HSP_SPEF=$(CURDIR)/$(FLOW_LOGS)/sram_hold_selftest.spef \
		HSP_EDIT=$(CURDIR)/tests/cases/sram_hold_dropped_check.tcl $(PNR_RUN) $(CURDIR)/flow/check_sram_hold.tcl)
	grep -q "has a hold check but no timed path" $(FLOW_LOGS)/check_sram_hold_dropped_selftest.log

own-checks-selftest: check-clock-selftest check-clock-cells-selftest check-removed-cells-selftest check-outline-selftest check-sram-hold-selftest check-refusal-window-selftest check-power-sources-selftest check-floorplan-selftest check-em-selftest check-magic-tiles-selftest check-gds-layers-selftest
	$(MAKE) --no-print-directory xcheck-selftest scan-check-selftest SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v

# MAGIC'S RULES BY TILE
# The sign-off command runs Magic's full rules on the whole flattened layout in one process, which
# reads such a layout for hours (about 3.5 hours since run 031 let it finish). This check runs the
# same rules tile by tile on the final GDS in about 12 minutes, as a quick judge of a layout while it is
# worked on and in every make signoff. The margin must reach past every rule of the style, which
# flow/magic_reach.py reads from the kit's technology file: the latch-up rules look 14.9 um far and
# rdl.6 19.7 um. A shape on a layer that Magic's input style does not know is a failure, since Magic
# skips it. The self-tests add a met1 line below the minimum width in the south-west corner, a second
# one centred on a tile line, which must count exactly once, a strip of the band without tap cells
# across a tile line, and boxes on 14/0 and 68/28, and the reach check must fail at the old margin of
# 10 um.
MAGIC_TILES_WORK = $(FLOW_LOGS)/magic_tiles
MAGIC_TILES_WORKERS ?= 4
MAGIC_TILES_MARGIN = 20
MAGIC_BLACK_BOXES = sky130_sram_2kbyte_1rw1r_32x512_8=$(FLOW_PLATFORM)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
MAGIC_TILES = python3 flow/magic_tiles.py --margin $(MAGIC_TILES_MARGIN) --black-box=$(MAGIC_BLACK_BOXES)

.PHONY: check-magic-tiles check-magic-tiles-selftest
check-magic-tiles:
	rm -rf $(MAGIC_TILES_WORK)
	python3 flow/magic_reach.py --margin $(MAGIC_TILES_MARGIN) | tail -n 3
	$(MAGIC_TILES) $(FLOW_RESULTS)/6_final.gds $(MAGIC_TILES_WORK) --workers $(MAGIC_TILES_WORKERS)

check-magic-tiles-selftest:
	rm -rf $(MAGIC_TILES_WORK)-selftest
	mkdir -p $(MAGIC_TILES_WORK)-selftest
	$(call expect_failure,$(MAGIC_TILES_WORK)-selftest-reach.log,magic_reach,python3 flow/magic_reach.py --margin 10)
	python3 tests/cases/magic_met1_sliver.py $(FLOW_RESULTS)/6_final.gds $(MAGIC_TILES_WORK)-selftest/sliver.gds
	$(call expect_failure,$(MAGIC_TILES_WORK)-selftest.log,magic:.met1.1,\
		$(MAGIC_TILES) $(MAGIC_TILES_WORK)-selftest/sliver.gds $(MAGIC_TILES_WORK)-selftest/tiles --near 5 5 --workers 1)
	python3 tests/cases/magic_tile_line.py $(FLOW_RESULTS)/6_final.gds $(MAGIC_TILES_WORK)-selftest/line.gds
	$(call expect_failure,$(MAGIC_TILES_WORK)-selftest-line.log,magic:.met1.1,\
		$(MAGIC_TILES) $(MAGIC_TILES_WORK)-selftest/line.gds $(MAGIC_TILES_WORK)-selftest/line --near 150 6 250 6 --workers 2)
	log=$(MAGIC_TILES_WORK)-selftest-line.log; grep "^FAIL magic:" $$log | grep -qv "^FAIL magic: met1.1 at" && \
		{ cat $$log; echo "the line between two tiles must give met1.1 markers alone"; exit 1; }; \
	test -z "$$(grep '^FAIL magic: met1.1 at' $$log | sed 's/ in tile.*//' | sort | uniq -d)" || \
		{ cat $$log; echo "a marker of the line between two tiles was counted in both"; exit 1; }; \
	test "$$(grep -c '^FAIL magic: met1.1 at' $$log)" -ge 1 || { cat $$log; echo "the line gave no marker"; exit 1; }; \
	echo "tile line: $$(grep -c '^FAIL magic: met1.1 at' $$log) met1.1 markers, each counted in one tile"
	$(MAGIC_TILES) $(FLOW_RESULTS)/6_final.gds $(MAGIC_TILES_WORK)-selftest/line-clean --near 150 6 250 6 --workers 2
	python3 tests/cases/magic_missing_taps.py $(FLOW_RESULTS)/6_final.gds $(MAGIC_TILES_WORK)-selftest/taps.gds 500
	$(call expect_failure,$(MAGIC_TILES_WORK)-selftest-taps.log,magic:.LU.2 magic:.LU.3,\
		$(MAGIC_TILES) $(MAGIC_TILES_WORK)-selftest/taps.gds $(MAGIC_TILES_WORK)-selftest/taps --near 550 530 650 530 --workers 2)
	$(PYTHON_EXE) tests/cases/gds_layer_cases.py $(FLOW_RESULTS)/6_final.gds $(MAGIC_TILES_WORK)-selftest/layers.gds $(MAGIC_TILES_WORK)-selftest/layers-good.gds
	$(call expect_failure,$(MAGIC_TILES_WORK)-selftest-layers.log,magic:.unread.layer.14/0 magic:.unread.layer.68/28,\
		$(MAGIC_TILES) $(MAGIC_TILES_WORK)-selftest/layers.gds $(MAGIC_TILES_WORK)-selftest/layers --near 1 1 --workers 1)

# CAPTURE FIGURES
# The worst capture-mode paths from scan_en and both resets, by clock and check, on the parasitics that
# the variant's first sign-off run extracted (make signoff runs it before this).
CAPTURE_RUN = build/signoff/$(basename $(notdir $(firstword $(SIGNOFF_CONFIGS))))

.PHONY: capture-figures
capture-figures:
	set -o pipefail; for corner in ss_100C_1v60 ff_n40C_1v95; do \
		(cd $(FLOW_WORK) && HSP_DB=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb HSP_PLATFORM=$(CURDIR)/$(FLOW_PLATFORM) \
		HSP_SPEF=$(CURDIR)/$(CAPTURE_RUN)/parasitics/$$corner.spef HSP_CORNER=$$corner HSP_ROOT=$(CURDIR) \
		$(PNR_RUN) $(CURDIR)/flow/capture_figures.tcl) | grep "^capture" || exit 1; \
	done

# SIGN-OFF
# Both layouts and their hand-off views are rebuilt from the committed files, then judged by the sign-off
# command in the three configurations (the main block at both grades and the compact derivative), side
# by side because each runs Magic's full rules in one process for hours (211 minutes on the main block
# in run 029), and by our own checks on both layouts meanwhile, the extra benches of both blocks
# included (the main block's at both grades' periods). Each run's report is printed when all have
# ended, and a failing run still lets the own checks finish before make stops. Each run's Magic process
# is logged once a minute (flow/magic_watch.py, build/signoff/NAME.watch.tsv). The capture figures
# then read the first runs' parasitics. The whole takes about four hours when Magic ends, and the
# build plus Magic's 270-minute time-out (patience 4.5), about 4 h 50 min, when it does not, so it is
# started at the beginning of a working session, and no layout build runs beside it. Those lengths are
# of the machine of run 031; on the slower machine of run 033 the build and the checks before Magic took
# 36 minutes, and Magic timed out (design review F74). Magic's read position after an hour tells whether
# it will end: below 80%, it will not (plan, section Verification).
SIGNOFF_SIDE_CORES ?= 5
SIGNOFF_CHECK_CORES ?= 4

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_PLATFORM)

signoff:
	test -z "$(VARIANT)" || { echo "signoff: run make signoff, which builds and judges both variants"; exit 1; }
	for variant in "" compact; do \
		$(MAKE) --no-print-directory VARIANT=$$variant flow-clean synth final handoff || exit 1; done
	mkdir -p build/signoff
	for config in $(SIGNOFF_CONFIGS) $(COMPACT_CONFIG); do name=$$(basename $$config .toml); \
		rm -f build/signoff/$$name.status build/signoff/$$name.watch.tsv; \
		(signoff run $$config -j $(SIGNOFF_SIDE_CORES) $(SIGNOFF_FLAGS) > build/signoff/$$name.log 2>&1; \
		echo $$? > build/signoff/$$name.status) & \
		(while test ! -d build/signoff/$$name/drc -a ! -f build/signoff/$$name.status; do sleep 20; done; \
		python3 flow/magic_watch.py build/signoff/$$name build/signoff/$$name.watch.tsv --ended build/signoff/$$name.status \
		> build/signoff/$$name.watch.log 2>&1) & \
	done; \
	checks=0; \
	$(MAKE) --no-print-directory own-checks own-checks-selftest bench-extra bench-extra-selftest bench-probe bench-probe-selftest SIGNOFF_CORES=$(SIGNOFF_CHECK_CORES) || checks=1; \
	$(MAKE) --no-print-directory bench-extra bench-probe EXTRA_BENCH_CONFIG=$(GRADE_CONFIG) || checks=1; \
	$(MAKE) --no-print-directory VARIANT=compact own-checks own-checks-selftest bench-extra bench-extra-selftest bench-probe bench-probe-selftest SIGNOFF_CORES=$(SIGNOFF_CHECK_CORES) || checks=1; \
	wait; \
	verdict=0; for config in $(SIGNOFF_CONFIGS) $(COMPACT_CONFIG); do name=$$(basename $$config .toml); \
		cat build/signoff/$$name.log; cat build/signoff/$$name.watch.log; tail -1 build/signoff/$$name.watch.tsv; \
		test "$$(cat build/signoff/$$name.status 2>/dev/null)" = 0 || verdict=1; done; \
	$(MAKE) --no-print-directory capture-figures || checks=1; \
	$(MAKE) --no-print-directory VARIANT=compact capture-figures || checks=1; \
	test $$verdict -eq 0 -a $$checks -eq 0

# SAME LAYOUT
# make same-layout REF_BUILD=FOLDER holds both blocks' final layouts to those of another build folder
# (a clean sign-off run's, before a release run uses a build of its own): the final DEFs and netlists
# byte for byte, the final GDS record by record with only the dates of writing left out.
REF_BUILD ?=
SAME_LAYOUT_FILES = flow/results/sky130hd/hsp/base/6_final compact/flow/results/sky130hd/hsp/base/6_final
SAME_LAYOUT_WORK = build/same-layout-selftest

.PHONY: same-layout same-layout-selftest
same-layout:
	test -z "$(VARIANT)" || { echo "same-layout: both blocks are compared at once"; exit 1; }
	test -n "$(REF_BUILD)" || { echo "same-layout: FAIL give REF_BUILD, the build folder to compare with"; exit 1; }
	for file in $(SAME_LAYOUT_FILES); do \
		for kind in def v; do cmp build/$$file.$$kind $(REF_BUILD)/$$file.$$kind || { echo "same-layout: FAIL $$file.$$kind differs"; exit 1; }; \
			echo "same-layout: PASS $$file.$$kind byte-identical"; done; \
		python3 flow/gds_records.py build/$$file.gds $(REF_BUILD)/$$file.gds || exit 1; done

# A point moved by 1 nm, a GDS cut short, and the two blocks' layouts against each other must fail.
same-layout-selftest:
	rm -rf $(SAME_LAYOUT_WORK)
	mkdir -p $(SAME_LAYOUT_WORK)
	python3 tests/cases/gds_moved_point.py build/$(firstword $(SAME_LAYOUT_FILES)).gds $(SAME_LAYOUT_WORK)/moved.gds
	file=build/$(firstword $(SAME_LAYOUT_FILES)).gds; head -c $$(( $$(stat -c %s $$file) / 2 )) $$file > $(SAME_LAYOUT_WORK)/short.gds
	$(call expect_failure,$(SAME_LAYOUT_WORK)/moved.log,record,\
		python3 flow/gds_records.py build/$(firstword $(SAME_LAYOUT_FILES)).gds $(SAME_LAYOUT_WORK)/moved.gds)
	$(call expect_failure,$(SAME_LAYOUT_WORK)/short.log,.*stream.cut.short,\
		python3 flow/gds_records.py build/$(firstword $(SAME_LAYOUT_FILES)).gds $(SAME_LAYOUT_WORK)/short.gds)
	$(call expect_failure,$(SAME_LAYOUT_WORK)/blocks.log,record,\
		python3 flow/gds_records.py build/$(firstword $(SAME_LAYOUT_FILES)).gds build/$(lastword $(SAME_LAYOUT_FILES)).gds)

# GDS LAYERS
# make check-gds-layers fails on any shape of the final GDS on a layer that the kit's layer table does
# not define. The layouts of release 1.8 fail it: their fill and placement blockages streamed to such
# layers (design review F73). The stream-out map now puts the fill on the kit's fill layers and leaves
# the blockages out, and the check is one of the own checks.
KIT_LAYER_TABLE = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
GDS_LAYERS_WORK = $(BUILD)/gds-layers-selftest

.PHONY: check-gds-layers check-gds-layers-selftest
check-gds-layers:
	$(PYTHON_EXE) flow/check_gds_layers.py $(KIT_LAYER_TABLE) $(FLOW_RESULTS)/6_final.gds

# Boxes added on 14/0 and 68/28 must fail; the fill moved to the kit's fill layers without 14/0 must pass.
check-gds-layers-selftest:
	rm -rf $(GDS_LAYERS_WORK)
	mkdir -p $(GDS_LAYERS_WORK)
	$(PYTHON_EXE) tests/cases/gds_layer_cases.py $(FLOW_RESULTS)/6_final.gds $(GDS_LAYERS_WORK)/bad.gds $(GDS_LAYERS_WORK)/good.gds
	$(call expect_failure,$(GDS_LAYERS_WORK)/bad.log,.*14/0 .*68/28,\
		$(PYTHON_EXE) flow/check_gds_layers.py $(KIT_LAYER_TABLE) $(GDS_LAYERS_WORK)/bad.gds)
	$(PYTHON_EXE) flow/check_gds_layers.py $(KIT_LAYER_TABLE) $(GDS_LAYERS_WORK)/good.gds

# RELEASE RUNS
# make release-runs runs the release bars (signoff run --release) of the three configurations side by
# side on the build folder as it stands, each with its own folder (build/signoff/release-NAME), after a
# sign-off run has built and judged it; with REF_BUILD it first holds the layouts to that folder's
# (make same-layout). Magic's rules run to their end in each, so it takes about four hours, and it is
# started at the beginning of a working session with no layout build beside it. Each Magic process's
# memory and read position are logged once a minute (build/signoff/release-NAME.watch.tsv).
.PHONY: release-runs
release-runs:
	test -z "$(VARIANT)" || { echo "release-runs: all three configurations run at once"; exit 1; }
	if test -n "$(REF_BUILD)"; then $(MAKE) --no-print-directory same-layout || exit 1; fi
	mkdir -p build/signoff
	for config in $(SIGNOFF_CONFIGS) $(COMPACT_CONFIG); do name=$$(basename $$config .toml); \
		rm -rf build/signoff/release-$$name build/signoff/release-$$name.status build/signoff/release-$$name.watch.tsv; \
		(signoff run $$config --release -j $(SIGNOFF_SIDE_CORES) --out build/signoff/release-$$name > build/signoff/release-$$name.log 2>&1; \
		echo $$? > build/signoff/release-$$name.status) & \
		(while test ! -d build/signoff/release-$$name/drc -a ! -f build/signoff/release-$$name.status; do sleep 20; done; \
		python3 flow/magic_watch.py build/signoff/release-$$name build/signoff/release-$$name.watch.tsv --ended build/signoff/release-$$name.status \
		> build/signoff/release-$$name.watch.log 2>&1) & \
	done; wait; \
	verdict=0; for config in $(SIGNOFF_CONFIGS) $(COMPACT_CONFIG); do name=$$(basename $$config .toml); \
		cat build/signoff/release-$$name.log; cat build/signoff/release-$$name.watch.log; tail -1 build/signoff/release-$$name.watch.tsv; \
		test "$$(cat build/signoff/release-$$name.status 2>/dev/null)" = 0 || verdict=1; done; \
	test $$verdict -eq 0

# THE SIGN-OFF COMMAND'S MAGIC RUN, MEASURED
# The drc check alone on the main block's final layout, from a copy of the configuration that differs
# only in patience, which sets Magic's time-out, in its own folder. flow/magic_watch.py logs the Magic
# process's memory and how far it has read the flattened layout, once a minute, until it ends.
MAGIC_MEASURE_PATIENCE ?= 7.5
MAGIC_MEASURE = build/magic-measure

.PHONY: magic-measure
magic-measure:
	test -z "$(VARIANT)" || { echo "magic-measure: the main block's layout is measured"; exit 1; }
	rm -rf $(MAGIC_MEASURE)
	mkdir -p $(MAGIC_MEASURE)
	sed 's/^patience = .*/patience = $(MAGIC_MEASURE_PATIENCE)/' $(SIGNOFF_CONFIG) > $(MAGIC_MEASURE)/hsp.toml
	diff $(SIGNOFF_CONFIG) $(MAGIC_MEASURE)/hsp.toml | grep -c '^[<>]' | grep -qx 2 || { echo "magic-measure: the copy must differ in patience alone"; exit 1; }
	python3 flow/magic_watch.py $(MAGIC_MEASURE)/signoff $(MAGIC_MEASURE)/watch.tsv > $(MAGIC_MEASURE)/watch.log 2>&1 & \
	signoff run $(MAGIC_MEASURE)/hsp.toml --only drc -v --out $(MAGIC_MEASURE)/signoff > $(MAGIC_MEASURE)/signoff.log 2>&1; \
	status=$$?; wait; cat $(MAGIC_MEASURE)/watch.tsv; tail -30 $(MAGIC_MEASURE)/signoff.log; exit $$status
