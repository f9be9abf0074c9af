include $(dir $(lastword $(MAKEFILE_LIST)))synth.mk

# TESTBENCH
BENCH_TOP := $(call design_words,.bench.top)
BENCH_FILES := $(call design_words,.bench.files)
BENCH_INCLUDES := $(call design_words,.bench.inc)
BENCH_DEFINES := $(shell jq -r '.bench.defines // {} | if type == "object" then to_entries[] | "\(.key)=\(.value)" else .[] end' $(DESIGN_JSON) 2>/dev/null)
BENCH_TIMESCALE := $(or $(call design_words,.bench.timescale),1ns/1ps)
BENCH_PERIOD_NS := $(call design_words,.clocks[0].period_ns)
BENCH_SEED ?= 1
BENCH_TIMEOUT_S ?= 600

# The runs are one line each, as plusargs; the workload run is the one named so, else the first.
bench_runs = jq -r '.bench.plusargs[]' $(DESIGN_JSON)
workload_run = jq -r '.bench.plusargs | map(select(test("workload"))) + . | .[0]' $(DESIGN_JSON)

SKY130_MODELS = -DFUNCTIONAL -DUNIT_DELAY= \
                -v $(SKY130_REF)/sky130_fd_sc_hd/verilog/primitives.v \
                -v $(SKY130_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                -v $(SKY130_REF)/sky130_sram_macros/verilog/$(SKY130_SRAM).v
IHP_MODELS = -DFUNCTIONAL \
             -v $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             -v $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             -v $(IHP_REF)/sg13g2_sram/verilog/$(IHP_SRAM).v \
             -v $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: bench bench-ihp

bench: $(DESIGN_JSON) $(HSP_FILES) $(BENCH_FILES)
	$(call run_bench,$(BUILD)/sim/rtl,$(SKY130_MODELS) $(HSP_FILES),$(bench_runs),)

# The netlist starts from X, with the cells' timing checks off.
bench-ihp: $(DESIGN_JSON) $(IHP_DIR)/hsp.v $(BENCH_FILES)
	$(call run_bench,$(BUILD)/sim/ihp,$(IHP_MODELS) $(IHP_DIR)/hsp.v,$(workload_run),-nospecify)

# A run passes when the simulator exits 0 in time, its last line is BENCH PASS and no line says BENCH FAIL.
define run_bench
	@command -v jq > /dev/null || { echo "simulation: jq is needed to read $(DESIGN_JSON)"; exit 1; }
	@test -n "$(BENCH_TOP)" || { echo "simulation: no bench in $(DESIGN_JSON)"; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)
	@printf '%s\n' $(addprefix -I ,$(HSP_INCLUDES) $(BENCH_INCLUDES)) \
	  $(addprefix -D,$(HSP_DEFINES) $(BENCH_DEFINES)) $(2) $(BENCH_FILES) > $(1)/files.f
	@$(3) > $(1)/runs.txt
	@test -s $(1)/runs.txt || { echo "simulation: no runs in $(DESIGN_JSON)"; exit 1; }
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); \
	  timeout $(BENCH_TIMEOUT_S) poppy sim -f $(1)/files.f --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) $(4) \
	    --seed $(BENCH_SEED) --threads $(THREADS) --cache $(BUILD)/sim/cache \
	    $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $(1)/$$name.log 2> $(1)/$$name.err < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $(1)/$$name.log)" = "BENCH PASS" ] \
	     && ! grep -q "BENCH FAIL" $(1)/$$name.log; then \
	    echo "simulation: $$name passed"; \
	  else \
	    echo "simulation: $$name FAILED (exit $$status), see $(1)/$$name.log"; \
	    grep -h -m 3 -E "BENCH FAIL|ERROR|Error" $(1)/$$name.log; grep -h -m 3 -i "error" $(1)/$$name.err; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep -h "^FIGURE" $(1)/$$name.log | sed 's/^/  /'; \
	done < $(1)/runs.txt; \
	test $$failed -eq 0
endef

# POWER WINDOW
# The workload runs with a probe beside the bench, which prints where its line pairs start and where
# the last word leaves. The sign-off configuration's power window is set from these times.
.PHONY: power-window

power-window: $(DESIGN_JSON) $(HSP_FILES) $(BENCH_FILES) tests/power/window_probe.sv
	@rm -rf $(BUILD)/sim/window
	@mkdir -p $(BUILD)/sim/window
	@printf '%s\n' $(addprefix -I ,$(HSP_INCLUDES) $(BENCH_INCLUDES)) $(addprefix -D,$(HSP_DEFINES) $(BENCH_DEFINES)) \
	  $(SKY130_MODELS) $(HSP_FILES) $(BENCH_FILES) tests/power/window_probe.sv > $(BUILD)/sim/window/files.f
	timeout $(BENCH_TIMEOUT_S) poppy sim -f $(BUILD)/sim/window/files.f --top $(BENCH_TOP) --top window_probe \
	  --timescale $(BENCH_TIMESCALE) --seed $(BENCH_SEED) --threads $(THREADS) --cache $(BUILD)/sim/cache \
	  $$($(workload_run)) +period_ns=$(BENCH_PERIOD_NS) > $(BUILD)/sim/window/workload.log 2>&1 < /dev/null
	@grep -q "^BENCH PASS" $(BUILD)/sim/window/workload.log && ! grep -q "BENCH FAIL" $(BUILD)/sim/window/workload.log || { echo "power-window: the workload failed"; exit 1; }
	@grep "^WINDOW" $(BUILD)/sim/window/workload.log || { echo "power-window: the probe printed nothing"; exit 1; }

