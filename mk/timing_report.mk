# Timing reports of the final layouts

.PHONY: timing-summary test-timing-summary clock-report test-clock-report

# The root Makefile sets BUILD after this file is read, and rules need it at once.
REPORT_BUILD := $(or $(BUILD),build)
TIMING_REPORT := $(REPORT_BUILD)/timing_report
REPORT_THREADS = 4
REPORT_LEVELS = hiz_slice hiz_top
REPORT_MACROS = fakeram_256x64 fakeregfile_128x64

# Sign-off timing outputs
# The sign-off writes them under the build folder. SIGNOFF_OUT and SIGNOFF_RUN name another build's outputs
# and the run that wrote them.
SIGNOFF_OUT ?= $(REPORT_BUILD)/signoff
SIGNOFF_RUN ?= the sign-off outputs in $(SIGNOFF_OUT)
SUMMARY_ARGS = --partition hiz_slice --macros $(REPORT_MACROS) --modes func_on func_off scan_shift \
  --corners SS TT FF --keep 3
SUMMARY_TEST = $(REPORT_BUILD)/timing-summary-test

# Worst endpoints of each level by class
timing-summary: $(addprefix timing-summary-,$(REPORT_LEVELS))
timing-summary-%:
	@mkdir -p $(TIMING_REPORT)
	$(call own_run,$(TIMING_REPORT)/timing_summary_$*.log,, \
	  python3 scripts/timing_summary.py $(SIGNOFF_OUT)/$*/timing --level $* $(SUMMARY_ARGS) \
	  --source "$(SIGNOFF_RUN)" --output $(TIMING_REPORT)/timing_summary_$*.rst)

# The summary must fail on a damaged copy of the slice's outputs and on a missing folder
test-timing-summary:
	@mkdir -p $(TIMING_REPORT)
	$(call own_test,$(TIMING_REPORT)/test_timing_summary.log, \
	  "func_off FF has no report" "cannot parse the slack row" "cannot parse the report", \
	  { python3 tests/cases/timing_summary_faults.py $(SIGNOFF_OUT)/hiz_slice/timing $(SUMMARY_TEST) && \
	  python3 scripts/timing_summary.py $(SUMMARY_TEST) --level hiz_slice $(SUMMARY_ARGS) \
	  --source "the fault case" --output $(SUMMARY_TEST)/summary.rst; })
	$(call own_test,$(TIMING_REPORT)/test_timing_summary_folder.log,"timing folder .* is missing", \
	  python3 scripts/timing_summary.py $(SUMMARY_TEST)/absent --level hiz_slice $(SUMMARY_ARGS) \
	  --source "the fault case" --output $(SUMMARY_TEST)/absent.rst)

# Clock insertion delay and skew of each level alone and of both flat, one session per corner and mode
REPORT_CORNERS = slow fast
REPORT_MODES = func_on scan_shift
REPORT_CLOCK_func_on = core_clk
REPORT_CLOCK_scan_shift = scan_clk
CLOCK_REPORT_INPUTS = $(BUILD)/hiz_slice/final.odb $(BUILD)/hiz_top/final.odb \
  $(BUILD)/hiz_slice/final.v $(BUILD)/hiz_top/final.v \
  $(foreach corner,$(REPORT_CORNERS),$(BUILD)/hiz_slice/views/hiz_slice_$(corner).lib \
  $(BUILD)/hiz_slice/views/hiz_slice_$(corner).spef)

# $(1) level or flat, $(2) corner, $(3) mode
clock_common_env = env REPORT_THREADS=$(REPORT_THREADS) LEVEL=$(1) CORNER=$(2) MODE=$(3) \
  CLOCK=$(REPORT_CLOCK_$(3)) SLICE_DESIGN=hiz_slice SLICE_CLOCK_PIN=clk MACRO_CELLS="$(REPORT_MACROS)" \
  SCRATCH_DIR=$(TIMING_REPORT)/scratch FAULTS_SHOWN=10
clock_level_env = ODB_FILE=$(BUILD)/$(1)/final.odb CORNER_LIB_FILES="$(call OWN_LIBS_$(1),$(2))" \
  SPEF_FILE=$(call OWN_SPEF_$(1),$(2)) MODE_SDC=constraints/$(1)/$(3).sdc EXTRA_SDC=
clock_flat_env = TOP_DESIGN=hiz_top \
  CELL_LEFS="$(TECH_LEF) $(SC_LEF) $(SLICE_MACRO_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef" \
  CORNER_LIB_FILES="$(SLICE_CORNER_LIBS_$(2)) $(SLICE_MACRO_LIBS) $(LIB_DIR)/fakeregfile_128x64.lib" \
  SLICE_NETLIST=$(BUILD)/hiz_slice/final.v TOP_NETLIST=$(BUILD)/hiz_top/final.v \
  SLICE_SPEF=$(BUILD)/hiz_slice/views/hiz_slice_$(2).spef TOP_SPEF=$(OWN)/hiz_top.spef \
  MODE_SDC=constraints/hiz_top/$(3).sdc EXTRA_SDC=constraints/hiz_slice/variation.sdc
clock_env = $(call clock_common_env,$(1),$(2),$(3)) \
  $(if $(filter flat,$(1)),$(call clock_flat_env,$(1),$(2),$(3)),$(call clock_level_env,$(1),$(2),$(3)))

clock-report: $(OWN)/hiz_top.spef
	@mkdir -p $(TIMING_REPORT); status=0; start=$$(date +%s); \
	for file in $(CLOCK_REPORT_INPUTS); do \
	  [ -f $$file ] || { echo "clock-report: $$file is missing"; exit 1; }; \
	done; \
	$(foreach level,$(REPORT_LEVELS) flat,$(foreach corner,$(REPORT_CORNERS),$(foreach mode,$(REPORT_MODES), \
	  log=$(TIMING_REPORT)/clock_$(level)_$(corner)_$(mode).log; \
	  $(call clock_env,$(level),$(corner),$(mode)) $(PNR_RUN) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(FAULT|clock-report: (level|register|macro|slice pin|PASS|FAIL))' $$log;))) \
	echo "clock-report: exit $$status in $$(( $$(date +%s) - start )) s"; exit $$status

# The report must fail on the flat design with a slice's clock cut and another's parasitics left out,
# and on a missing parasitics file
test-clock-report: $(OWN)/hiz_top.spef
	@mkdir -p $(TIMING_REPORT)
	$(call own_test,$(TIMING_REPORT)/test_clock_report.log, \
	  "clock nets without parasitics" "register clock pins not reached by core_clk", \
	  $(call clock_env,flat,slow,func_on) CHECK_CASE=tests/cases/clock_report_faults.tcl \
	  $(PNR_RUN) scripts/clock_report.tcl)
	$(call own_test,$(TIMING_REPORT)/test_clock_report_input.log,"input .*absent.spef is missing", \
	  $(call clock_env,hiz_slice,slow,func_on) SPEF_FILE=$(TIMING_REPORT)/absent.spef \
	  $(PNR_RUN) scripts/clock_report.tcl)
