.PHONY: handoff views views-checks views-checks-selftest views-repeat views-repeat-selftest views-sdc-check views-sdc-check-selftest \
	views-model-check views-model-check-selftest views-sram-estimate views-sram-estimate-selftest

# HAND-OFF VIEWS
# GDS, abstract, netlist, parasitics, constraints for each mode and corner, a functional timing view
# for each corner and a shift and a capture view at the slow and fast corners, from the final layout.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := tt_025C_1v80 ss_100C_1v60 ff_n40C_1v95
HANDOFF_MODES := func shift capture
ifeq ($(VARIANT),compact)
# The compact derivative's layout keeps the top hsp, which the bench instantiates. Its views name the
# cell hsp_compact, so that a chip cannot bind the main block's views to it without an error. It is
# signed off at the 80 MHz grade alone.
HANDOFF_CELL := hsp_compact
HANDOFF_GRADES := hsp_compact:12.5
HANDOFF_GRADE_NAMES := hsp_compact
HANDOFF_VIEW_GRADE := hsp_compact
HANDOFF_NOTE := Written by make compact-handoff from the final layout of the compact derivative, renamed hsp_compact
else
# Each speed grade gets its own constraints, named after its sign-off configuration: the 80 MHz block
# (hsp, 12.5 ns) and the 100 MHz grade (hsp_100, 10.0 ns). The timing views are written from the
# grade that the layout is built for, and do not depend on the period.
HANDOFF_CELL := hsp
HANDOFF_GRADES := hsp:12.5 hsp_100:10.0
HANDOFF_GRADE_NAMES := hsp hsp_100
HANDOFF_VIEW_GRADE := $(if $(filter 12.5,$(HSP_CLK_PERIOD)),hsp,hsp_100)
HANDOFF_NOTE := Written by make handoff from the final layout of hsp
endif
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_WORK = $(HANDOFF)/work
# The layout's top, which every session of the hand-off times
HANDOFF_TOP := hsp
HANDOFF_LAYOUT_ENV = HSP_DB=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb HSP_PLATFORM=$(CURDIR)/$(FLOW_PLATFORM) HSP_CELL=$(HANDOFF_CELL)
HANDOFF_NETLIST_ENV = HSP_PLATFORM=$(CURDIR)/$(FLOW_PLATFORM) HSP_NETLIST=$(CURDIR)/$(HANDOFF)/$(HANDOFF_CELL).v
HANDOFF_TIMING_ENV = $(HANDOFF_NETLIST_ENV) HSP_CELL=$(HANDOFF_CELL)

# TIMING VIEWS
# A view is MODE:CORNER. The shift and capture views serve a chip that times its copies in test mode,
# with the chains joined from copy to copy and scan_en and the resets shared, at the slow and fast
# corners. Their files and libraries take the mode after the corner, and the functional ones keep the
# plain corner name.
TEST_VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95
HANDOFF_VIEWS := $(addprefix func:,$(HANDOFF_CORNERS)) $(addprefix shift:,$(TEST_VIEW_CORNERS)) $(addprefix capture:,$(TEST_VIEW_CORNERS))
# Inputs that capture times against both clocks. The block's own timing in capture decides which of
# their arcs are recovery and removal arcs.
TEST_INPUTS := scan_en rst_n ring_rst_n
view_mode = $(firstword $(subst :, ,$(1)))
view_corner = $(lastword $(subst :, ,$(1)))
view_file = $(HANDOFF_CELL)_$(call view_corner,$(1))$(if $(filter-out func,$(call view_mode,$(1))),_$(call view_mode,$(1))).lib
# MODE:CORNER:FILE, for the recipes' loops
HANDOFF_VIEW_LIST = $(foreach view,$(HANDOFF_VIEWS),$(view):$(call view_file,$(view)))

# Views released into views/, and compared between two builds
VIEW_FILES = $(HANDOFF_CELL).lef $(foreach view,$(HANDOFF_VIEWS),$(call view_file,$(view)))
REPEAT_FILES = $(VIEW_FILES) $(addprefix $(HANDOFF_CELL),.v .def .gds) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CELL)_$(corner).spef) \
	$(foreach grade,$(HANDOFF_GRADE_NAMES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(grade)_$(mode)_$(corner).sdc)))

