# Top level

.PHONY: views-slice-early synth-top floorplan-top place-top early-top check-floorplan-top \
  bumps-top test-bumps-top cts-top route-top hold-eco-top finish-top \
  test-check-floorplan-top picture-top picture-top-final views-top

TOP = $(BUILD)/hiz_top
TOP_RTL = $(sort $(wildcard rtl/top/*.sv rtl/lib/*.sv))
TOP_SDC = constraints/hiz_top/func_on.sdc
TOP_SDC_FILES = $(wildcard constraints/hiz_top/*.sdc)
TOP_FLOW = $(wildcard flow/lib/*.tcl) $(call top_script,setup.tcl)
top_script = $(call flow_script,hiz_top,$(1))

# Slice views
# Until the slice flow writes its own views, the top reads an abstract and a
# slow timing view cut from the slice floorplan. SLICE_VIEWS=final reads the
# routed slice's abstract and its view of each corner instead, which the
# stages from the clock tree on and the sign-off take unless told otherwise.
ifneq ($(filter bumps-top test-bumps-top cts-top route-top hold-eco-top finish-top views-top signoff-top signoff picture-top-final,$(MAKECMDGOALS)),)
SLICE_VIEWS ?= final
endif
SLICE_VIEWS ?= early
ifeq ($(SLICE_VIEWS),final)
SLICE_VIEW_STAGE = views-slice
SLICE_VIEW_LEF = $(BUILD)/hiz_slice/views/hiz_slice.lef
SLICE_VIEW_LIB = $(BUILD)/hiz_slice/views/hiz_slice_slow.lib
SLICE_VIEW_FAST_LIB = $(BUILD)/hiz_slice/views/hiz_slice_fast.lib
else
SLICE_VIEW_STAGE = views-slice-early
SLICE_VIEW_LEF = $(TOP)/early/hiz_slice.lef
SLICE_VIEW_LIB = $(TOP)/early/hiz_slice.lib
SLICE_VIEW_FAST_LIB = $(SLICE_VIEW_LIB)
endif
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SLICE_VIEW_LEF)
TOP_MACRO_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib $(SLICE_VIEW_LIB)

TOP_ENV = DESIGN_NAME=hiz_top SDC_FILE=$(TOP_SDC) RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports \
  ADDITIONAL_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIB_FILES="$(TOP_MACRO_LIBS)" \
  MAX_ROUTING_LAYER=M7 SCAN_CHAINS=10

views-slice-early: floorplan-slice
	$(call stage,$(TOP)/early.stamp,$(SLICE)/floorplan.odb $(SLICE_SDC_FILES) $(TOP_FLOW) \
	  $(call top_script,slice_views.tcl), \
	  env $(TOP_ENV) ADDITIONAL_LEFS="$(SLICE_MACRO_LEFS)" MACRO_LIB_FILES="$(SLICE_MACRO_LIBS)" \
	  ODB_FILE=$(SLICE)/floorplan.odb SLICE_SDC=$(SLICE_SDC) \
	  $(PNR_RUN) $(call top_script,slice_views.tcl) > $(TOP)/early.log 2>&1)

synth-top: $(SLICE_VIEW_STAGE)
	$(call stage,$(TOP)/synth.stamp,$(TOP_RTL) $(TOP_SDC_FILES) tools/synth.tcl $(SLICE_VIEW_LIB), \
	  env $(TOP_ENV) $(SYNTH_ENV) RESULTS_DIR=$(TOP)/synth VERILOG_FILES="$(TOP_RTL)" \
	  $(SYNTH_RUN) > $(TOP)/synth.log 2>&1)

floorplan-top: synth-top
	$(call stage,$(TOP)/floorplan.stamp,$(TOP)/synth/synth.v $(TOP_SDC_FILES) $(TOP_FLOW) $(SLICE_VIEW_LEF) \
	  $(call top_script,floorplan.tcl) $(call top_script,pdn.tcl), \
	  env $(TOP_ENV) NETLIST=$(TOP)/synth/synth.v \
	  $(PNR_RUN) $(call top_script,floorplan.tcl) > $(TOP)/floorplan.log 2>&1)

# Bump map
# The grid step's map with each power bump that reaches no strap of its net moved to the other power net
BUMP_DIR = $(TOP)/bumps
bumps-top: floorplan-top
	$(call stage,$(BUMP_DIR).stamp,$(TOP)/floorplan.odb $(TOP)/bumps.csv $(call top_script,bumps.tcl), \
	  env ODB_FILE=$(TOP)/floorplan.odb BUMP_MAP=$(TOP)/bumps.csv BUMP_DIR=$(BUMP_DIR) BUMP_PAD=16.0 \
	  $(PNR_RUN) $(call top_script,bumps.tcl) > $(TOP)/bumps.log 2>&1)

# The map must fail on a power bump over the notch, which no strap of either power net reaches
test-bumps-top: floorplan-top
	@env ODB_FILE=$(TOP)/floorplan.odb BUMP_MAP=tests/cases/bumps_dead.csv BUMP_DIR=$(BUMP_DIR)-test BUMP_PAD=16.0 \
	  $(PNR_RUN) $(call top_script,bumps.tcl) > $(TOP)/bumps_test.log 2>&1; status=$$?; \
	grep '^bumps:\|feeds no strap' $(TOP)/bumps_test.log | head -5; \
	if [ $$status -ne 0 ] && grep -q 'bump at (300.0, 400.0) um feeds no strap' $(TOP)/bumps_test.log; then \
	  echo "test: PASS, the bump map failed on a bump that feeds nothing"; \
	else echo "test: FAIL, exit $$status"; exit 1; fi

place-top: floorplan-top
	$(call stage,$(TOP)/place.stamp,$(TOP)/floorplan.odb $(TOP_SDC_FILES) $(TOP_FLOW) \
	  $(call top_script,place.tcl) $(call top_script,scan_chains.tcl), \
	  env $(TOP_ENV) ODB_FILE=$(TOP)/floorplan.odb \
	  $(PNR_RUN) $(call top_script,place.tcl) > $(TOP)/place.log 2>&1)

early-top: place-top
	signoff run $(TOP_SIGNOFF) -j $(NUM_CORES) --early $(TOP)/place.def --out $(BUILD)/signoff/early_hiz_top

check-floorplan-top: place-top
	env $(TOP_ENV) DEF_FILE=$(TOP)/place.def LIMITS_FILE=signoff/hiz_top.limits.toml \
	  $(PNR_RUN) $(call top_script,check_floorplan.tcl)

# The check must fail on each fault that the case puts in
TOP_CHECK_FAULTS := "not on the west edge" "on a notch edge" "pins away from its pair" "channel between slices 0 and 1" "keep-out" "chain 4 breaks" "limit is M7"
test-check-floorplan-top: place-top
	@echo "test: top check on tests/cases/check_floorplan_top_faults.tcl"
	@env $(TOP_ENV) DEF_FILE=$(TOP)/place.def LIMITS_FILE=signoff/hiz_top.limits.toml \
	  CHECK_CASE=tests/cases/check_floorplan_top_faults.tcl \
	  $(PNR_RUN) $(call top_script,check_floorplan.tcl) > $(TOP)/check_faults.log 2>&1; \
	status=$$?; grep -E '^(case|FAULT|check: FAIL)' $(TOP)/check_faults.log; \
	missing=0; for fault in $(TOP_CHECK_FAULTS); do \
	  grep -q "FAULT:.*$$fault" $(TOP)/check_faults.log || { echo "test: no fault for $$fault"; missing=1; }; \
	done; \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then echo "test: PASS, the check failed on every fault"; \
	else echo "test: FAIL, exit $$status"; exit 1; fi

picture-top: place-top
	mkdir -p doc/images
	env $(TOP_ENV) PICTURE_DEF=$(TOP)/place.def PICTURE_PNG=$(CURDIR)/doc/images/hiz_top_placed.png \
	  PICTURE_WIDTH=640 $(VIEWER) -gui $(call top_script,picture.tcl)

# Views of the top for the chip, each corner in a session of its own
# The abstract then blocks the L alone, so that the notch stays free in a tool that reads only the LEF.
TOP_VIEW_LIBS_slow = $(LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib $(BUILD)/hiz_slice/views/hiz_slice_slow.lib
TOP_VIEW_LIBS_typical = $(TYPICAL_LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib $(BUILD)/hiz_slice/views/hiz_slice_typical.lib
TOP_VIEW_LIBS_fast = $(FAST_LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib $(BUILD)/hiz_slice/views/hiz_slice_fast.lib
views-top: finish-top
	$(call stage,$(TOP)/views.stamp,$(TOP)/final.odb $(TOP_SDC_FILES) $(call top_script,views.tcl) flow/lib/views.tcl \
	  $(BUILD)/hiz_slice/views/hiz_slice_typical.lib $(TOP)/final.def scripts/lef_outline.py, \
	  $(foreach corner,slow typical fast,env $(TOP_ENV) ODB_FILE=$(TOP)/final.odb CORNER=$(corner) \
	    CORNER_LIB_FILES="$(TOP_VIEW_LIBS_$(corner))" VIEWS_SDC=constraints/hiz_top/views.sdc \
	    $(PNR_RUN) $(call top_script,views.tcl) > $(TOP)/views_$(corner).log 2>&1 &&) \
	  python3 scripts/lef_outline.py $(TOP)/final.def $(TOP)/views/hiz_top.lef)

picture-top-final: finish-top
	mkdir -p doc/images
	env $(TOP_ENV) PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$(CURDIR)/doc/images/hiz_top_final.png \
	  PICTURE_LAYERS="M8 M9" PICTURE_WIDTH=640 $(VIEWER) -gui $(call top_script,picture.tcl)

CLEAN_DIRS += $(TOP)

# Settings by stage after placement
# The port registers are clocked ahead of the mean arrival by this much at the slow corner, within the
# sign-off's window of 5% of the period (47 ps) for registers on port paths.
PORT_CLOCK_LEAD_PS = 35
# From the tree on, every stage repairs and reports at the slow and fast corners.
TOP_CORNERS = FAST_MACRO_LIB_FILES="$(LIB_DIR)/fakeregfile_128x64.lib $(SLICE_VIEW_FAST_LIB)"
TOP_REPAIR = SETUP_SLACK_MARGIN=15 HOLD_SLACK_MARGIN=10
TOP_CTS = CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_L PORT_CLOCK_LEAD_PS=$(PORT_CLOCK_LEAD_PS) \
  CTS_BUFFERS="BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
  CTS_ARGS="$(PNR_CTS_ARGS)"
TOP_ROUTE = GRT_ADJUST_M2=0.2 GRT_ADJUST_M3=0.2 GRT_ADJUST_UPPER=0.1 ROUTE_SETUP_FLOOR=-15 \
  FILL_CELLS="$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(foreach vt,$(VT_FLAVORS),$(cell)_ASAP7_75t_$(vt)))"
TOP_FINISH = KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_KEEP_ABSTRACT='fakeregfile_.*' \
  GDS_FILES="$(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(BUILD)/hiz_slice/final.gds"

cts-top: place-top
	$(call stage,$(TOP)/cts.stamp,$(TOP)/place.odb $(TOP_SDC_FILES) $(TOP_FLOW) $(call top_script,clock.tcl) \
	  $(PNR_HOOK_HOLD_MISSED) \
	  $(SLICE_VIEW_FAST_LIB), \
	  env $(TOP_ENV) $(TOP_CORNERS) $(TOP_REPAIR) $(TOP_CTS) ODB_FILE=$(TOP)/place.odb \
	  $(PNR_RUN) $(call top_script,clock.tcl) > $(TOP)/cts.log 2>&1)

route-top: cts-top
	$(call stage,$(TOP)/route.stamp,$(TOP)/cts.odb $(TOP_SDC_FILES) $(TOP_FLOW) $(call top_script,route.tcl) \
	  $(PNR_HOOK_HOLD_MISSED) \
	  $(SLICE_VIEW_FAST_LIB), \
	  env $(TOP_ENV) $(TOP_CORNERS) $(TOP_REPAIR) $(TOP_ROUTE) ODB_FILE=$(TOP)/cts.odb \
	  $(PNR_RUN) $(call top_script,route.tcl) > $(TOP)/route.log 2>&1)

# Pad the ends that still miss hold on the extracted wires, and route the changed nets again
# Before the padding, hold buffers on paths with under HOLD_TRIM_SETUP ps of setup slack come out where the hold
# slack through them, less their delay, stays HOLD_TRIM_GUARD ps above the margin.
# The sign-off reads hold at the fast corner about 2 ps below the layout's timing (10.2 ps for 12.3 ps on the
# layouts of run signoff_release_7), so the ECO pads to 14 ps to keep 12 ps at sign-off.
HOLD_ECO_MARGIN = 14
HOLD_TRIM_SETUP = 60
HOLD_TRIM_GUARD = 10
hold-eco-top: route-top
	$(call stage,$(TOP)/hold_eco.stamp,$(TOP)/route.odb $(TOP_SDC_FILES) $(TOP_FLOW) $(call top_script,hold_eco.tcl) \
	  $(PNR_HOOK_HOLD_MISSED) $(PNR_HOOK_EXTRACT) $(SLICE_VIEW_FAST_LIB), \
	  env $(TOP_ENV) $(TOP_CORNERS) $(TOP_ROUTE) HOLD_ECO_MARGIN=$(HOLD_ECO_MARGIN) HOLD_TRIM_SETUP=$(HOLD_TRIM_SETUP) \
	    HOLD_TRIM_GUARD=$(HOLD_TRIM_GUARD) ODB_FILE=$(TOP)/route.odb \
	  $(PNR_RUN) $(call top_script,hold_eco.tcl) > $(TOP)/hold_eco.log 2>&1)

finish-top: hold-eco-top bumps-top
	$(call stage,$(TOP)/final.stamp,$(TOP)/hold_eco.odb $(TOP_SDC_FILES) $(TOP_FLOW) $(call top_script,finish.tcl) \
	  $(SLICE_VIEW_FAST_LIB) $(BUILD)/hiz_slice/final.gds, \
	  env $(TOP_ENV) $(TOP_CORNERS) $(TOP_FINISH) ODB_FILE=$(TOP)/hold_eco.odb \
	  $(PNR_RUN) $(call top_script,finish.tcl) > $(TOP)/final.log 2>&1)
