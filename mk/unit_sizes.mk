# Cells and registers by unit

.PHONY: unit-sizes test-unit-sizes unit-sizes-synth-hiz_slice unit-sizes-synth-hiz_top

# Every variable here is read in recipes alone, so the file can be included before BUILD is set.
UNIT_SIZES = $(BUILD)/unit-sizes
UNIT_SIZES_DOC = doc/generated/unit_sizes.rst
UNIT_SYNTH_RUN = $(SYNTH) tools/unit_sizes.tcl
UNIT_THREADS = 4

# Build the top against the routed slice's slow view
# A make run that builds the final top synthesizes the top against this view too, so the counts match its netlist.
UNIT_SLICE_VIEW = $(BUILD)/hiz_slice/views/hiz_slice_slow.lib
UNIT_TOP_MACRO_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib $(UNIT_SLICE_VIEW)

# Synthesize each level by unit
unit-sizes-synth-hiz_slice:
	$(call stage,$(UNIT_SIZES)/synth_hiz_slice.stamp,$(SLICE_RTL) $(SLICE_SDC_FILES) tools/unit_sizes.tcl, \
	  env $(SLICE_DESIGN) $(SYNTH_ENV) NUM_CORES=$(UNIT_THREADS) RESULTS_DIR=$(UNIT_SIZES)/hiz_slice \
	  VERILOG_FILES="$(SLICE_RTL)" MACRO_LIB_FILES="$(SLICE_MACRO_LIBS)" \
	  $(UNIT_SYNTH_RUN) > $(UNIT_SIZES)/synth_hiz_slice.log 2>&1)

unit-sizes-synth-hiz_top:
	@[ -f $(UNIT_SLICE_VIEW) ] || { echo "unit-sizes: $(UNIT_SLICE_VIEW) is missing"; exit 1; }
	$(call stage,$(UNIT_SIZES)/synth_hiz_top.stamp,$(TOP_RTL) $(TOP_SDC_FILES) tools/unit_sizes.tcl $(UNIT_SLICE_VIEW), \
	  env $(TOP_ENV) $(SYNTH_ENV) NUM_CORES=$(UNIT_THREADS) RESULTS_DIR=$(UNIT_SIZES)/hiz_top \
	  VERILOG_FILES="$(TOP_RTL)" MACRO_LIB_FILES="$(UNIT_TOP_MACRO_LIBS)" \
	  $(UNIT_SYNTH_RUN) > $(UNIT_SIZES)/synth_hiz_top.log 2>&1)

# Inputs of the tables
# The flat netlists and the layouts are the flow's own, read and never rebuilt here.
UNIT_INPUTS = $(BUILD)/hiz_slice/synth/synth.v $(BUILD)/hiz_top/synth/synth.v \
  $(BUILD)/hiz_slice/floorplan.def $(BUILD)/hiz_slice/final.def $(BUILD)/hiz_top/final.def \
  $(BUILD)/hiz_slice/views/hiz_slice.lef
unit_sizes_env = env SLICE_UNIT_NETLIST=$(UNIT_SIZES)/hiz_slice/units.v \
  SLICE_FLAT_NETLIST=$(BUILD)/hiz_slice/synth/synth.v \
  TOP_UNIT_NETLIST=$(UNIT_SIZES)/hiz_top/units.v TOP_FLAT_NETLIST=$(BUILD)/hiz_top/synth/synth.v \
  SLICE_FLOORPLAN_DEF=$(BUILD)/hiz_slice/floorplan.def SLICE_FINAL_DEF=$(BUILD)/hiz_slice/final.def \
  TOP_FINAL_DEF=$(BUILD)/hiz_top/final.def \
  LEF_FILES="$(SC_LEF) $(SLICE_MACRO_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(BUILD)/hiz_slice/views/hiz_slice.lef"

# Write the tables
unit-sizes: unit-sizes-synth-hiz_slice unit-sizes-synth-hiz_top
	@for file in $(UNIT_INPUTS); do [ -f $$file ] || { echo "unit-sizes: $$file is missing"; exit 1; }; done
	$(unit_sizes_env) OUTPUT_FILE=$(UNIT_SIZES_DOC) python3 scripts/unit_sizes.py

# The tables must not be written when a unit loses cells that the flat netlist has
test-unit-sizes: unit-sizes-synth-hiz_slice unit-sizes-synth-hiz_top
	@mkdir -p $(UNIT_SIZES); rm -f $(UNIT_SIZES)/test_unit_sizes.rst
	@echo "test: unit sizes on tests/cases/unit_sizes_faults.py"
	@$(unit_sizes_env) OUTPUT_FILE=$(UNIT_SIZES)/test_unit_sizes.rst CHECK_CASE=tests/cases/unit_sizes_faults.py \
	  python3 scripts/unit_sizes.py > $(UNIT_SIZES)/test_unit_sizes.log 2>&1; status=$$?; \
	grep -E '^(case|FAULT)' $(UNIT_SIZES)/test_unit_sizes.log; \
	if [ $$status -ne 0 ] && grep -q 'FAULT: hiz_slice: .* cells by unit' $(UNIT_SIZES)/test_unit_sizes.log \
	  && [ ! -f $(UNIT_SIZES)/test_unit_sizes.rst ]; then echo "test: PASS, the tables were refused"; \
	else echo "test: FAIL, exit $$status"; exit 1; fi
