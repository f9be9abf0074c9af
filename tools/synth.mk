ifndef SYNTH_MK
SYNTH_MK := 1

# DESIGN
BUILD ?= build
DESIGN_JSON ?= design.json
THREADS ?= 4

design_words = $(shell jq -r '$(1) // [] | if type == "array" then .[] else . end' $(DESIGN_JSON) 2>/dev/null)

HSP_TOP := $(call design_words,.top)
HSP_FILES := $(call design_words,.files)
HSP_INCLUDES := $(call design_words,.inc)
HSP_DEFINES := $(shell jq -r '.defines // {} | if type == "object" then to_entries[] | "\(.key)=\(.value)" else .[] end' $(DESIGN_JSON) 2>/dev/null)
HSP_CLOCKS := $(call design_words,.clocks[].port)
HSP_IHP_FILES := $(subst rtl/sky130/,rtl/ihp/,$(HSP_FILES))

# Synthesis is timed in functional mode alone.
HSP_SDC ?= constraints/hsp_func.sdc
SIGNOFF_HOME ?= /opt/signoff

# TAPS=N builds a trial beside the main netlist
HSP_PARAMETERS := $(if $(TAPS),TAPS=$(TAPS))
TRIAL_DIR := $(if $(TAPS),/taps$(TAPS))

