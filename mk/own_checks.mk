# Own checks of the final layouts

.PHONY: own-checks check-slvt check-partitions check-clock-slew flat-timing \
  test-own-checks test-check-slvt test-check-partitions test-check-clock-slew test-flat-timing

# The root Makefile sets BUILD after this file is read, and rules need it at once.
OWN_BUILD := $(or $(BUILD),build)
OWN := $(OWN_BUILD)/own_checks
OWN_LEVELS = hiz_slice hiz_top
OWN_THREADS = 4
OWN_CORNERS = slow typical fast
OWN_MODES = func_on func_off scan_shift

# Views of each level at a corner
# The top's parasitics come from its final database in one file, since the kit has one set of extraction rules.
OWN_LIBS_hiz_slice = $(SLICE_CORNER_LIBS_$(1)) $(SLICE_MACRO_LIBS)
OWN_LIBS_hiz_top = $(SLICE_CORNER_LIBS_$(1)) $(LIB_DIR)/fakeregfile_128x64.lib $(BUILD)/hiz_slice/views/hiz_slice_$(1).lib
OWN_SPEF_hiz_slice = $(BUILD)/hiz_slice/views/hiz_slice_$(1).spef
OWN_SPEF_hiz_top = $(OWN)/hiz_top.spef

# Limits from the requirements
# The utilization may stray 1.5 points from the target, as in the floorplan check.
SLVT_LIMIT_PCT = 28
PARTITION_ENV = PARTITION=hiz_slice PARTITION_COUNT=4 UTILIZATION_TARGET_PCT=54 UTILIZATION_TOLERANCE_PCT=1.5 \
  CHANNEL_LIMIT_UM=12

own-checks: check-slvt check-partitions check-clock-slew flat-timing check-macro-spacing check-upf clock-report \
  check-views scan-en-settle
test-own-checks: test-check-slvt test-check-partitions test-check-clock-slew test-flat-timing \
  test-check-macro-spacing test-check-upf test-clock-report test-check-views test-scan-en-settle

# Run a check and keep its log; a missing input fails it
# $(1) log file, $(2) input files, $(3) command
define own_run
	@mkdir -p $(OWN)
	@for file in $(2); do [ -f $$file ] || { echo "own checks: $$file is missing"; exit 1; }; done
	@echo "own checks: $(notdir $(basename $(1))) running"
	@start=$$(date +%s); $(3) > $(1) 2>&1; status=$$?; \
	grep -E '^(FAULT|[a-z-]+:)' $(1) | grep -v -E '^(read|generated-by)'; \
	echo "own checks: $(notdir $(basename $(1))) exit $$status in $$(( $$(date +%s) - start )) s"; exit $$status
endef

# Expect a check to fail on its fault case, with the given text among its faults
# $(1) log file, $(2) fault texts, $(3) command
define own_test
	@mkdir -p $(OWN)
	@echo "test: $(notdir $(basename $(1)))"
	@$(3) > $(1) 2>&1; status=$$?; grep -E '^(case|FAULT)' $(1) | head -20; \
	missing=0; for fault in $(2); do \
	  grep -q "FAULT:.*$$fault" $(1) || { echo "test: no fault for $$fault"; missing=1; }; \
	done; \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then echo "test: PASS, the check failed on its fault case"; \
	else echo "test: FAIL, exit $$status"; exit 1; fi
endef

# SLVT share at each level
check-slvt: $(addprefix check-slvt-,$(OWN_LEVELS))
check-slvt-%:
	$(call own_run,$(OWN)/slvt_$*.log,$(call level_dir,$*)/final.odb, \
	  env OWN_THREADS=$(OWN_THREADS) ODB_FILE=$(call level_dir,$*)/final.odb SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(PNR_RUN) scripts/check_slvt.tcl)

test-check-slvt:
	$(call own_test,$(OWN)/test_slvt.log,"SLVT share", \
	  env OWN_THREADS=$(OWN_THREADS) ODB_FILE=$(BUILD)/hiz_slice/final.odb SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  CHECK_CASE=tests/cases/slvt_faults.tcl \
	  $(PNR_RUN) scripts/check_slvt.tcl)

# Slice utilization, and the channels between slices at the top
check-partitions: $(addprefix check-partitions-,$(OWN_LEVELS))
check-partitions-%:
	$(call own_run,$(OWN)/partitions_$*.log,$(call level_dir,$*)/final.odb, \
	  env OWN_THREADS=$(OWN_THREADS) ODB_FILE=$(call level_dir,$*)/final.odb $(PARTITION_ENV) \
	  $(PNR_RUN) scripts/check_partitions.tcl)

test-check-partitions: test-check-partitions-hiz_slice test-check-partitions-hiz_top
test-check-partitions-hiz_slice: PARTITION_FAULTS = "utilization"
test-check-partitions-hiz_top: PARTITION_FAULTS = "channel between u_slice0 and u_slice1"
test-check-partitions-%:
	$(call own_test,$(OWN)/test_partitions_$*.log,$(PARTITION_FAULTS), \
	  env OWN_THREADS=$(OWN_THREADS) ODB_FILE=$(call level_dir,$*)/final.odb $(PARTITION_ENV) \
	  CHECK_CASE=tests/cases/partition_faults.tcl \
	  $(PNR_RUN) scripts/check_partitions.tcl)

