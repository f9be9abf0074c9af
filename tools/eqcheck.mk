include $(dir $(lastword $(MAKEFILE_LIST)))synth.mk

# EQUIVALENCE
NETLIST ?= $(SYNTH_DIR)/hsp.v
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_BUDGET_S ?= 3600
EQUIV_GOLDEN_X ?= free

.PHONY: equiv-rtl equiv-ihp

# Scan outputs are tied low in the RTL and driven once the chains are stitched.
equiv-rtl: $(NETLIST) $(EQUIV_HINTS)
	$(call run_equiv,rtl,$(NETLIST),$(HSP_FILES),$(SKY130_LIBS),$(EQUIV_HINTS),scan_out)

equiv-ihp: $(IHP_DIR)/hsp.v $(IHP_DIR)/stages
	$(call run_equiv,ihp,$(IHP_DIR)/hsp.v,$(HSP_IHP_FILES),$(IHP_LIBS),$(IHP_DIR)/stages,)

# The checker refuses paths through links and inputs in its own folder, so it runs
# in the real folder with every input copied one level below.
define run_equiv
	@command -v jq > /dev/null || { echo "equivalence: jq is needed to read $(DESIGN_JSON)"; exit 1; }
	@test -n "$(HSP_CLOCKS)" || { echo "equivalence: no clocks in $(DESIGN_JSON)"; exit 1; }
	@rm -rf $(BUILD)/equiv/$(1)
	@mkdir -p $(BUILD)/equiv/$(1)/in
	@echo "equivalence: $(2) against the RTL"
	@gatesyn ref --top $(HSP_TOP) $(addprefix --lib ,$(4)) $(addprefix -I ,$(HSP_INCLUDES)) \
	  $(addprefix -D ,$(HSP_DEFINES)) $(addprefix -G ,$(HSP_PARAMETERS)) $(addprefix --remove-port ,$(6)) \
	  --findings $(BUILD)/equiv/$(1)/in/ref.found -o $(BUILD)/equiv/$(1)/in/ref.v $(3) \
	  > $(BUILD)/equiv/$(1)/ref.log 2>&1 || { tail -20 $(BUILD)/equiv/$(1)/ref.log; exit 1; }
	@awk '$$1 ~ /^(x|z|undriven|full_case|parallel_case|latch)$$/' $(BUILD)/equiv/$(1)/in/ref.found \
	  | sed 's/^/equivalence: reference finding: /'
	@tclsh tools/eqcheck/remove_ports.tcl $(2) $(BUILD)/equiv/$(1)/in/net.v $(6)
	@cp -rl $(5) $(BUILD)/equiv/$(1)/in/stages 2> /dev/null \
	  || { rm -rf $(BUILD)/equiv/$(1)/in/stages; cp -r $(5) $(BUILD)/equiv/$(1)/in/stages; }
	@sed -e 's|@TOP@|$(HSP_TOP)|' \
	  -e "s|@LIBERTY@|$(foreach lib,$(4),'$(lib)',)|; s|,]|]|" \
	  -e "s|@CLOCKS@|$(foreach clock,$(HSP_CLOCKS),'$(clock)',)|; s|,]|]|" \
	  -e 's|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	  tools/eqcheck/job.yaml > $(BUILD)/equiv/$(1)/job.yaml
	@cd $$(realpath $(BUILD)/equiv/$(1)) && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h "Verdict" run.log | sed 's/^.*\] //'; \
	if [ $$status -ne 0 ]; then tail -20 run.log; echo "equivalence failed with exit $$status, see $(BUILD)/equiv/$(1)"; exit 1; fi
endef