# KITS
SKY130_REF = $(PDK_ROOT)/sky130A/libs.ref
SKY130_SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SKY130_LIBS = $(SKY130_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
              $(SKY130_REF)/sky130_sram_macros/lib/$(SKY130_SRAM)_TT_1p8V_25C.lib
SKY130_LEFS = $(SKY130_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
              $(SKY130_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
              $(SKY130_REF)/sky130_sram_macros/lef/$(SKY130_SRAM).lef
# Scan flops are kept out because the layout swaps them in after the floorplan, and and2_0 because
# the layout's library leaves it out (its kit layout breaks npc.2 beside some neighbours).
SKY130_DONT_USE = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
                  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__and2_0

IHP_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_SRAM = RM_IHPSG13_1P_1024x32_c2_bm_bist
IHP_LIBS = $(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(IHP_REF)/sg13g2_sram/lib/$(IHP_SRAM)_slow_1p08V_125C.lib
IHP_LEFS = $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
           $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
           $(IHP_REF)/sg13g2_sram/lef/$(IHP_SRAM).lef
# The kit's own clock gate stays usable, since the wrapper instantiates it.
IHP_DONT_USE = sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_IOPad*

# SKY130 SYNTHESIS
SYNTH_DIR := $(BUILD)/synth$(TRIAL_DIR)

.PHONY: synth synth-ihp

synth: $(SYNTH_DIR)/hsp.v $(SYNTH_DIR)/hsp.sdc
	@cat $(BUILD)/synth/cells.txt

$(SYNTH_DIR)/hsp.v: export SYNTH_FILES = $(HSP_FILES)
$(SYNTH_DIR)/hsp.v: export SYNTH_LIBS = $(SKY130_LIBS)
$(SYNTH_DIR)/hsp.v: export SYNTH_LEFS = $(SKY130_LEFS)
$(SYNTH_DIR)/hsp.v: export SYNTH_DONT_USE = $(SKY130_DONT_USE)
$(SYNTH_DIR)/hsp.v: export SYNTH_CLOCK_GATES = sky130_fd_sc_hd__sdlclkp_*
$(SYNTH_DIR)/hsp.v: $(DESIGN_JSON) $(HSP_FILES) $(HSP_SDC) tools/synth.tcl tools/synth.mk $(SYNTH_DIR)/clk_period
	$(call run_synthesis,$(SYNTH_DIR))
	$(call count_cells,$(SYNTH_DIR),sky130_fd_sc_hd__,$(BUILD)/synth/cells.txt)

$(SYNTH_DIR)/clk_period: clk-period-changed
	$(clk_period_file)

$(SYNTH_DIR)/stages: $(SYNTH_DIR)/hsp.v ;

$(SYNTH_DIR)/hsp.sdc: $(HSP_SDC)
	@mkdir -p $(@D)
	cp $< $@

# IHP SYNTHESIS
IHP_DIR := $(BUILD)/ihp$(TRIAL_DIR)

synth-ihp: $(IHP_DIR)/hsp.v
	@cat $(BUILD)/ihp/cells.txt

$(IHP_DIR)/clk_period: clk-period-changed
	$(clk_period_file)

$(IHP_DIR)/stages: $(IHP_DIR)/hsp.v ;

$(IHP_DIR)/hsp.v: export SYNTH_FILES = $(HSP_IHP_FILES)
$(IHP_DIR)/hsp.v: export SYNTH_LIBS = $(IHP_LIBS)
$(IHP_DIR)/hsp.v: export SYNTH_LEFS = $(IHP_LEFS)
$(IHP_DIR)/hsp.v: export SYNTH_DONT_USE = $(IHP_DONT_USE)
$(IHP_DIR)/hsp.v: export SYNTH_CLOCK_GATES = sg13g2_slgcp_*
$(IHP_DIR)/hsp.v: $(DESIGN_JSON) $(HSP_IHP_FILES) $(HSP_SDC) tools/synth.tcl $(IHP_DIR)/clk_period
	$(call run_synthesis,$(IHP_DIR))
	$(call count_cells,$(IHP_DIR),sg13g2_,$(BUILD)/ihp/cells.txt)

# RECIPES
# The SDC may source the sign-off procedures, so their folder is readable too.
define run_synthesis
	@command -v jq > /dev/null || { echo "synthesis: jq is needed to read $(DESIGN_JSON)"; exit 1; }
	@test -n "$(HSP_TOP)" || { echo "synthesis: no top in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(1)/reports
	@echo "synthesis: $(strip $(HSP_TOP) $(HSP_PARAMETERS)) -> $(1)/hsp.v"
	@SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(HSP_TOP) SYNTH_INCLUDES="$(HSP_INCLUDES)" \
	SYNTH_DEFINES="$(HSP_DEFINES)" SYNTH_PARAMETERS="$(HSP_PARAMETERS)" \
	SYNTH_SDC="$(HSP_SDC)" SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	SYNTH_STAGES=$(1)/stages SYNTH_REPORTS=$(1)/reports SYNTH_NETLIST=$(1)/hsp.v.new \
	gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; echo "synthesis failed, see $(1)/synth.log"; exit 1; }
	@mv $(1)/hsp.v.new $(1)/hsp.v
	@grep -E "FLOW-04[0-2]" $(1)/synth.log | cut -c1-200
endef

# One row per TAPS setting: standard cells, cells without buffers and ties, registers, area.
define count_cells
	@test -f $(3) || printf '%-8s %8s %8s %8s %6s %10s %12s\n' taps cells logic buffers ties registers area_um2 > $(3)
	@registers=$$(awk '$$1 == "registers" { print $$2 }' $(1)/reports/results.txt); \
	row=$$(awk -v taps=$(or $(TAPS),default) -v prefix=$(2) -v registers=$$registers ' \
	  index($$3, prefix) == 1 { cells += $$1; area += $$2 } \
	  index($$3, prefix) == 1 && $$3 ~ /(buf|clkbuf)_[0-9]+$$/ { buffers += $$1 } \
	  index($$3, prefix) == 1 && $$3 ~ /(conb_|tiehi|tielo)/ { ties += $$1 } \
	  END { printf "%-8s %8d %8d %8d %6d %10d %12.1f\n", taps, cells, cells - buffers - ties, buffers, ties, registers, area }' \
	  $(1)/reports/cell_usage.txt); \
	{ head -1 $(3); tail -n +2 $(3) | awk -v taps=$(or $(TAPS),default) '$$1 != taps'; echo "$$row"; } > $(3).new \
	&& mv $(3).new $(3)
endef

endif