# RENAME
# Every file is written under the layout's top, and the top is renamed once all are written, where
# the views' cell differs from it. The timing views get the cell name from their writer. The view
# constraints in the work folder are renamed too, because the view checks read them with the
# renamed netlist.
HANDOFF_RENAMED = $(addprefix $(HANDOFF)/,$(filter-out %.lib,$(REPEAT_FILES))) \
	$(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_WORK)/hsp_view_$(call view_mode,$(view))_$(call view_corner,$(view)).sdc)

handoff: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_LAYOUT_ENV) HSP_CORNER=$$corner HSP_OUT=$(CURDIR)/$(HANDOFF) \
		$(PNR_RUN) -log $(CURDIR)/$(HANDOFF_LOGS)/layout_$$corner.log $(CURDIR)/flow/handoff.tcl > /dev/null || exit 1; \
	done
	for grade in $(HANDOFF_GRADES); do name=$${grade%%:*}; period=$${grade##*:}; \
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
		$(HANDOFF_NETLIST_ENV) HSP_CELL=$(HANDOFF_TOP) HSP_CLK_PERIOD=$$period HSP_CORNER=$$corner HSP_SPEF=$(CURDIR)/$(HANDOFF)/$(HANDOFF_CELL)_$$corner.spef HSP_MODE=$$mode \
		HSP_SDC=$(CURDIR)/constraints/hsp_$$mode.sdc HSP_OUT=$(CURDIR)/$(HANDOFF)/$${name}_$${mode}_$$corner.sdc \
		$(PNR_RUN) -log $(CURDIR)/$(HANDOFF_LOGS)/sdc_$${name}_$${mode}_$$corner.log $(CURDIR)/flow/handoff_sdc.tcl > /dev/null || exit 1; \
	done; done; done
	for view in $(HANDOFF_VIEW_LIST); do IFS=: read -r mode corner file <<< "$$view"; \
		grep -v set_driving_cell $(HANDOFF)/$(HANDOFF_VIEW_GRADE)_$${mode}_$$corner.sdc > $(HANDOFF_WORK)/hsp_view_$${mode}_$$corner.sdc; \
		$(HANDOFF_LAYOUT_ENV) HSP_CORNER=$$corner HSP_SPEF=$(CURDIR)/$(HANDOFF)/$(HANDOFF_CELL)_$$corner.spef \
		HSP_SDC=$(CURDIR)/$(HANDOFF_WORK)/hsp_view_$${mode}_$$corner.sdc HSP_VIEW=$(CURDIR)/$(HANDOFF)/$$file HSP_LIBRARY=$${file%.lib} \
		$(PNR_RUN) -log $(CURDIR)/$(HANDOFF_LOGS)/view_$${file%.lib}.log $(CURDIR)/flow/handoff_view.tcl > /dev/null || exit 1; \
		[ $$mode = capture ] || continue; \
		$(HANDOFF_NETLIST_ENV) HSP_CELL=$(HANDOFF_TOP) HSP_SIDE=netlist HSP_CORNER=$$corner HSP_MODE=$$mode HSP_TEST_INPUTS="$(TEST_INPUTS)" \
		HSP_SPEF=$(CURDIR)/$(HANDOFF)/$(HANDOFF_CELL)_$$corner.spef HSP_SDC=$(CURDIR)/$(HANDOFF_WORK)/hsp_view_$${mode}_$$corner.sdc \
		HSP_OUT=$(CURDIR)/$(HANDOFF_WORK)/reach_$${mode}_$$corner.tsv \
		$(PNR_RUN) -log $(CURDIR)/$(HANDOFF_LOGS)/reach_$${mode}_$$corner.log $(CURDIR)/flow/views_slacks.tcl > /dev/null || exit 1; \
		python3 flow/handoff_resets.py $(HANDOFF_WORK)/reach_$${mode}_$$corner.tsv $(HANDOFF)/$$file || exit 1; \
	done
	sed -i '1s|^# generated-by:.*|# $(HANDOFF_NOTE)|' $(HANDOFF)/$(HANDOFF_CELL).lef
	sed -i '1s|^/\* generated-by:.*|/* $(HANDOFF_NOTE) */|' $(addprefix $(HANDOFF)/,$(filter %.lib,$(VIEW_FILES)))
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/$(HANDOFF_CELL).gds
	$(if $(filter-out $(HANDOFF_TOP),$(HANDOFF_CELL)),python3 flow/handoff_rename.py $(HANDOFF_TOP) $(HANDOFF_CELL) $(HANDOFF_RENAMED))
	ls -l $(HANDOFF)

# A new final GDS (the cells' layouts streamed again) renews the hand-off GDS alone, because the
# other views do not read it.
.PHONY: handoff-gds
handoff-gds: $(HANDOFF)/$(HANDOFF_CELL).gds

$(HANDOFF)/$(HANDOFF_CELL).gds: $(FLOW_RESULTS)/6_final.gds
	test -d $(HANDOFF_WORK) || { echo "handoff-gds: no hand-off in $(HANDOFF), run make handoff"; exit 1; }
	cp $< $(HANDOFF_WORK)/$(HANDOFF_CELL).gds
	$(if $(filter-out $(HANDOFF_TOP),$(HANDOFF_CELL)),python3 flow/handoff_rename.py $(HANDOFF_TOP) $(HANDOFF_CELL) $(HANDOFF_WORK)/$(HANDOFF_CELL).gds)
	mv $(HANDOFF_WORK)/$(HANDOFF_CELL).gds $@

# RELEASE
# The abstract and the timing views are committed, and each sign-off run proves them equal to a
# fresh build.
views: $(addprefix $(HANDOFF)/,$(VIEW_FILES))
	mkdir -p views
	cp $^ views/

# CHECKS
views-checks: views-repeat views-sdc-check views-model-check views-sram-estimate

views-checks-selftest: views-repeat-selftest views-sdc-check-selftest views-model-check-selftest views-sram-estimate-selftest

# REPEATED BUILD
# A second build from the same layout must give the same bytes.
views-repeat:
	$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF)-repeat
	python3 flow/views_compare.py repeat $(HANDOFF) $(HANDOFF)-repeat $(REPEAT_FILES)