# Extract the top's final parasitics
$(OWN)/hiz_top.spef: $(OWN_BUILD)/hiz_top/final.odb
	@mkdir -p $(OWN)
	env OWN_THREADS=$(OWN_THREADS) ODB_FILE=$< SPEF_FILE=$@ $(PNR_RUN) scripts/write_spef.tcl > $(OWN)/spef_hiz_top.log 2>&1

# Clock-path slew at each level, corner and mode, one session each
# $(1) level, $(2) corner, $(3) mode
clock_slew_env = env OWN_THREADS=$(OWN_THREADS) ODB_FILE=$(call level_dir,$(1))/final.odb CORNER=$(2) MODE=$(3) \
  CORNER_LIB_FILES="$(call OWN_LIBS_$(1),$(2))" SPEF_FILE=$(call OWN_SPEF_$(1),$(2)) \
  MODE_SDC=constraints/$(1)/$(3).sdc SCRATCH_DIR=$(OWN)/sdc FAULTS_SHOWN=10

check-clock-slew: $(addprefix check-clock-slew-,$(OWN_LEVELS))
check-clock-slew-hiz_top: $(OWN)/hiz_top.spef
check-clock-slew-%:
	@mkdir -p $(OWN); status=0; start=$$(date +%s); \
	$(foreach corner,$(OWN_CORNERS),$(foreach mode,$(OWN_MODES), \
	  log=$(OWN)/clock_slew_$*_$(corner)_$(mode).log; \
	  $(call clock_slew_env,$*,$(corner),$(mode)) $(PNR_RUN) scripts/check_clock_slew.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(FAULT|clock-slew: (limit|[0-9]+ clock|PASS|FAIL))' $$log | head -8;)) \
	echo "own checks: clock_slew_$* exit $$status in $$(( $$(date +%s) - start )) s"; exit $$status

test-check-clock-slew:
	$(call own_test,$(OWN)/test_clock_slew.log,"clkbuf_0_clk/Y slew", \
	  $(call clock_slew_env,hiz_slice,slow,func_on) CHECK_CASE=tests/cases/clock_slew_faults.tcl \
	  $(PNR_RUN) scripts/check_clock_slew.tcl)

# Flat timing of both final netlists at each corner and mode, one session each
# $(1) corner, $(2) mode
flat_env = env OWN_THREADS=$(OWN_THREADS) CORNER=$(1) MODE=$(2) SCRATCH_DIR=$(OWN)/flat FAULTS_SHOWN=10 \
  CELL_LEFS="$(TECH_LEF) $(SC_LEF) $(SLICE_MACRO_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef" \
  CORNER_LIB_FILES="$(SLICE_CORNER_LIBS_$(1)) $(SLICE_MACRO_LIBS) $(LIB_DIR)/fakeregfile_128x64.lib" \
  SLICE_DESIGN=hiz_slice TOP_DESIGN=hiz_top \
  SLICE_NETLIST=$(BUILD)/hiz_slice/final.v TOP_NETLIST=$(BUILD)/hiz_top/final.v \
  SLICE_SPEF=$(BUILD)/hiz_slice/views/hiz_slice_$(1).spef TOP_SPEF=$(OWN)/hiz_top.spef \
  MODE_SDC=constraints/hiz_top/$(2).sdc EXTRA_SDC=constraints/hiz_slice/variation.sdc

# Settling of scan_en across both levels at the slow corner
# The integration notes give the tester one scan clock period (10 ns) between a change of scan_en, with both clocks
# stopped, and the next edge of either clock.
SCAN_EN_SETTLE_PS = 10000
scan_en_settle = $(call flat_env,slow,scan_shift) SCAN_EN_SETTLE_PS=$(1) $(PNR_RUN) scripts/scan_en_settle.tcl

.PHONY: scan-en-settle test-scan-en-settle
scan-en-settle: $(OWN)/hiz_top.spef
	@mkdir -p $(OWN)
	@$(call scan_en_settle,$(SCAN_EN_SETTLE_PS)) > $(OWN)/scan_en_settle.log 2>&1; status=$$?; \
	grep '^scan-en' $(OWN)/scan_en_settle.log; echo "own checks: scan_en_settle exit $$status"; exit $$status

# The check must fail when the settling time is shorter than the tree's latest arrival
test-scan-en-settle: $(OWN)/hiz_top.spef
	@mkdir -p $(OWN)
	@$(call scan_en_settle,100) > $(OWN)/test_scan_en_settle.log 2>&1; status=$$?; \
	grep '^scan-en' $(OWN)/test_scan_en_settle.log; \
	if [ $$status -ne 0 ] && grep -q '^scan-en: FAIL, .* is over the settling time of 100.0 ps' $(OWN)/test_scan_en_settle.log; then \
	  echo "test: PASS, the check failed on a settling time of 100 ps"; else echo "test: FAIL"; exit 1; fi