# IHP REFERENCE
# Run one step after another, so that no two use the threads at once.
.PHONY: ihp-ref

ihp-ref:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth-ihp
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-ihp
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-ihp

# BENCH SELF-TESTS
# Each bad input under tests/cases must make the bench fail with its own line. An .args case holds
# the plusargs on its first line and the expected line on its second; a .sed case edits a copy of
# the bench (bench_tb_*), of the RTL file that its second comment names (bench_rtl_*) or of the model,
# and names its line in a first comment. An RTL case fails by an assertion, which ends the run with an
# error whether or not the bench still prints its verdict.
BENCH_CASES := $(sort $(wildcard tests/cases/bench_*.args tests/cases/bench_*.sed))

.PHONY: bench-selftest

bench-selftest: $(DESIGN_JSON) $(HSP_FILES) $(BENCH_FILES)
	@rm -rf $(BUILD)/sim/cases
	@mkdir -p $(BUILD)/sim/cases
	@printf '%s\n' $(addprefix -I ,$(HSP_INCLUDES) $(BENCH_INCLUDES)) \
	  $(addprefix -D,$(HSP_DEFINES) $(BENCH_DEFINES)) $(SKY130_MODELS) $(HSP_FILES) $(BENCH_FILES) > $(BUILD)/sim/cases/files.f
	@missed=0; \
	for case in $(BENCH_CASES); do \
	  name=$$(basename $${case%.*}); \
	  cp $(BUILD)/sim/cases/files.f $(BUILD)/sim/cases/$$name.f; \
	  case $$case in \
	    *.args) plusargs=$$(sed -n 1p $$case); expect=$$(sed -n 2p $$case);; \
	    *.sed) expect=$$(sed -n '1s/^# fails with: //p' $$case); \
	      case $$name in *latency*) plusargs=+test=latency;; *) plusargs=+test=registers;; esac; \
	      case $$name in bench_tb_*) target=tb/hsp_tb.sv;; bench_rtl_*) target=$$(sed -n '2s/^# edits: //p' $$case);; *) target=model/hsp_model.sv;; esac; \
	      test -f "$$target" || { echo "bench-selftest: $$name names no file to edit"; missed=$$((missed + 1)); continue; }; \
	      sed -f $$case $$target > $(BUILD)/sim/cases/$$name.sv; \
	      if cmp -s $$target $(BUILD)/sim/cases/$$name.sv; then echo "bench-selftest: $$name changed nothing"; missed=$$((missed + 1)); continue; fi; \
	      sed -i "s|^$$target\$$|$(BUILD)/sim/cases/$$name.sv|" $(BUILD)/sim/cases/$$name.f;; \
	  esac; \
	  test -n "$$expect" || { echo "bench-selftest: $$name names no expected line"; missed=$$((missed + 1)); continue; }; \
	  timeout $(BENCH_TIMEOUT_S) poppy sim -f $(BUILD)/sim/cases/$$name.f --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) \
	    --seed $(BENCH_SEED) --threads $(THREADS) --cache $(BUILD)/sim/cache $$plusargs +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BUILD)/sim/cases/$$name.log 2>&1 < /dev/null; \
	  status=$$?; \
	  case $$name in bench_rtl_*) failed_run=$$([ $$status -ne 0 ] && echo yes);; *) failed_run=$$(grep -q "BENCH FAIL" $(BUILD)/sim/cases/$$name.log && echo yes);; esac; \
	  if [ "$$failed_run" = yes ] && grep -q -E -- "$$expect" $(BUILD)/sim/cases/$$name.log; then \
	    echo "bench-selftest: $$name failed as it should"; \
	  else \
	    echo "bench-selftest: $$name MISSED ($$plusargs), see $(BUILD)/sim/cases/$$name.log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	test -n "$(BENCH_CASES)" || { echo "bench-selftest: no cases"; exit 1; }; \
	test $$missed -eq 0

# EXTRA BENCHES
# The extra benches of a configuration run as own tests, because the sign-off command counts them for
# coverage and mutants but not at a release. Each run takes the period of the configuration's design
# file and its bench's include folders (inc), as at sign-off. A .sed case under tests/cases/extra_bench_* edits the file that its second
# line names and must make a run fail with the line that its first line names. Its third line names
# the block (hsp or hsp_compact), and the self-test runs only the cases of the variant's block.
EXTRA_BENCH_CONFIG ?= $(firstword $(SIGNOFF_CONFIGS))
EXTRA_BENCH_CASES := $(sort $(wildcard tests/cases/extra_bench_*.sed))
EXTRA_BENCH_BLOCK := hsp$(if $(VARIANT),_$(VARIANT))

