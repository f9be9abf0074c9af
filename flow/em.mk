# ELECTROMIGRATION
# Current density at the fast corner on the supply grid, the SRAM supply pins and every routed signal
# net, against the technology LEF's limits carried to 100 C. The power and drop analysis runs in a copy
# of the variant's sign-off configuration that differs only in its [power] corner. The main block is
# judged at its faster grade.
.PHONY: check-em check-em-selftest em-power

ifeq ($(VARIANT),compact)
EM_SOURCE_CONFIG = signoff/hsp_compact.toml
else
EM_SOURCE_CONFIG = signoff/hsp_100.toml
endif
EM_WORK = $(BUILD)/em
EM_CONFIG = $(EM_WORK)/$(notdir $(EM_SOURCE_CONFIG))
EM_RUN = $(BUILD)/signoff/em-ff
EM_SPEF = $(EM_RUN)/parasitics/ff_n40C_1v95.spef
EM_NETS = $(EM_WORK)/nets.tsv

$(EM_CONFIG): $(EM_SOURCE_CONFIG) flow/em_config.py
	mkdir -p $(@D)
	python3 flow/em_config.py $< $@

# The run empties its folder, so the mark of a finished run is written last.
$(EM_RUN)/finished: $(EM_CONFIG) $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v
	signoff run $(EM_CONFIG) -j $(SIGNOFF_CORES) --only power,ir --out $(EM_RUN)
	touch $@

em-power: $(EM_RUN)/finished

$(EM_NETS): $(EM_RUN)/finished flow/em_nets.tcl constraints/hsp_func.sdc
	mkdir -p $(@D)
	cd $(FLOW_WORK) && HSP_DB=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb HSP_PLATFORM=$(CURDIR)/$(FLOW_PLATFORM) \
		HSP_SPEF=$(CURDIR)/$(EM_SPEF) HSP_ROOT=$(CURDIR) HSP_NETS=$(CURDIR)/$@.part \
		$(PNR_RUN) -log $(CURDIR)/$(EM_WORK)/nets.log $(CURDIR)/flow/em_nets.tcl
	grep -q "signal nets written" $(EM_WORK)/nets.log
	mv $@.part $@

EM_CHECK = python3 flow/em_check.py --config $(EM_CONFIG) --lef $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef \
	--def $(FLOW_RESULTS)/6_final.def --macro-lef $(FLOW_PLATFORM)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	--spef $(EM_SPEF)

check-em: $(EM_NETS)
	$(EM_CHECK) --ir $(EM_RUN)/ir --nets $(EM_NETS) --report $(EM_WORK)/em.rpt

# The check must fail on one supply segment carrying 50 mA, on the clock root net with 2 pF of wire, and
# on a run whose ground currents are missing.
EM_CASES = $(EM_WORK)/selftest

check-em-selftest: $(EM_NETS)
	rm -rf $(EM_CASES)
	mkdir -p $(EM_CASES)/grid $(EM_CASES)/missing
	sed -f tests/cases/em_grid_overload.sed $(EM_RUN)/ir/VPWR.current.csv > $(EM_CASES)/grid/VPWR.current.csv
	cp $(EM_RUN)/ir/VGND.current.csv $(EM_CASES)/grid/
	! cmp -s $(EM_RUN)/ir/VPWR.current.csv $(EM_CASES)/grid/VPWR.current.csv
	$(call expect_failure,$(EM_CASES)/grid.log,em:.grid.wires:.[0-9.]*.of.the.limit,\
		$(EM_CHECK) --ir $(EM_CASES)/grid --nets $(EM_NETS) --report $(EM_CASES)/grid.rpt)
	sed -f tests/cases/em_clock_overload.sed $(EM_NETS) > $(EM_CASES)/clock_nets.tsv
	! cmp -s $(EM_NETS) $(EM_CASES)/clock_nets.tsv
	$(call expect_failure,$(EM_CASES)/clock.log,em:.clock.nets:.[0-9.]*.of.the.limit..clknet_0_clk,\
		$(EM_CHECK) --ir $(EM_RUN)/ir --nets $(EM_CASES)/clock_nets.tsv --report $(EM_CASES)/clock.rpt)
	cp $(EM_RUN)/ir/VPWR.current.csv $(EM_CASES)/missing/
	$(call expect_failure,$(EM_CASES)/missing.log,em:.VGND.current.csv.is.missing,\
		$(EM_CHECK) --ir $(EM_CASES)/missing --nets $(EM_NETS) --report $(EM_CASES)/missing.rpt)
