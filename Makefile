# Sebastopol-HZ build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := ci-slice
.PHONY: synth-slice floorplan-slice place-slice eqcheck-slice early-slice check-floorplan-slice \
  cts-slice route-slice finish-slice views-slice \
  test-check-floorplan-slice ci-slice picture-slice model clean ci ci-steps function-slice function-top function-eco signoff-eco signoff-tops ci-top reset-x test-reset-x signoff signoff-slice signoff-top

empty :=
space := $(empty) $(empty)
comma := ,

# Top layout that the own checks, the netlist simulations and the hand-off read
# TOP_FINAL=hiz_top_eco points them at the release 1.1 ECO of the top.
TOP_FINAL ?= hiz_top
level_dir = $(BUILD)/$(if $(filter hiz_top,$(1)),$(TOP_FINAL),$(1))

include tools/tools.mk
-include mk/eco_goals.mk
-include mk/handoff.mk
-include flow/hiz_top/block.mk
-include mk/own_checks.mk
-include mk/macro_spacing.mk
-include mk/upf.mk
-include mk/timing_report.mk
-include mk/unit_sizes.mk
-include mk/bench_seeds.mk
-include mk/eco.mk
-include mk/formal.mk

# Build folder
# A clean clone has no build/ link to the cache, so it gets a plain folder.
BUILD := build
$(shell [ -e $(BUILD) ] || mkdir -p $(BUILD))

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS := R L SL
export PLATFORM_DIR
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export LIB_FILES := $(foreach vt,$(VT_FLAVORS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

# Fast and typical corners, for repair and the timing views
# The bank has a typical view alone, which every corner reads.
corner_libs = $(foreach vt,$(VT_FLAVORS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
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

# Run a stage only when the hash of its command and inputs has changed
# $(1) stamp file, $(2) input files, $(3) command
define stage
	@mkdir -p $(dir $(1))
	@sum=$$( { echo '$(strip $(3))'; cat $(2); } | sha256sum | cut -d' ' -f1 ); \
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

# Slice partition
SLICE := $(BUILD)/hiz_slice
SLICE_RTL ?= $(sort $(wildcard rtl/slice/*.sv rtl/lib/*.sv))
SLICE_SDC ?= constraints/hiz_slice/func_on.sdc
SLICE_SDC_FILES := $(wildcard $(dir $(SLICE_SDC))*.sdc) $(SLICE_SDC)
SLICE_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SLICE_MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib
SLICE_FLOW := $(wildcard flow/lib/*.tcl) flow/hiz_slice/setup.tcl

# Slice settings by stage
SLICE_DESIGN = DESIGN_NAME=hiz_slice SDC_FILE=$(SLICE_SDC) \
  ADDITIONAL_LEFS="$(SLICE_MACRO_LEFS)" ADDITIONAL_LIBS="$(SLICE_MACRO_LIBS)"
SLICE_FLOORPLAN = CORE_UTILIZATION=54 MACRO_HALO=2.16 TAP_DISTANCE=25 \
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
	  flow/hiz_slice/floorplan.tcl flow/hiz_slice/scan.tcl flow/hiz_slice/pdn.tcl, \
	  env $(SLICE_DESIGN) $(SLICE_FLOORPLAN) RESULTS_DIR=$(SLICE) NETLIST=$(SLICE)/synth/synth.v \
	  $(PNR_RUN) flow/hiz_slice/floorplan.tcl > $(SLICE)/floorplan.log 2>&1)

place-slice: floorplan-slice
	$(call stage,$(SLICE)/place.stamp,$(SLICE)/floorplan.odb $(SLICE_SDC_FILES) $(SLICE_FLOW) \
	  flow/hiz_slice/place.tcl, \
	  env $(SLICE_ENV) RESULTS_DIR=$(SLICE) ODB_FILE=$(SLICE)/floorplan.odb \
	  $(PNR_RUN) flow/hiz_slice/place.tcl > $(SLICE)/place.log 2>&1)

eqcheck-slice: place-slice
	$(call stage,$(SLICE)/equiv.stamp,$(SLICE)/place.v $(SLICE_RTL) $(EQUIV_FILES), \
	  $(MAKE) --no-print-directory equiv-slice-run)

.PHONY: equiv-slice-run
equiv-slice-run:
	$(call equiv_run,$(SLICE)/equiv,hiz_slice,$(SLICE_RTL),$(SLICE)/place.v,\
	  $(LIB_FILES) $(SLICE_MACRO_LIBS),$(SLICE)/synth/hints)

early-slice: place-slice
	signoff run signoff/hiz_slice.toml -j $(NUM_CORES) --early $(SLICE)/place.def \
	  --out $(BUILD)/signoff/early_hiz_slice

cts-slice: place-slice
	$(call stage,$(SLICE)/cts.stamp,$(SLICE)/place.odb $(SLICE_SDC_FILES) $(SLICE_FLOW) \
	  flow/hiz_slice/clock.tcl, \
	  env $(SLICE_ENV) $(SLICE_CTS) RESULTS_DIR=$(SLICE) ODB_FILE=$(SLICE)/place.odb \
	  $(PNR_RUN) flow/hiz_slice/clock.tcl > $(SLICE)/cts.log 2>&1)

route-slice: cts-slice
	$(call stage,$(SLICE)/route.stamp,$(SLICE)/cts.odb $(SLICE_SDC_FILES) $(SLICE_FLOW) \
	  flow/hiz_slice/route.tcl, \
	  env $(SLICE_ENV) $(SLICE_CTS) $(SLICE_ROUTE) RESULTS_DIR=$(SLICE) ODB_FILE=$(SLICE)/cts.odb \
	  $(PNR_RUN) flow/hiz_slice/route.tcl > $(SLICE)/route.log 2>&1)

finish-slice: route-slice
	$(call stage,$(SLICE)/final.stamp,$(SLICE)/route.odb $(SLICE_SDC_FILES) $(SLICE_FLOW) \
	  flow/hiz_slice/finish.tcl, \
	  env $(SLICE_ENV) $(SLICE_FINISH) RESULTS_DIR=$(SLICE) ODB_FILE=$(SLICE)/route.odb \
	  $(PNR_RUN) flow/hiz_slice/finish.tcl > $(SLICE)/final.log 2>&1)

# Each corner's view is written in a session of its own
SLICE_CORNERS := slow typical fast
SLICE_CORNER_LIBS_slow = $(LIB_FILES)
SLICE_CORNER_LIBS_typical = $(TYPICAL_LIB_FILES)
SLICE_CORNER_LIBS_fast = $(FAST_LIB_FILES)
views-slice: finish-slice
	$(call stage,$(SLICE)/views.stamp,$(SLICE)/final.odb $(SLICE_SDC_FILES) flow/hiz_slice/views.tcl flow/lib/views.tcl, \
	  $(foreach corner,$(SLICE_CORNERS),env $(SLICE_DESIGN) RESULTS_DIR=$(SLICE) ODB_FILE=$(SLICE)/final.odb \
	    CORNER=$(corner) CORNER_LIB_FILES="$(SLICE_CORNER_LIBS_$(corner))" \
	    VIEWS_SDC=constraints/hiz_slice/views.sdc \
	    $(PNR_RUN) flow/hiz_slice/views.tcl > $(SLICE)/views_$(corner).log 2>&1 &&) true)

check-floorplan-slice: place-slice
	env $(SLICE_ENV) DEF_FILE=$(SLICE)/place.def LIMITS_FILE=signoff/hiz_slice.limits.toml \
	  $(PNR_RUN) scripts/check_floorplan.tcl

# The check must fail on each fault that the case puts in
CHECK_FAULTS := "pins away from the centre" "overlaps" "keep-out" "not on the south edge" "chain 2 breaks" "limit is M6"
test-check-floorplan-slice: place-slice
	@echo "test: check on tests/cases/check_floorplan_faults.tcl"
	@env $(SLICE_ENV) DEF_FILE=$(SLICE)/place.def LIMITS_FILE=signoff/hiz_slice.limits.toml \
	  CHECK_CASE=tests/cases/check_floorplan_faults.tcl \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(SLICE)/check_faults.log 2>&1; \
	status=$$?; grep -E '^(case|FAULT|check: FAIL)' $(SLICE)/check_faults.log; \
	missing=0; for fault in $(CHECK_FAULTS); do \
	  grep -q "FAULT:.*$$fault" $(SLICE)/check_faults.log || { echo "test: no fault for $$fault"; missing=1; }; \
	done; \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then echo "test: PASS, the check failed on every fault"; \
	else echo "test: FAIL, exit $$status"; exit 1; fi

ci-slice: place-slice eqcheck-slice early-slice check-floorplan-slice test-check-floorplan-slice

picture-slice: place-slice
	mkdir -p doc/images
	env $(SLICE_ENV) DEF_FILE=$(SLICE)/place.def IMAGE_FILE=$(CURDIR)/doc/images/hiz_slice_placed.png \
	  $(VIEWER) scripts/picture.tcl

model:
	model/run.sh

# Function checks of both levels: bench on the RTL, coverage and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function-slice:
	signoff run signoff/hiz_slice.toml -j $(NUM_CORES) --only $(FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/function_hiz_slice

function-top:
	signoff run signoff/hiz_top.toml -j $(NUM_CORES) --only $(FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/function_hiz_top

function-eco: eco-source
	signoff run signoff/hiz_top_eco.toml -j $(NUM_CORES) --only $(FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff/function_hiz_top_eco

ci-top: early-top check-floorplan-top test-check-floorplan-top

# Four-state reset check of the RTL, and its fault case with an unknown input
XPROP := $(BUILD)/xprop
$(XPROP)/files.f: design.json $(wildcard macros/*.sv) tests/xprop/hiz_reset_x_tb.sv
	mkdir -p $(XPROP)
	{ python3 -c "import json; print('\\n'.join(json.load(open('design.json'))['files']))"; \
	  ls macros/*.sv; echo tests/xprop/hiz_reset_x_tb.sv; } > $@

reset-x: $(XPROP)/files.f
	$(call sim_run,hiz_reset_x_tb,$<,) > $(XPROP)/reset_x.log 2>&1; status=$$?; \
	grep '^reset-x' $(XPROP)/reset_x.log; grep -q '^reset-x: PASS' $(XPROP)/reset_x.log && [ $$status -eq 0 ]

test-reset-x: $(XPROP)/files.f
	@$(call sim_run,hiz_reset_x_tb,$<,+inject_x) > $(XPROP)/reset_x_fault.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^reset-x: FAIL' $(XPROP)/reset_x_fault.log; then \
	  echo "test: PASS, the reset check failed on an unknown input"; \
	else echo "test: FAIL, the reset check passed an unknown input"; exit 1; fi

# Continuous integration
CI_STEPS := check-tools function-slice function-top function-eco reset-x test-reset-x ci-slice ci-top
ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

# Sign-off of both levels from a clean checkout: every level to GDS, the sign-off command on each,
# then the project's own checks; every step and every check within a step runs, and the target fails if any failed
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
# Release 1.1 signs off the top of release 1.0 and its ECO side by side, and the own checks, the netlist
# simulations and the hand-off then read the changed top (TOP_FINAL=hiz_top_eco). The seed sweep and the
# longest drains run on the patched RTL.
SIGNOFF_STEPS := signoff-slice signoff-tops timing-summary test-timing-summary reset-x own-checks test-own-checks \
  netlist-sims bench-seeds-eco bench-drain-stream check-handoff test-check-handoff
SIGNOFF_TOP_FINAL = hiz_top_eco
SIGNOFF_ARGS ?=
signoff-slice: views-slice
	signoff run signoff/hiz_slice.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

signoff-top: finish-top
	signoff run signoff/hiz_top.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

signoff-eco: finish-eco synth-eco views-eco
	signoff run signoff/hiz_top_eco.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

# Both tops are built first, and their sign-offs then run at once with SIGNOFF_TOP_CORES threads each.
SIGNOFF_TOP_CORES ?= 7
signoff-tops: finish-top finish-eco synth-eco views-eco
	@$(MAKE) --no-print-directory -k -j 2 signoff-top signoff-eco NUM_CORES=$(SIGNOFF_TOP_CORES)

signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: step $$step"; \
	  $(MAKE) -k --no-print-directory $$step TOP_FINAL=$(SIGNOFF_TOP_FINAL) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every step passed"

CLEAN_DIRS += $(SLICE)
clean:
	rm -rf $(CLEAN_DIRS)

# Netlist simulations
-include mk/netlist_sims.mk
