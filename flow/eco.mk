.PHONY: release-1.0-netlist start eco-final eco-trial

# RELEASE 1.0 NETLIST
# release/1.0/hsp.v.gz is generated: the synthesis of the RTL of release 1.0 (commit eeb9e44), with the tool's header
# line replaced by our own. The layout of release 1.0 is rebuilt from it.
RELEASE_1_0 = build/release-1.0

release-1.0-netlist:
	rm -rf $(RELEASE_1_0)
	mkdir -p $(RELEASE_1_0)/source
	git archive eeb9e44 | tar -x -C $(RELEASE_1_0)/source
	mkdir -p $(RELEASE_1_0)/build
	ln -s $(CURDIR)/$(RELEASE_1_0)/build $(RELEASE_1_0)/source/build
	$(MAKE) --no-print-directory -C $(RELEASE_1_0)/source synth
	sed '1s|^/\* generated-by:.*|/* Netlist of hsp release 1.0, written by make release-1.0-netlist */|' \
		$(RELEASE_1_0)/build/synth/hsp.v | gzip -n -9 > release/1.0/hsp.v.gz

# START
# The routed layout of release 1.0, built by the same flow from the release netlist in a folder of
# its own. It is the start of the metal-only ECO and of the frozen check.
START_WORK = build/start
START_NETLIST = $(START_WORK)/hsp-1.0.v
START_RESULTS = $(START_WORK)/results/sky130hd/hsp/base

$(START_NETLIST): release/1.0/hsp.v.gz
	mkdir -p $(START_WORK)
	gzip -dc $< > $@

start: $(START_NETLIST)
	$(MAKE) --no-print-directory final FLOW_WORK=$(START_WORK) NETLIST=$(START_NETLIST)

# METAL-ONLY ECO
# The clock gates' test enables move to the scan_en network on the routed start, and the flow then
# fills, extracts and streams the changed layout as the block's final one.
ECO_ENV = HSP_START_DB=$(CURDIR)/$(START_RESULTS)/5_route.odb HSP_PLATFORM=$(CURDIR)/$(FLOW_PLATFORM) \
	HSP_ROOT=$(CURDIR) HSP_REPORT=$(CURDIR)/$(FLOW_REPORTS)/5_4_eco_metal.rpt HSP_REPORT_DIR=$(CURDIR)/$(FLOW_REPORTS) \
	HSP_OUT_DB=$(CURDIR)/$(FLOW_RESULTS)/5_route.odb HSP_RCX_SLOW=$(FLOW_RCX_RULES) \
	HSP_RCX_FAST=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

$(FLOW_RESULTS)/5_route.odb: $(START_RESULTS)/5_route.odb flow/eco_metal.tcl $(FLOW_PLATFORM)/config.mk
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -f $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*
	cp $(START_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_route.sdc
	cd $(FLOW_WORK) && $(ECO_ENV) $(PNR_RUN) -log $(CURDIR)/$(FLOW_LOGS)/5_4_eco_metal.log $(CURDIR)/flow/eco_metal.tcl

eco-final: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) do-finish do-gds
	klayout -b -r flow/gds_pins.py -rd source=$(FLOW_RESULTS)/6_1_merged.gds -rd gds=$(FLOW_RESULTS)/6_final.gds

# ECO REPAIR TRIAL
# The repair path of the flow's ECO stage, run once on the start's routed database with the core
# clock 0.6 ns shorter, so that it meets real violations. The released constraints keep 12.5 ns.
TRIAL_WORK = build/eco-trial
TRIAL_RESULTS = $(TRIAL_WORK)/results/sky130hd/hsp/base

eco-trial:
	rm -rf $(TRIAL_WORK)
	mkdir -p $(TRIAL_RESULTS)
	cp $(START_RESULTS)/5_2_route.odb $(TRIAL_RESULTS)/5_2_route.odb
	sed 's/^create_clock -name clk -period 12.5000 /create_clock -name clk -period 11.9000 /' \
		$(START_RESULTS)/5_1_grt.sdc > $(TRIAL_RESULTS)/5_1_grt.sdc
	grep -q "^create_clock -name clk -period 11.9000 " $(TRIAL_RESULTS)/5_1_grt.sdc
	$(MAKE) --no-print-directory flow-platform FLOW_WORK=$(TRIAL_WORK)
	$(MAKE) --no-print-directory FLOW_WORK=$(TRIAL_WORK) eco-trial-route

.PHONY: eco-trial-route
eco-trial-route:
	$(FLOW_MAKE) do-5_3_fillcell
	cat $(FLOW_REPORTS)/5_3_eco.rpt

# The ECO moves no cell, so the floorplan is judged on the start's placement.
.PHONY: check-floorplan-start
check-floorplan-start:
	$(MAKE) --no-print-directory check-floorplan FLOW_WORK=$(START_WORK)
