# Workload power by rail, unit and kind

.PHONY: power-breakdown test-power-breakdown

# Every variable here is read in recipes alone, so the file can be included before BUILD is set.
SIGNOFF_DIR ?= $(BUILD)/signoff
POWER_BREAKDOWN = $(BUILD)/power_breakdown
POWER_TOP ?= hiz_top
POWER_SLICE = hiz_slice

# Inputs of the tables
# The per-instance power and the activity are the sign-off's own, read and never rerun here.
POWER_INPUTS = $(foreach level,$(POWER_SLICE) $(POWER_TOP), \
  $(SIGNOFF_DIR)/$(level)/power/instances.tsv $(SIGNOFF_DIR)/$(level)/power/unannotated.txt \
  $(SIGNOFF_DIR)/$(level)/report.json $(SIGNOFF_DIR)/$(level)/activity/activity.tcl \
  $(SIGNOFF_DIR)/$(level)/activity/run.log $(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.def)
power_breakdown_env = env PYTHONPATH=scripts TOP_LEVEL=$(POWER_TOP) SLICE_LEVEL=$(POWER_SLICE) \
  TOP_POWER_DIR=$(SIGNOFF_DIR)/$(POWER_TOP)/power SLICE_POWER_DIR=$(SIGNOFF_DIR)/$(POWER_SLICE)/power \
  TOP_REPORT=$(SIGNOFF_DIR)/$(POWER_TOP)/report.json SLICE_REPORT=$(SIGNOFF_DIR)/$(POWER_SLICE)/report.json \
  TOP_ACTIVITY_DIR=$(SIGNOFF_DIR)/$(POWER_TOP)/activity SLICE_ACTIVITY_DIR=$(SIGNOFF_DIR)/$(POWER_SLICE)/activity \
  TOP_NETLIST=$(BUILD)/$(POWER_TOP)/final.v SLICE_NETLIST=$(BUILD)/$(POWER_SLICE)/final.v \
  TOP_DEF=$(BUILD)/$(POWER_TOP)/final.def SLICE_DEF=$(BUILD)/$(POWER_SLICE)/final.def \
  TOP_LIMITS=signoff/hiz_top.limits.toml SLICE_LIMITS=signoff/hiz_slice.limits.toml \
  LEF_FILES="$(SC_LEF) $(SLICE_MACRO_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(BUILD)/$(POWER_SLICE)/views/hiz_slice.lef"

# Write the tables
power-breakdown:
	@for file in $(POWER_INPUTS); do [ -f $$file ] || { echo "power-breakdown: $$file is missing"; exit 1; }; done
	@mkdir -p $(POWER_BREAKDOWN)
	@$(power_breakdown_env) OUTPUT_DIR=$(POWER_BREAKDOWN) python3 scripts/power_breakdown.py \
	  > $(POWER_BREAKDOWN)/power_breakdown.log 2>&1; status=$$?; cat $(POWER_BREAKDOWN)/power_breakdown.log; \
	exit $$status

# The tables must not be written from a table with a broken line or a cell of no unit
POWER_CASES = tests/cases/power_breakdown_unparsed.py tests/cases/power_breakdown_unplaced.py
test-power-breakdown:
	@for file in $(POWER_INPUTS); do [ -f $$file ] || { echo "power-breakdown: $$file is missing"; exit 1; }; done
	@mkdir -p $(POWER_BREAKDOWN)/test
	@failed=0; for case in $(POWER_CASES); do \
	  name=$$(basename $$case .py); rm -rf $(POWER_BREAKDOWN)/test/$$name; \
	  echo "test: power breakdown on $$case"; \
	  $(power_breakdown_env) OUTPUT_DIR=$(POWER_BREAKDOWN)/test/$$name CHECK_CASE=$$case \
	    python3 scripts/power_breakdown.py > $(POWER_BREAKDOWN)/test/$$name.log 2>&1; status=$$?; \
	  grep -E '^(case|FAULT)' $(POWER_BREAKDOWN)/test/$$name.log; \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  if [ $$status -ne 0 ] && grep -q "FAULT: .*$$expected" $(POWER_BREAKDOWN)/test/$$name.log \
	    && [ ! -e $(POWER_BREAKDOWN)/test/$$name/power_breakdown.rst ]; then echo "test: PASS, the tables were refused"; \
	  else echo "test: FAIL, exit $$status"; failed=1; fi; \
	done; exit $$failed
