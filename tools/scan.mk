ifndef SCAN_MK
SCAN_MK := 1
SCAN_MAKEFILE := $(lastword $(MAKEFILE_LIST))

include $(dir $(lastword $(MAKEFILE_LIST)))synth.mk

# GATE-LEVEL MODELS
# The kit's cells without delays, and the bench's model of the SRAM.
GATE_MODELS = -DFUNCTIONAL -DUNIT_DELAY= \
              -v $(SKY130_REF)/sky130_fd_sc_hd/verilog/primitives.v \
              -v $(SKY130_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
              tb/sram/$(SKY130_SRAM).sv
GATE_SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS) --cache $(BUILD)/ver/cache

# SCAN SHIFT
# The newer of the placed and the final netlist of the layout; both hold the stitched chains.
SCAN_RESULTS ?= $(BUILD)/flow/results/sky130hd/hsp/base
SCAN_CANDIDATES = $(SCAN_RESULTS)/3_3_place_gp.v $(SCAN_RESULTS)/6_final.v
SCAN_NETLIST ?= $(shell ls -t $(SCAN_CANDIDATES) 2> /dev/null | head -1)
SCAN_DIR ?= $(BUILD)/ver/scan
SCAN_EDIT ?=
SCAN_TIMEOUT_S ?= 300

.PHONY: scan-check scan-check-selftest

# The chains are traced in the netlist, then shifted in simulation. Either failing fails the target.
scan-check:
	@test -n "$(SCAN_NETLIST)" -a -f "$(SCAN_NETLIST)" \
	  || { echo "scan-check: no stitched netlist ($(or $(SCAN_NETLIST),none of $(SCAN_CANDIDATES)))"; exit 1; }
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@echo "scan-check: $(SCAN_NETLIST)$(if $(SCAN_EDIT), edited by $(SCAN_EDIT))"
	@$(if $(SCAN_EDIT),sed -f $(SCAN_EDIT) $(SCAN_NETLIST) > $(SCAN_DIR)/hsp.v \
	  && ! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/hsp.v || { echo "scan-check: $(SCAN_EDIT) changed nothing"; exit 1; }, \
	  cp $(SCAN_NETLIST) $(SCAN_DIR)/hsp.v)
	@printf '%s\n' $(GATE_MODELS) $(SCAN_DIR)/hsp.v tests/scan/scan_tb.sv > $(SCAN_DIR)/files.f
	@python3 tests/scan/chains.py $(SCAN_DIR)/hsp.v $(SCAN_DIR)/lengths.txt > $(SCAN_DIR)/trace.log 2>&1; \
	trace=$$?; \
	grep -E "^FAIL|Error" $(SCAN_DIR)/trace.log; \
	timeout $(SCAN_TIMEOUT_S) $(GATE_SIM) -f $(SCAN_DIR)/files.f --top scan_tb -nospecify \
	  +lengths=$(SCAN_DIR)/lengths.txt > $(SCAN_DIR)/sim.log 2> $(SCAN_DIR)/sim.err < /dev/null; \
	status=$$?; \
	grep -E "^(PASS|FAIL)" $(SCAN_DIR)/sim.log | sort -k 3n; \
	if [ $$trace -eq 0 ] && [ $$status -eq 0 ] && [ "$$(tail -1 $(SCAN_DIR)/sim.log)" = "SCAN PASS" ]; then \
	  echo "scan-check: every chain passed"; \
	else \
	  grep -h -m 3 -i "error" $(SCAN_DIR)/sim.err; \
	  echo "scan-check FAILED (trace exit $$trace, simulation exit $$status), see $(SCAN_DIR)"; exit 1; \
	fi

# A link of chain 7, the only ring_clk chain, is cut. The shift must fail on that chain alone.
SCAN_SELFTEST_DIR = $(BUILD)/ver/scan-selftest

scan-check-selftest:
	@mkdir -p $(SCAN_SELFTEST_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(SCAN_MAKEFILE) scan-check \
	  SCAN_EDIT=tests/cases/scan_broken_link.sed SCAN_DIR=$(SCAN_SELFTEST_DIR)/run \
	  > $(SCAN_SELFTEST_DIR)/check.log 2>&1; then \
	  cat $(SCAN_SELFTEST_DIR)/check.log; echo "scan-check passed a broken chain"; exit 1; \
	fi; \
	if grep -q "^FAIL chain 7: no one came out" $(SCAN_SELFTEST_DIR)/check.log \
	  && ! grep -q "^FAIL chain [0-6]" $(SCAN_SELFTEST_DIR)/check.log \
	  && [ $$(grep -c "^PASS chain [0-6]:" $(SCAN_SELFTEST_DIR)/check.log) -eq 7 ]; then \
	  echo "scan-check failed on the broken link of chain 7 as it should"; \
	else \
	  cat $(SCAN_SELFTEST_DIR)/check.log; echo "scan-check failed for another reason"; exit 1; \
	fi

endif
