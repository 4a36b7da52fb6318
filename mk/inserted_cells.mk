# Cells inserted by the layout flow

.PHONY: inserted-cells test-inserted-cells before-repair-top before-repair-slice place-buffers-top port-gates-top

# Read the build's settings when the fragment runs alone (make -f mk/inserted_cells.mk)
ifeq ($(origin SLICE_DESIGN),undefined)
include Makefile
endif

BUILD_DIR ?= $(BUILD)
INSERTED_CELLS = $(BUILD_DIR)/inserted_cells
INSERTED_CELLS_LEFS = $(SC_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(BUILD_DIR)/hiz_slice/views/hiz_slice.lef
INSERTED_CELLS_GOALS ?=
inserted_cells_run = python3 scripts/inserted_cells.py --lef $(INSERTED_CELLS_LEFS)

# Count and trace every cell that the flow added after synthesis
inserted-cells:
	@mkdir -p $(INSERTED_CELLS)
	$(inserted_cells_run) --level hiz_slice --stages floorplan place cts route final \
	  --build $(BUILD_DIR) --out $(INSERTED_CELLS) $(INSERTED_CELLS_GOALS)
	$(inserted_cells_run) --level hiz_top --stages floorplan place cts global_route route final \
	  --build $(BUILD_DIR) --out $(INSERTED_CELLS) $(INSERTED_CELLS_GOALS)
	@for level in hiz_top hiz_slice; do [ -d $(BEFORE_REPAIR)/$$level ] || continue; \
	  python3 scripts/before_repair.py --dir $(BEFORE_REPAIR)/$$level --level $$level \
	    --hold-margin $$(sed -n "s/.*HOLD_SLACK_MARGIN=\([0-9.]*\).*/\1/p" $(BEFORE_REPAIR)/$$level/margins) \
	    --setup-margin $$(sed -n "s/.*SETUP_SLACK_MARGIN=\([0-9.]*\).*/\1/p" $(BEFORE_REPAIR)/$$level/margins) \
	    > $(BEFORE_REPAIR)/$$level/summary.log || exit 1; grep -v '^before-repair:  ' $(BEFORE_REPAIR)/$$level/summary.log; done
	@if [ -d $(BEFORE_REPAIR)/hiz_top ]; then python3 scripts/hold_scenes.py --netlist $(BUILD_DIR)/hiz_top/final.v \
	  --lef $(INSERTED_CELLS_LEFS) --margin 10 --out $(INSERTED_CELLS)/hiz_top_hold_scenes.tsv \
	  --stage $(BUILD_DIR)/hiz_top/cts.v $(BEFORE_REPAIR)/hiz_top/cts_call1_hold \
	  --stage $(BUILD_DIR)/hiz_top/global_route.v $(BEFORE_REPAIR)/hiz_top/route_call2_hold; fi

# The census must stop on a cell that it cannot classify
test-inserted-cells:
	@mkdir -p $(INSERTED_CELLS)/test
	@echo "test: inserted cells on tests/cases/inserted_cells_unknown.def"
	@$(inserted_cells_run) --level hiz_top --stages floorplan place cts global_route route final \
	  --build $(BUILD_DIR) --out $(INSERTED_CELLS)/test --final-def tests/cases/inserted_cells_unknown.def \
	  > $(INSERTED_CELLS)/test/unknown.log 2>&1; status=$$?; \
	grep -E '^(FAULT|inserted-cells: FAIL)' $(INSERTED_CELLS)/test/unknown.log; \
	if [ $$status -ne 0 ] && grep -q 'FAULT: .*spare_gate_1' $(INSERTED_CELLS)/test/unknown.log; then \
	  echo "test: PASS, the census refused the unknown cell"; else echo "test: FAIL, exit $$status"; exit 1; fi

# Time each repair stage up to its repair calls
# The stage scripts run unchanged from the level's own databases, and a wrapper writes the paths below the
# repair margin before each repair_timing call and stops before the call named by STOP_AT_CALL.
BEFORE_REPAIR = $(INSERTED_CELLS)/before_repair
BEFORE_REPAIR_CORES = 4
before_repair_top = env DESIGN_NAME=hiz_top SDC_FILE=constraints/hiz_top/func_on.sdc \
  ADDITIONAL_LEFS="$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(BUILD_DIR)/hiz_slice/views/hiz_slice.lef" \
  MACRO_LIB_FILES="$(LIB_DIR)/fakeregfile_128x64.lib $(BUILD_DIR)/hiz_slice/views/hiz_slice_slow.lib" \
  FAST_MACRO_LIB_FILES="$(LIB_DIR)/fakeregfile_128x64.lib $(BUILD_DIR)/hiz_slice/views/hiz_slice_fast.lib" \
  MAX_ROUTING_LAYER=M7 SCAN_CHAINS=10 $(TOP_REPAIR) $(TOP_CTS) $(TOP_ROUTE) NUM_CORES=$(BEFORE_REPAIR_CORES) \
  BEFORE_REPAIR_DIR=$(BEFORE_REPAIR)/hiz_top
before_repair_slice = env $(SLICE_ENV) $(SLICE_CTS) $(SLICE_ROUTE) NUM_CORES=$(BEFORE_REPAIR_CORES) \
  BEFORE_REPAIR_DIR=$(BEFORE_REPAIR)/hiz_slice

before-repair-top:
	@mkdir -p $(BEFORE_REPAIR)/hiz_top/cts $(BEFORE_REPAIR)/hiz_top/route
	@echo "$(TOP_REPAIR)" > $(BEFORE_REPAIR)/hiz_top/margins
	$(before_repair_top) RESULTS_DIR=$(BEFORE_REPAIR)/hiz_top/cts REPORTS_DIR=$(BEFORE_REPAIR)/hiz_top/cts \
	  ODB_FILE=$(BUILD_DIR)/hiz_top/place.odb STAGE_SCRIPT=flow/hiz_top/clock.tcl STAGE_NAME=cts STOP_AT_CALL=2 \
	  $(PNR_RUN) scripts/before_repair.tcl > $(BEFORE_REPAIR)/hiz_top/cts.log 2>&1
	$(before_repair_top) RESULTS_DIR=$(BEFORE_REPAIR)/hiz_top/route REPORTS_DIR=$(BEFORE_REPAIR)/hiz_top/route \
	  ODB_FILE=$(BUILD_DIR)/hiz_top/cts.odb STAGE_SCRIPT=flow/hiz_top/route.tcl STAGE_NAME=route STOP_AT_CALL=2 \
	  $(PNR_RUN) scripts/before_repair.tcl > $(BEFORE_REPAIR)/hiz_top/route.log 2>&1

before-repair-slice:
	@mkdir -p $(BEFORE_REPAIR)/hiz_slice/cts $(BEFORE_REPAIR)/hiz_slice/route
	@echo "$(SLICE_CTS)" > $(BEFORE_REPAIR)/hiz_slice/margins
	$(before_repair_slice) RESULTS_DIR=$(BEFORE_REPAIR)/hiz_slice/cts REPORTS_DIR=$(BEFORE_REPAIR)/hiz_slice/cts \
	  ODB_FILE=$(BUILD_DIR)/hiz_slice/place.odb STAGE_SCRIPT=flow/hiz_slice/clock.tcl STAGE_NAME=cts STOP_AT_CALL=2 \
	  $(PNR_RUN) scripts/before_repair.tcl > $(BEFORE_REPAIR)/hiz_slice/cts.log 2>&1

# Count the buffers of each timing-driven placement, and place once more with a plain first placement
PLACE_BUFFERS = $(INSERTED_CELLS)/place_buffers
place-buffers-top:
	@mkdir -p $(PLACE_BUFFERS)/timing $(PLACE_BUFFERS)/plain
	$(before_repair_top) RESULTS_DIR=$(PLACE_BUFFERS)/timing REPORTS_DIR=$(PLACE_BUFFERS)/timing \
	  ODB_FILE=$(BUILD_DIR)/hiz_top/floorplan.odb STAGE_SCRIPT=flow/hiz_top/place.tcl FIRST_PLACEMENT_PLAIN=0 \
	  $(PNR_RUN) scripts/place_buffers.tcl > $(PLACE_BUFFERS)/timing.log 2>&1
	$(before_repair_top) RESULTS_DIR=$(PLACE_BUFFERS)/plain REPORTS_DIR=$(PLACE_BUFFERS)/plain \
	  ODB_FILE=$(BUILD_DIR)/hiz_top/floorplan.odb STAGE_SCRIPT=flow/hiz_top/place.tcl FIRST_PLACEMENT_PLAIN=1 \
	  $(PNR_RUN) scripts/place_buffers.tcl > $(PLACE_BUFFERS)/plain.log 2>&1
	@grep -h 'place-buffers: after\|^place: WNS' $(PLACE_BUFFERS)/timing.log $(PLACE_BUFFERS)/plain.log

# Build the top's tree with the port clock gates fed nearer the root, and repair up to the second setup repair of global route
PORT_GATES = $(INSERTED_CELLS)/port_gates
PORT_GATE_LEVELS ?= 1
port-gates-top:
	@mkdir -p $(PORT_GATES)/levels_$(PORT_GATE_LEVELS)
	@echo "$(TOP_REPAIR)" > $(PORT_GATES)/levels_$(PORT_GATE_LEVELS)/margins
	$(before_repair_top) BEFORE_REPAIR_DIR=$(PORT_GATES)/levels_$(PORT_GATE_LEVELS) \
	  RESULTS_DIR=$(PORT_GATES)/levels_$(PORT_GATE_LEVELS) REPORTS_DIR=$(PORT_GATES)/levels_$(PORT_GATE_LEVELS)/cts \
	  ODB_FILE=$(BUILD_DIR)/hiz_top/place.odb STAGE_SCRIPT=flow/hiz_top/clock.tcl STAGE_NAME=cts STOP_AT_CALL=0 \
	  STAGE_VARIANT=scripts/port_gates_early.tcl PORT_GATE_LEVELS=$(PORT_GATE_LEVELS) \
	  $(PNR_RUN) scripts/before_repair.tcl > $(PORT_GATES)/levels_$(PORT_GATE_LEVELS)/cts.log 2>&1
	$(before_repair_top) BEFORE_REPAIR_DIR=$(PORT_GATES)/levels_$(PORT_GATE_LEVELS) \
	  RESULTS_DIR=$(PORT_GATES)/levels_$(PORT_GATE_LEVELS)/route REPORTS_DIR=$(PORT_GATES)/levels_$(PORT_GATE_LEVELS)/route \
	  ODB_FILE=$(PORT_GATES)/levels_$(PORT_GATE_LEVELS)/cts.odb STAGE_SCRIPT=flow/hiz_top/route.tcl STAGE_NAME=route \
	  STOP_AT_CALL=3 $(PNR_RUN) scripts/before_repair.tcl > $(PORT_GATES)/levels_$(PORT_GATE_LEVELS)/route.log 2>&1
	@grep -h 'port-gates:\|cells so far\|worst' $(PORT_GATES)/levels_$(PORT_GATE_LEVELS)/cts.log \
	  $(PORT_GATES)/levels_$(PORT_GATE_LEVELS)/route.log