views-repeat-selftest:
	rm -rf $(HANDOFF_WORK)/repeat_selftest
	mkdir -p $(HANDOFF_WORK)/repeat_selftest
	cp $(addprefix $(HANDOFF)/,$(VIEW_FILES)) $(HANDOFF_WORK)/repeat_selftest/
	sed -i -f tests/cases/views_view_changed.sed $(HANDOFF_WORK)/repeat_selftest/$(HANDOFF_CELL)_ss_100C_1v60.lib
	$(call expect_failure,$(HANDOFF_LOGS)/repeat_selftest.log,repeat,\
		python3 flow/views_compare.py repeat $(HANDOFF) $(HANDOFF_WORK)/repeat_selftest $(VIEW_FILES))

# CONSTRAINT COMPARISON
# The hand-off SDCs must time the final netlist as the project SDCs do, mode by mode and corner by corner.
# views_slacks NAME, MODE, CORNER, SDC, TEST INPUTS: the slack table of one timing session of the
# netlist, with rows by clock for the test inputs given. NAME may hold a folder (GRADE/NAME), which
# must exist under the work and log folders.
views_slacks = $(HANDOFF_TIMING_ENV) HSP_SIDE=netlist HSP_CORNER=$(3) HSP_MODE=$(2) HSP_TEST_INPUTS="$(5)" \
	HSP_SPEF=$(CURDIR)/$(HANDOFF)/$(HANDOFF_CELL)_$(3).spef HSP_SDC=$(4) HSP_OUT=$(CURDIR)/$(HANDOFF_WORK)/$(1)_$(2)_$(3).tsv \
	$(PNR_RUN) -log $(CURDIR)/$(HANDOFF_LOGS)/$(1)_$(2)_$(3).log $(CURDIR)/flow/views_slacks.tcl > /dev/null

