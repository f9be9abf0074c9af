NETLIST ?= build/synth/hsp.v
FLOW_WORK = build/flow
FLOW_PLATFORM = $(FLOW_WORK)/platform/sky130hd
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/hsp/base
FLOW_LOGS = $(FLOW_WORK)/logs/sky130hd/hsp/base
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/hsp/base
FLOW_CORES = 8

# The netlist and SDC are taken in by hand, so later make calls keep the stages that are up to date.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	PLATFORM_DIR=$(CURDIR)/$(FLOW_PLATFORM) \
	SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
	NUM_CORES=$(FLOW_CORES) \
	$(PNR_FLOW_VARS) \
	-o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v \
	-o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-platform floorplan place place-image check-floorplan check-floorplan-selftest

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

$(FLOW_RESULTS)/1_2_yosys.sdc: constraints/hsp_func.sdc
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*
	cp constraints/hsp_func.sdc $@

FLOW_INPUTS = $(FLOW_PLATFORM)/config.mk $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

# FLOORPLAN
floorplan: $(FLOW_INPUTS)
	$(FLOW_MAKE) $(CURDIR)/$(FLOW_RESULTS)/2_floorplan.odb

# PLACE
# Global placement ends with the scan stitch. The database is then held to the constraints of both
# modes, the macros' slots and the supply, and written as DEF for other tools.
place: $(FLOW_INPUTS)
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

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.odb
	cd $(FLOW_WORK) && HSP_DB=$(CURDIR)/$< HSP_CONFIG=$(CURDIR)/flow/config.mk \
		$(PNR_RUN) $(CURDIR)/flow/check_floorplan.tcl

# The check must fail on a layout with one macro turned the wrong way.
check-floorplan-selftest: $(FLOW_RESULTS)/3_3_place_gp.odb
	cd $(FLOW_WORK) && if HSP_DB=$(CURDIR)/$< HSP_CONFIG=$(CURDIR)/flow/config.mk \
		HSP_EDIT=$(CURDIR)/tests/cases/floorplan_turned_macro.tcl \
		$(PNR_RUN) $(CURDIR)/flow/check_floorplan.tcl > $(CURDIR)/$(FLOW_LOGS)/check_floorplan_selftest.log 2>&1; then \
		echo "check_floorplan passed a turned macro"; exit 1; \
	elif grep -q "FAIL macro" $(CURDIR)/$(FLOW_LOGS)/check_floorplan_selftest.log; then \
		echo "check_floorplan failed on the turned macro as it should"; \
	else \
		cat $(CURDIR)/$(FLOW_LOGS)/check_floorplan_selftest.log; echo "check_floorplan failed for another reason"; exit 1; \
	fi