.PHONY: bench-extra bench-extra-selftest

# run_extra_bench DIR, EDITED, REPLACEMENT: every run of every extra bench, with one file replaced
define run_extra_bench
	rm -rf $(1); mkdir -p $(1); \
	python3 tests/extra_bench.py $(EXTRA_BENCH_CONFIG) $(EXTRA_BENCH_RUNS) > $(1)/runs.txt || exit 1; \
	failed=0; \
	while IFS='|' read -r top files defines includes plusargs period; do \
	  name=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); \
	  test -n "$$period" || { echo "extra bench: $$top $$name has no period"; failed=$$((failed + 1)); continue; }; \
	  printf '%s\n' $(addprefix -I ,$(HSP_INCLUDES)) $$includes $(addprefix -D,$(HSP_DEFINES) $(EXTRA_BENCH_DEFINES)) $$defines $(SKY130_MODELS) \
	    $(HSP_FILES) $$files | sed "s|^$(2)\$$|$(3)|" > $(1)/$$name.f; \
	  timeout $(BENCH_TIMEOUT_S) poppy sim -f $(1)/$$name.f --top $$top --timescale $(BENCH_TIMESCALE) \
	    --seed $(BENCH_SEED) --threads $(THREADS) --cache $(BUILD)/sim/cache \
	    $$plusargs +period_ns=$$period > $(1)/$$name.log 2> $(1)/$$name.err < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $(1)/$$name.log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1)/$$name.log; then \
	    echo "extra bench: $$top $$name passed at $$period ns"; \
	  else \
	    echo "extra bench: $$top $$name FAILED (exit $$status), see $(1)/$$name.log"; \
	    grep -h -m 3 -E "BENCH FAIL|ERROR|Error" $(1)/$$name.log; failed=$$((failed + 1)); \
	  fi; \
	done < $(1)/runs.txt; \
	test $$failed -eq 0
endef

bench-extra:
	@$(call run_extra_bench,$(BUILD)/sim/extra,,)

# LIBRARY PROBE
# start_behind_ring reads the libraries' start-set deferral from inside the design, which the sign-off
# command's flattened builds of the extra benches do not keep. It runs here, on the variant's extra
# bench with HSP_LIBRARY_PROBE, and its self-test cases (tests/cases/library_probe_*.sed) make the
# model ignore the deferral.
PROBE_RUNS = +test=start_behind_ring
PROBE_CASES = $(sort $(wildcard tests/cases/library_probe_*.sed))

.PHONY: bench-probe bench-probe-selftest
bench-probe: EXTRA_BENCH_RUNS = $(PROBE_RUNS)
bench-probe: EXTRA_BENCH_DEFINES = HSP_LIBRARY_PROBE
bench-probe:
	@$(call run_extra_bench,$(BUILD)/sim/probe,,)

bench-probe-selftest:
	@$(MAKE) --no-print-directory bench-extra-selftest EXTRA_BENCH_CASES="$(PROBE_CASES)" \
	  EXTRA_BENCH_RUNS="$(PROBE_RUNS)" EXTRA_BENCH_DEFINES=HSP_LIBRARY_PROBE

bench-extra-selftest:
	@test -n "$(EXTRA_BENCH_CASES)" || { echo "bench-extra-selftest: no cases"; exit 1; }
	@missed=0; ran=0; \
	for case in $(EXTRA_BENCH_CASES); do \
	  name=$$(basename $${case%.sed}); dir=$(BUILD)/sim/cases-extra/$$name; \
	  expect=$$(sed -n '1s/^# fails with: //p' $$case); target=$$(sed -n '2s/^# edits: //p' $$case); \
	  block=$$(sed -n '3s/^# block: //p' $$case); \
	  case "$$block" in hsp|hsp_compact) ;; *) echo "bench-extra-selftest: $$name names no block (hsp or hsp_compact)"; missed=$$((missed + 1)); continue;; esac; \
	  test "$$block" = $(EXTRA_BENCH_BLOCK) || continue; \
	  ran=$$((ran + 1)); \
	  test -n "$$expect" -a -f "$$target" || { echo "bench-extra-selftest: $$name names no expected line or no file to edit"; missed=$$((missed + 1)); continue; }; \
	  mkdir -p $$dir; sed -f $$case $$target > $$dir/edited.sv; \
	  if cmp -s $$target $$dir/edited.sv; then echo "bench-extra-selftest: $$name changed nothing"; missed=$$((missed + 1)); continue; fi; \
	  if ($(call run_extra_bench,$$dir/runs,$$target,$$dir/edited.sv)) > $$dir/check.log 2>&1; then \
	    echo "bench-extra-selftest: $$name MISSED, every run passed"; missed=$$((missed + 1)); \
	  elif grep -q -E -- "$$expect" $$dir/runs/*.log; then \
	    echo "bench-extra-selftest: $$name failed as it should"; \
	  else \
	    echo "bench-extra-selftest: $$name failed without its line, see $$dir"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	test $$ran -gt 0 || { echo "bench-extra-selftest: no cases for $(EXTRA_BENCH_BLOCK)"; exit 1; }; \
	test $$missed -eq 0