views-sdc-check:
	for grade in $(HANDOFF_GRADES); do name=$${grade%%:*}; export HSP_CLK_PERIOD=$${grade##*:}; \
		mkdir -p $(HANDOFF_WORK)/$$name $(HANDOFF_LOGS)/$$name; \
		for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
			$(call views_slacks,$$name/project,$${mode},$${corner},$(CURDIR)/constraints/hsp_$$mode.sdc) || exit 1; \
			$(call views_slacks,$$name/handoff,$${mode},$${corner},$(CURDIR)/$(HANDOFF)/$${name}_$${mode}_$$corner.sdc) || exit 1; \
		done; done; \
		echo "grade $$name at $$HSP_CLK_PERIOD ns:"; \
		python3 flow/views_compare.py sdc $(HANDOFF_WORK)/$$name --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) || exit 1; \
	done

# The comparison must fail on a hand-off SDC with one port delay moved.
views-sdc-check-selftest:
	sed -f tests/cases/handoff_sdc_port_moved.sed $(HANDOFF)/$(HANDOFF_VIEW_GRADE)_func_ss_100C_1v60.sdc > $(HANDOFF_WORK)/moved_func_ss_100C_1v60.sdc
	$(call views_slacks,project,func,ss_100C_1v60,$(CURDIR)/constraints/hsp_func.sdc)
	$(call views_slacks,moved,func,ss_100C_1v60,$(CURDIR)/$(HANDOFF_WORK)/moved_func_ss_100C_1v60.sdc)
	$(call expect_failure,$(HANDOFF_LOGS)/sdc_selftest.log,sdc,\
		python3 flow/views_compare.py sdc $(HANDOFF_WORK) --candidate moved --modes func --corners ss_100C_1v60)

# VIEW COMPARISON
# Each timing view must give the setup and hold at every input, and the clock-to-output at every
# output, that the block's own timing gives under the constraints that wrote it.
# view_slacks NAME, MODE, CORNER, VIEW, TEST INPUTS: the slack table of the view in a wrapper
view_slacks = $(HANDOFF_TIMING_ENV) HSP_SIDE=view HSP_CORNER=$(3) HSP_VIEW=$(4) HSP_TEST_INPUTS="$(5)" \
	HSP_SDC=$(CURDIR)/$(HANDOFF_WORK)/hsp_view_$(2)_$(3).sdc HSP_OUT=$(CURDIR)/$(HANDOFF_WORK)/$(1)_$(2)_$(3).tsv \
	$(PNR_RUN) -log $(CURDIR)/$(HANDOFF_LOGS)/$(1)_$(2)_$(3).log $(CURDIR)/flow/views_slacks.tcl > /dev/null

views-model-check:
	for view in $(HANDOFF_VIEW_LIST); do IFS=: read -r mode corner file <<< "$$view"; \
		tests=; [ $$mode = capture ] && tests="$(TEST_INPUTS)"; \
		$(call views_slacks,block,$${mode},$${corner},$(CURDIR)/$(HANDOFF_WORK)/hsp_view_$${mode}_$$corner.sdc,$$tests) || exit 1; \
		$(call view_slacks,view,$${mode},$${corner},$(CURDIR)/$(HANDOFF)/$$file,$$tests) || exit 1; \
	done
	python3 flow/views_compare.py model $(HANDOFF_WORK) --test-inputs $(TEST_INPUTS) \
		--views $(foreach view,$(HANDOFF_VIEWS),$(view):$(HANDOFF)/$(call view_file,$(view)))

