# ELECTROMIGRATION
# Current density at the fast corner on the supply grid, the SRAM supply pins and every routed signal
# net, against the technology LEF's limits carried to 100 C. The power and drop analysis runs in a copy
# of the variant's sign-off configuration that differs only in its [power] corner. The main block is
# judged at its faster grade.
.PHONY: em-power

ifeq ($(VARIANT),compact)
EM_SOURCE_CONFIG = signoff/hsp_compact.toml
else
EM_SOURCE_CONFIG = signoff/hsp_100.toml
endif
EM_WORK = $(BUILD)/em
EM_CONFIG = $(EM_WORK)/$(notdir $(EM_SOURCE_CONFIG))
EM_RUN = $(BUILD)/signoff/em-ff
EM_SPEF = $(EM_RUN)/parasitics/ff_n40C_1v95.spef

$(EM_CONFIG): $(EM_SOURCE_CONFIG) flow/em_config.py
	mkdir -p $(@D)
	python3 flow/em_config.py $< $@

# The run empties its folder, so the mark of a finished run is written last.
$(EM_RUN)/finished: $(EM_CONFIG) $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v
	signoff run $(EM_CONFIG) -j $(SIGNOFF_CORES) --only power,ir --out $(EM_RUN)
	touch $@

em-power: $(EM_RUN)/finished
