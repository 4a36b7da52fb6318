# Sebastopol-HZ build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := ci
.PHONY: synth-slice floorplan-slice place-slice equiv-slice early-slice check-floorplan-slice \
  cts-slice route-slice finish-slice views-slice test-check-floorplan-slice ci-slice picture-slice \
  function-slice function-top ci-top reset-x test-reset-x signoff signoff-slice signoff-top clean ci ci-steps

empty :=
space := $(empty) $(empty)
comma := ,

# Speed grade and build folder
# GRADE is the core clock's frequency in MHz, and its period is the one setting that differs between grades.
# Each grade builds in a folder of its own. The constraints read the period from CORE_PERIOD_PS.
GRADES = 1060 1150
export GRADE ?= 1060
CORE_PERIOD_PS_1060 = 943.3
CORE_PERIOD_PS_1150 = 869.6
export CORE_PERIOD_PS := $(CORE_PERIOD_PS_$(GRADE))
$(if $(CORE_PERIOD_PS),,$(error GRADE=$(GRADE) is not one of $(GRADES)))
BENCH_PERIOD_NS := $(shell python3 -c "print(round($(CORE_PERIOD_PS) / 1000, 4))")
BUILD := build/$(GRADE)
$(shell [ -e $(BUILD) ] || mkdir -p $(BUILD))
level_dir = $(BUILD)/$(1)
SLICE_SIGNOFF = signoff/hiz_slice-$(GRADE).toml
TOP_SIGNOFF = signoff/hiz_top-$(GRADE).toml

include tools/tools.mk