# The comparison must fail on a view whose clock-to-output at iq_valid is 10 ns late, on a shift
# view without the setup arc of scan_in[3], on one without the clock-to-output of scan_out[7], on a
# capture view without the setup arc of scan_en on ring_clk, and on one without the recovery arc of
# rst_n.
views-model-check-selftest:
	sed -f tests/cases/view_late_output.sed $(HANDOFF)/$(HANDOFF_CELL)_ss_100C_1v60.lib > $(HANDOFF_WORK)/late_ss_100C_1v60.lib
	$(call views_slacks,block,func,ss_100C_1v60,$(CURDIR)/$(HANDOFF_WORK)/hsp_view_func_ss_100C_1v60.sdc)
	$(call view_slacks,late,func,ss_100C_1v60,$(CURDIR)/$(HANDOFF_WORK)/late_ss_100C_1v60.lib)
	$(call expect_failure,$(HANDOFF_LOGS)/model_selftest.log,model,\
		python3 flow/views_compare.py model $(HANDOFF_WORK) --candidate late --views func:ss_100C_1v60:$(HANDOFF_WORK)/late_ss_100C_1v60.lib)
	$(call views_slacks,block,shift,ss_100C_1v60,$(CURDIR)/$(HANDOFF_WORK)/hsp_view_shift_ss_100C_1v60.sdc)
	tclsh tests/cases/view_scan_arc_removed.tcl $(HANDOFF)/$(HANDOFF_CELL)_ss_100C_1v60_shift.lib \
		$(HANDOFF_WORK)/no_scan_in_ss_100C_1v60_shift.lib 'scan_in[3]' setup_rising
	$(call view_slacks,no_scan_in,shift,ss_100C_1v60,$(CURDIR)/$(HANDOFF_WORK)/no_scan_in_ss_100C_1v60_shift.lib)
	$(call expect_failure,$(HANDOFF_LOGS)/model_scan_in_selftest.log,model:.shift.ss_100C_1v60.input.scan_in.3..setup arcs:.shift.ss_100C_1v60.scan_in.3..has.no.setup,\
		python3 flow/views_compare.py model $(HANDOFF_WORK) --candidate no_scan_in --views shift:ss_100C_1v60:$(HANDOFF_WORK)/no_scan_in_ss_100C_1v60_shift.lib)
	tclsh tests/cases/view_scan_arc_removed.tcl $(HANDOFF)/$(HANDOFF_CELL)_ss_100C_1v60_shift.lib \
		$(HANDOFF_WORK)/no_scan_out_ss_100C_1v60_shift.lib 'scan_out[7]' rising_edge
	$(call view_slacks,no_scan_out,shift,ss_100C_1v60,$(CURDIR)/$(HANDOFF_WORK)/no_scan_out_ss_100C_1v60_shift.lib)
	$(call expect_failure,$(HANDOFF_LOGS)/model_scan_out_selftest.log,model:.shift.ss_100C_1v60.output.scan_out.7. arcs:.shift.ss_100C_1v60.scan_out.7..has.no.late.clock-to-output arcs:.shift.ss_100C_1v60.scan_out.7..has.no.early.clock-to-output,\
		python3 flow/views_compare.py model $(HANDOFF_WORK) --candidate no_scan_out --views shift:ss_100C_1v60:$(HANDOFF_WORK)/no_scan_out_ss_100C_1v60_shift.lib)
	$(call views_slacks,block,capture,ss_100C_1v60,$(CURDIR)/$(HANDOFF_WORK)/hsp_view_capture_ss_100C_1v60.sdc,$(TEST_INPUTS))
	tclsh tests/cases/view_scan_arc_removed.tcl $(HANDOFF)/$(HANDOFF_CELL)_ss_100C_1v60_capture.lib \
		$(HANDOFF_WORK)/no_scan_en_ss_100C_1v60_capture.lib scan_en setup_rising ring_clk
	$(call view_slacks,no_scan_en,capture,ss_100C_1v60,$(CURDIR)/$(HANDOFF_WORK)/no_scan_en_ss_100C_1v60_capture.lib,$(TEST_INPUTS))
	$(call expect_failure,$(HANDOFF_LOGS)/model_scan_en_selftest.log,arcs:.capture.ss_100C_1v60.scan_en.has.no.setup.arc.on.ring_clk,\
		python3 flow/views_compare.py model $(HANDOFF_WORK) --candidate no_scan_en --test-inputs $(TEST_INPUTS) \
		--views capture:ss_100C_1v60:$(HANDOFF_WORK)/no_scan_en_ss_100C_1v60_capture.lib)
	tclsh tests/cases/view_scan_arc_removed.tcl $(HANDOFF)/$(HANDOFF_CELL)_ss_100C_1v60_capture.lib \
		$(HANDOFF_WORK)/no_recovery_ss_100C_1v60_capture.lib rst_n recovery_rising clk
	$(call view_slacks,no_recovery,capture,ss_100C_1v60,$(CURDIR)/$(HANDOFF_WORK)/no_recovery_ss_100C_1v60_capture.lib,$(TEST_INPUTS))
	$(call expect_failure,$(HANDOFF_LOGS)/model_recovery_selftest.log,arcs:.capture.ss_100C_1v60.rst_n.has.no.recovery.arc.on.clk,\
		python3 flow/views_compare.py model $(HANDOFF_WORK) --candidate no_recovery --test-inputs $(TEST_INPUTS) \
		--views capture:ss_100C_1v60:$(HANDOFF_WORK)/no_recovery_ss_100C_1v60_capture.lib)

