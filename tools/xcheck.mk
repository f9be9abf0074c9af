ifndef XCHECK_MK
XCHECK_MK := 1
XCHECK_MAKEFILE := $(lastword $(MAKEFILE_LIST))

include $(dir $(lastword $(MAKEFILE_LIST)))scan.mk

# FOUR-STATE RESET CHECK
# The synthesized netlist and the RTL start from X, and no output may stay unknown after the reset.
XCHECK_NETLIST ?= $(BUILD)/synth/hsp.v
XCHECK_DIR ?= $(BUILD)/ver/xcheck
XCHECK_EDIT ?=
XCHECK_TIMEOUT_S ?= 120

.PHONY: xcheck xcheck-selftest

# run_xcheck NAME, SOURCES, OPTIONS
define run_xcheck
	printf '%s\n' $(GATE_MODELS) $(2) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/$(1).f; \
	timeout $(XCHECK_TIMEOUT_S) $(GATE_SIM) -f $(XCHECK_DIR)/$(1).f --top xcheck_tb $(3) \
	  > $(XCHECK_DIR)/$(1).log 2> $(XCHECK_DIR)/$(1).err < /dev/null; \
	status=$$?; \
	grep -E "^FAIL" $(XCHECK_DIR)/$(1).log; \
	if [ $$status -eq 0 ] && tail -1 $(XCHECK_DIR)/$(1).log | grep -q "^XCHECK PASS"; then \
	  echo "xcheck: $(1): $$(tail -1 $(XCHECK_DIR)/$(1).log | sed 's/^XCHECK PASS: //')"; \
	else \
	  grep -h -m 3 -i "error" $(XCHECK_DIR)/$(1).err; \
	  echo "xcheck: $(1) FAILED (exit $$status), see $(XCHECK_DIR)/$(1).log"; failed=1; \
	fi
endef

xcheck:
	@command -v jq > /dev/null || { echo "xcheck: jq is needed to read $(DESIGN_JSON)"; exit 1; }
	@test -n "$(HSP_FILES)" || { echo "xcheck: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@test -f "$(XCHECK_NETLIST)" || { echo "xcheck: no netlist $(XCHECK_NETLIST)"; exit 1; }
	@rm -rf $(XCHECK_DIR)
	@mkdir -p $(XCHECK_DIR)
	@$(if $(XCHECK_EDIT),sed -f $(XCHECK_EDIT) $(XCHECK_NETLIST) > $(XCHECK_DIR)/hsp.v \
	  && ! cmp -s $(XCHECK_NETLIST) $(XCHECK_DIR)/hsp.v || { echo "xcheck: $(XCHECK_EDIT) changed nothing"; exit 1; }, \
	  cp $(XCHECK_NETLIST) $(XCHECK_DIR)/hsp.v)
	@echo "xcheck: $(XCHECK_NETLIST)$(if $(XCHECK_EDIT), edited by $(XCHECK_EDIT),) and the RTL"
	@failed=0; \
	$(call run_xcheck,netlist,$(XCHECK_DIR)/hsp.v,-nospecify); \
	$(call run_xcheck,rtl,$(addprefix -I ,$(HSP_INCLUDES)) $(addprefix -D,$(HSP_DEFINES)) $(HSP_FILES),); \
	test $$failed -eq 0

# The output register of ds_valid loses its reset and holds its own value, so it stays X.
XCHECK_SELFTEST_DIR = $(BUILD)/ver/xcheck-selftest

xcheck-selftest:
	@mkdir -p $(XCHECK_SELFTEST_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(XCHECK_MAKEFILE) xcheck \
	  XCHECK_EDIT=tests/cases/xcheck_lost_reset.sed XCHECK_DIR=$(XCHECK_SELFTEST_DIR)/run \
	  > $(XCHECK_SELFTEST_DIR)/check.log 2>&1; then \
	  cat $(XCHECK_SELFTEST_DIR)/check.log; echo "xcheck passed a register without reset"; exit 1; \
	fi; \
	if grep -q "^FAIL ds_valid is [xX]" $(XCHECK_SELFTEST_DIR)/check.log \
	  && grep -q "^xcheck: netlist FAILED" $(XCHECK_SELFTEST_DIR)/check.log \
	  && grep -q "^xcheck: rtl: every output 0 in reset" $(XCHECK_SELFTEST_DIR)/check.log; then \
	  echo "xcheck failed on the register without reset as it should"; \
	else \
	  cat $(XCHECK_SELFTEST_DIR)/check.log; echo "xcheck failed for another reason"; exit 1; \
	fi

endif