# Kit
FLOW_HOME ?= /opt/orfs/flow
# A Python with the klayout module, for the GDS merge at the end of each level and the macro spacing check
export PYTHON_EXE ?= /opt/eda/bin/python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS := R L SL
export PLATFORM_DIR
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs = $(foreach vt,$(VT_FLAVORS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export LIB_FILES := $(call corner_libs,SS)
export FAST_LIB_FILES := $(call corner_libs,FF)
export TYPICAL_LIB_FILES := $(call corner_libs,TT)

export PLACE_SITE := asap7sc7p5t
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export MIN_BUF_CELL := BUFx2_ASAP7_75t_R
export NUM_CORES ?= 8

# DFFHQx4 has no scan twin, so every flop comes out as DFFHQN and is swapped to SDFH.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Routing
export MIN_ROUTING_LAYER := M2
export MIN_CLK_ROUTING_LAYER := M4
export IO_HOR_LAYER := M4
export IO_VER_LAYER := M5

# Run a stage only when the hash of its command, the grade's period and its inputs has changed
# $(1) stamp file, $(2) input files, $(3) command
define stage
	@mkdir -p $(dir $(1))
	@sum=$$( { echo '$(strip $(3))'; echo 'CORE_PERIOD_PS=$(CORE_PERIOD_PS)'; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
	  echo "$(notdir $(basename $(1))): up to date"; \
	else \
	  rm -f $(1); \
	  echo "$(notdir $(basename $(1))): running"; \
	  start=$$(date +%s); \
	  $(3) && echo "$$sum" > $(1) && \
	  echo "$(notdir $(basename $(1))): done in $$(( $$(date +%s) - start )) s"; \
	fi; [ -f $(1) ]
endef

# Flow scripts
flow_script = flow/$(1)/$(2)

# Slice partition
SLICE := $(BUILD)/hiz_slice
SLICE_RTL := $(sort $(wildcard rtl/slice/*.sv rtl/lib/*.sv))
SLICE_SDC := constraints/hiz_slice/func_on.sdc
SLICE_SDC_FILES := $(wildcard constraints/hiz_slice/*.sdc)
SLICE_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SLICE_MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib
SLICE_FLOW := $(wildcard flow/lib/*.tcl) $(call flow_script,hiz_slice,setup.tcl)
slice_script = $(call flow_script,hiz_slice,$(1))

# Slice settings by stage
SLICE_DESIGN = DESIGN_NAME=hiz_slice SDC_FILE=$(SLICE_SDC) \
  ADDITIONAL_LEFS="$(SLICE_MACRO_LEFS)" ADDITIONAL_LIBS="$(SLICE_MACRO_LIBS)"

# Size the slice for 54% utilization on its final layout
# The floorplan sizes the core from the synthesized cells and the banks. Taps, port buffers, placement repair,
# the clock tree and the bank clock gates then add about 3.8% of that area (the first slice with bank clock gates reached 56.1%),
# so the core is sized at 52% of the synthesized area. The checks hold the layout to 54%.
SLICE_UTILIZATION = 54
SLICE_SIZING_UTILIZATION = 52
SLICE_FLOORPLAN = CORE_UTILIZATION=$(SLICE_SIZING_UTILIZATION) MACRO_HALO=2.16 TAP_DISTANCE=25 \
  MAX_ROUTING_LAYER=M6 SUPPLY_PIN_LAYER=M6
SLICE_PLACE = PLACE_DENSITY=0.6 SCAN_CHAINS=6
SLICE_ENV = $(SLICE_DESIGN) $(SLICE_FLOORPLAN) $(SLICE_PLACE)
SLICE_CTS = CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_L \
  CTS_BUFFERS="BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
  CTS_ARGS="$(PNR_CTS_ARGS)" SETUP_SLACK_MARGIN=0 HOLD_SLACK_MARGIN=15
SLICE_ROUTE = GRT_ADJUST_M2=0.3 GRT_ADJUST_M3=0.3 GRT_ADJUST_UPPER=0.2 ROUTE_SETUP_FLOOR=-15 \
  FILL_CELLS="$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(foreach vt,$(VT_FLAVORS),$(cell)_ASAP7_75t_$(vt)))"
SLICE_FINISH = KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_KEEP_ABSTRACT='fakeram_.*' \
  GDS_FILES="$(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)"

synth-slice:
	$(call stage,$(SLICE)/synth.stamp,$(SLICE_RTL) $(SLICE_SDC_FILES) tools/synth.tcl, \
	  env $(SLICE_DESIGN) $(SYNTH_ENV) RESULTS_DIR=$(SLICE)/synth REPORTS_DIR=$(SLICE)/reports \
	  VERILOG_FILES="$(SLICE_RTL)" MACRO_LIB_FILES="$(SLICE_MACRO_LIBS)" \
	  $(SYNTH_RUN) > $(SLICE)/synth.log 2>&1)

floorplan-slice: synth-slice
	$(call stage,$(SLICE)/floorplan.stamp,$(SLICE)/synth/synth.v $(SLICE_SDC_FILES) $(SLICE_FLOW) \
	  $(call slice_script,floorplan.tcl) $(call slice_script,scan.tcl) $(call slice_script,pdn.tcl), \
	  env $(SLICE_DESIGN) $(SLICE_FLOORPLAN) RESULTS_DIR=$(SLICE) NETLIST=$(SLICE)/synth/synth.v \
	  $(PNR_RUN) $(call slice_script,floorplan.tcl) > $(SLICE)/floorplan.log 2>&1)

place-slice: floorplan-slice
	$(call stage,$(SLICE)/place.stamp,$(SLICE)/floorplan.odb $(SLICE_SDC_FILES) $(SLICE_FLOW) \
	  $(call slice_script,place.tcl), \
	  env $(SLICE_ENV) RESULTS_DIR=$(SLICE) ODB_FILE=$(SLICE)/floorplan.odb \
	  $(PNR_RUN) $(call slice_script,place.tcl) > $(SLICE)/place.log 2>&1)

equiv-slice: place-slice
	$(call stage,$(SLICE)/equiv.stamp,$(SLICE)/place.v $(SLICE_RTL) $(EQUIV_FILES), \
	  $(MAKE) --no-print-directory equiv-slice-run)

.PHONY: equiv-slice-run
equiv-slice-run:
	$(call equiv_run,$(SLICE)/equiv,hiz_slice,$(SLICE_RTL),$(SLICE)/place.v,\
	  $(LIB_FILES) $(SLICE_MACRO_LIBS),$(SLICE)/synth/hints)

early-slice: place-slice
	signoff run $(SLICE_SIGNOFF) -j $(NUM_CORES) --early $(SLICE)/place.def \
	  --out $(BUILD)/signoff/early_hiz_slice

cts-slice: place-slice
	$(call stage,$(SLICE)/cts.stamp,$(SLICE)/place.odb $(SLICE_SDC_FILES) $(SLICE_FLOW) \
	  $(call slice_script,clock.tcl), \
	  env $(SLICE_ENV) $(SLICE_CTS) RESULTS_DIR=$(SLICE) ODB_FILE=$(SLICE)/place.odb \
	  $(PNR_RUN) $(call slice_script,clock.tcl) > $(SLICE)/cts.log 2>&1)

route-slice: cts-slice
	$(call stage,$(SLICE)/route.stamp,$(SLICE)/cts.odb $(SLICE_SDC_FILES) $(SLICE_FLOW) \
	  $(call slice_script,route.tcl), \
	  env $(SLICE_ENV) $(SLICE_CTS) $(SLICE_ROUTE) RESULTS_DIR=$(SLICE) ODB_FILE=$(SLICE)/cts.odb \
	  $(PNR_RUN) $(call slice_script,route.tcl) > $(SLICE)/route.log 2>&1)

finish-slice: route-slice
	$(call stage,$(SLICE)/final.stamp,$(SLICE)/route.odb $(SLICE_SDC_FILES) $(SLICE_FLOW) \
	  $(call slice_script,finish.tcl), \
	  env $(SLICE_ENV) $(SLICE_FINISH) RESULTS_DIR=$(SLICE) ODB_FILE=$(SLICE)/route.odb \
	  $(PNR_RUN) $(call slice_script,finish.tcl) > $(SLICE)/final.log 2>&1)

# Each corner's view is written in a session of its own
SLICE_CORNERS := slow typical fast
SLICE_CORNER_LIBS_slow = $(LIB_FILES)
SLICE_CORNER_LIBS_typical = $(TYPICAL_LIB_FILES)
SLICE_CORNER_LIBS_fast = $(FAST_LIB_FILES)
views-slice: finish-slice
	$(call stage,$(SLICE)/views.stamp,$(SLICE)/final.odb $(SLICE_SDC_FILES) $(call slice_script,views.tcl) \
	  flow/lib/views.tcl, \
	  $(foreach corner,$(SLICE_CORNERS),env $(SLICE_DESIGN) RESULTS_DIR=$(SLICE) ODB_FILE=$(SLICE)/final.odb \
	    CORNER=$(corner) CORNER_LIB_FILES="$(SLICE_CORNER_LIBS_$(corner))" \
	    VIEWS_SDC=constraints/hiz_slice/views.sdc \
	    $(PNR_RUN) $(call slice_script,views.tcl) > $(SLICE)/views_$(corner).log 2>&1 &&) true)

check-floorplan-slice: place-slice
	env $(SLICE_ENV) CORE_UTILIZATION=$(SLICE_UTILIZATION) DEF_FILE=$(SLICE)/place.def LIMITS_FILE=signoff/hiz_slice.limits.toml \
	  $(PNR_RUN) scripts/check_floorplan.tcl

# The check must fail on each fault that the case puts in
CHECK_FAULTS := "pins away from the centre" "overlaps" "keep-out" "not on the south edge" "chain 2 breaks" "limit is M6"
test-check-floorplan-slice: place-slice
	@echo "test: check on tests/cases/check_floorplan_faults.tcl"
	@env $(SLICE_ENV) CORE_UTILIZATION=$(SLICE_UTILIZATION) DEF_FILE=$(SLICE)/place.def \
	  LIMITS_FILE=signoff/hiz_slice.limits.toml CHECK_CASE=tests/cases/check_floorplan_faults.tcl \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(SLICE)/check_faults.log 2>&1; \
	status=$$?; grep -E '^(case|FAULT|check: FAIL)' $(SLICE)/check_faults.log; \
	missing=0; for fault in $(CHECK_FAULTS); do \
	  grep -q "FAULT:.*$$fault" $(SLICE)/check_faults.log || { echo "test: no fault for $$fault"; missing=1; }; \
	done; \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then echo "test: PASS, the check failed on every fault"; \
	else echo "test: FAIL, exit $$status"; exit 1; fi

ci-slice: place-slice equiv-slice early-slice check-floorplan-slice test-check-floorplan-slice

picture-slice: place-slice
	mkdir -p doc/images
	env $(SLICE_ENV) DEF_FILE=$(SLICE)/place.def IMAGE_FILE=$(CURDIR)/doc/images/hiz_slice_placed.png \
	  $(VIEWER) scripts/picture.tcl

# Top level
# The hand-off's file must be read first, since it chooses the slice views for its goals.
include mk/handoff.mk
include mk/outline.mk
include mk/top.mk

# Own checks, reports and proofs of the final layouts
include mk/own_checks.mk
include mk/flat_timing.mk
include mk/views_check.mk
include mk/macro_spacing.mk
include mk/upf.mk
include mk/timing_report.mk
include mk/netlist_sims.mk
include mk/unit_sizes.mk
include mk/formal.mk
include mk/formal_links.mk
include mk/bench_gating.mk
include mk/bench_bank_watch.mk
include mk/bench_power_reset.mk
include mk/inserted_cells.mk
include mk/power_breakdown.mk

# Every proof and every fault run side by side, for the release run
# Each task is one single-threaded process: at most FORMAL_RELEASE_JOBS proof sets run at once, each with three
# tasks at a time.
.PHONY: formal test-formal formal-release
formal: formal-proofs formal-links
test-formal: test-formal-proofs test-formal-links
FORMAL_RELEASE_JOBS ?= 4
formal-release:
	@$(MAKE) --no-print-directory -O -j $(FORMAL_RELEASE_JOBS) formal test-formal FORMAL_JOBS=3 FORMAL_LINKS_JOBS=3

# Seed sweep and the longest drains on the RTL
include mk/bench_seeds.mk

# Function checks of both levels: bench on the RTL, coverage and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function-slice: grade-designs
	signoff run $(SLICE_SIGNOFF) -j $(NUM_CORES) --only $(FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/function_hiz_slice

function-top: grade-designs
	signoff run $(TOP_SIGNOFF) -j $(NUM_CORES) --only $(FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/function_hiz_top

ci-top: early-top check-floorplan-top test-check-floorplan-top bumps-top test-bumps-top

# Four-state reset check of the RTL, and its fault case with an unknown input
XPROP := $(BUILD)/xprop
$(XPROP)/files.f: designs/hiz_top.json $(wildcard macros/*.sv) tests/xprop/hiz_reset_x_tb.sv
	mkdir -p $(XPROP)
	{ python3 -c "import json; print('\\n'.join(json.load(open('designs/hiz_top.json'))['files']))"; \
	  ls macros/*.sv; echo tests/xprop/hiz_reset_x_tb.sv; } > $@

reset-x: $(XPROP)/files.f
	$(call sim_run,hiz_reset_x_tb,$(XPROP)/files.f,) > $(XPROP)/reset_x.log 2>&1; status=$$?; \
	grep '^reset-x' $(XPROP)/reset_x.log; grep -q '^reset-x: PASS' $(XPROP)/reset_x.log && [ $$status -eq 0 ]

test-reset-x: $(XPROP)/files.f
	@$(call sim_run,hiz_reset_x_tb,$(XPROP)/files.f,+inject_x) > $(XPROP)/reset_x_fault.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^reset-x: FAIL' $(XPROP)/reset_x_fault.log; then \
	  echo "test: PASS, the reset check failed on an unknown input"; \
	else echo "test: FAIL, the reset check passed an unknown input"; exit 1; fi

# Continuous integration
CI_STEPS := check-tools check-grade-configs test-check-grade-configs function-slice function-top reset-x test-reset-x \
  bench-power-reset test-bench-power-reset ci-slice ci-top ci-1150
ci: $(CI_STEPS)

# The same layout steps at the 1.15 GHz grade, in its own build folder
# The function checks are left out there, since both grades run the same RTL and benches.
ci-1150:
	$(MAKE) --no-print-directory grade-designs ci-slice ci-top GRADE=1150

ci-steps:
	@echo $(CI_STEPS)

# Sign-off of both levels from a clean checkout: every level to GDS, the sign-off command on each,
# then the project's own checks; every step and every check within a step runs, and the target fails if any failed
# SIGNOFF_ARGS=--record renews the grade's rows of runs/signoff.csv from the run. The hand-off is built first,
# from the same layouts, so that its manifest names the commit before the record changes the tree.
SIGNOFF_STEPS := check-handoff test-check-handoff check-outline test-check-outline signoff-slice signoff-top test-bumps-top \
  timing-summary test-timing-summary reset-x test-reset-x own-checks test-own-checks netlist-sims bench-seeds \
  bench-drain-stream bench-gating test-bench-gating bench-bank-watch test-bench-bank-watch bench-power-reset \
  test-bench-power-reset bench-links \
  test-bench-links inserted-cells test-inserted-cells test-inserted-goals power-breakdown formal-release
SIGNOFF_ARGS ?=
signoff-slice: views-slice grade-designs
	signoff run $(SLICE_SIGNOFF) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/hiz_slice

signoff-top: finish-top views-top grade-designs
	signoff run $(TOP_SIGNOFF) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/hiz_top

signoff-grade:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "signoff $(GRADE): step $$step"; \
	  $(MAKE) -k --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff $(GRADE): failed:$$failed"; exit 1; fi; \
	echo "signoff $(GRADE): every step passed"

# Both grades side by side, each with NUM_CORES threads and a log of its own, then the hand-off of both
# The layouts of each grade repeat exactly at a fixed thread count, whatever runs beside them.
.PHONY: signoff-grade signoff-grades ci-1150
signoff:
	@$(MAKE) --no-print-directory -k check-grade-configs test-check-grade-configs; status=$$?; \
	$(MAKE) --no-print-directory signoff-grades || status=1; \
	$(MAKE) --no-print-directory -k check-handoff-release test-check-handoff-release || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: both grades and the hand-off passed"; \
	else echo "signoff: FAIL"; fi; exit $$status

signoff-grades:
	@mkdir -p build
	@status=0; for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory signoff-grade GRADE=$$grade > build/signoff_$$grade.log 2>&1 & \
	done; for grade in $(GRADES); do wait -n || status=1; done; \
	for grade in $(GRADES); do grep -E '^signoff [0-9]+: (step|failed|every)|^SIGNOFF' build/signoff_$$grade.log; done; \
	exit $$status

# Cells added by the layout flow, against the goals of each class
inserted-cells test-inserted-cells test-inserted-goals before-repair-top before-repair-slice place-buffers-top port-gates-top: BUILD_DIR = $(BUILD)
inserted-cells: INSERTED_CELLS_GOALS = --goals signoff/inserted_cells_goals-$(GRADE).tsv

# The goals must fail the census on a table of goals that the layouts cannot meet and on a class of no name
.PHONY: test-inserted-goals
test-inserted-goals:
	@mkdir -p $(BUILD)/inserted_cells/test
	@echo "test: inserted cells against tests/cases/inserted_cells_goals_faults.tsv"
	@status=0; for level in hiz_slice hiz_top; do \
	  stages="floorplan place cts route final"; [ $$level = hiz_top ] && stages="floorplan place cts global_route route final"; \
	  $(inserted_cells_run) --level $$level --stages $$stages \
	    --build $(BUILD) --out $(BUILD)/inserted_cells/test --goals tests/cases/inserted_cells_goals_faults.tsv \
	    > $(BUILD)/inserted_cells/test/goals_$$level.log 2>&1 && status=1; \
	done; grep -h 'FAULT' $(BUILD)/inserted_cells/test/goals_*.log; \
	if [ $$status -eq 0 ] && grep -q 'hold repair, over its goal of 100' $(BUILD)/inserted_cells/test/goals_hiz_top.log \
	  && grep -q 'names no class' $(BUILD)/inserted_cells/test/goals_hiz_slice.log; then \
	  echo "test: PASS, the census failed on the goals it cannot meet"; else echo "test: FAIL"; exit 1; fi

clean:
	rm -rf $(BUILD)

include mk/releases.mk
include mk/grades.mk
include mk/handoff_release.mk
include mk/picture.mk