# SRAM ESTIMATE
# The slow and fast views are written again with the SRAM at its typical derates. Every figure
# that then changes rests on the derated typical view of the SRAM, and is an estimate.
# The compact derivative's renamed parasitics are read onto the layout's database, whose top is still
# hsp. The timer warns of the other design name and reads them all the same, and a view written so
# was found equal to one written from the parasitics before the rename.
ESTIMATE_CORNERS = ss_100C_1v60 ff_n40C_1v95

views-sram-estimate:
	for corner in $(ESTIMATE_CORNERS); do \
		$(HANDOFF_TIMING_ENV) HSP_CORNER=$$corner HSP_SPEF=$(CURDIR)/$(HANDOFF)/$(HANDOFF_CELL)_$$corner.spef HSP_MODE=func \
		HSP_ROLE=typical HSP_SDC=$(CURDIR)/constraints/hsp_func.sdc HSP_OUT=$(CURDIR)/$(HANDOFF_WORK)/typical_sram_$$corner.sdc \
		$(PNR_RUN) -log $(CURDIR)/$(HANDOFF_LOGS)/typical_sram_sdc_$$corner.log $(CURDIR)/flow/handoff_sdc.tcl > /dev/null || exit 1; \
		sed -i /set_driving_cell/d $(HANDOFF_WORK)/typical_sram_$$corner.sdc; \
		$(HANDOFF_LAYOUT_ENV) HSP_CORNER=$$corner HSP_SPEF=$(CURDIR)/$(HANDOFF)/$(HANDOFF_CELL)_$$corner.spef \
		HSP_SDC=$(CURDIR)/$(HANDOFF_WORK)/typical_sram_$$corner.sdc HSP_VIEW=$(CURDIR)/$(HANDOFF_WORK)/typical_sram_$$corner.lib HSP_LIBRARY=$(HANDOFF_CELL)_$$corner \
		$(PNR_RUN) -log $(CURDIR)/$(HANDOFF_LOGS)/typical_sram_view_$$corner.log $(CURDIR)/flow/handoff_view.tcl > /dev/null || exit 1; \
		python3 flow/views_compare.py estimate $(HANDOFF)/$(HANDOFF_CELL)_$$corner.lib $(HANDOFF_WORK)/typical_sram_$$corner.lib || exit 1; \
	done

# The comparison must fail on two views that are not written alike.
views-sram-estimate-selftest:
	sed -f tests/cases/views_view_line_dropped.sed $(HANDOFF)/$(HANDOFF_CELL)_ss_100C_1v60.lib > $(HANDOFF_WORK)/dropped_ss_100C_1v60.lib
	$(call expect_failure,$(HANDOFF_LOGS)/estimate_selftest.log,estimate,\
		python3 flow/views_compare.py estimate $(HANDOFF)/$(HANDOFF_CELL)_ss_100C_1v60.lib $(HANDOFF_WORK)/dropped_ss_100C_1v60.lib)
