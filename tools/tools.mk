# Tool commands

# Synthesis
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_ENV = SDC_READ_DIR=/opt/signoff

# Layout
PNR = laypnr
PNR_RUN = $(PNR) -exit

# Layout hooks
# Each hook holds a command or option that laypnr has and OpenROAD lacks. The flow scripts source them by
# these names, so a change of layout tool changes only the hooks.
export PNR_HOOK_CASE_REPAIR = tools/hooks/case_repair.tcl
export PNR_HOOK_WIRING = tools/hooks/wiring.tcl
export PNR_HOOK_SUPPLIES = tools/hooks/supplies.tcl
export PNR_HOOK_EXTRACT = tools/hooks/extract.tcl
export PNR_HOOK_HOLD_MISSED = tools/hooks/hold_missed.tcl
PNR_HOOK_FILES = $(PNR_HOOK_CASE_REPAIR) $(PNR_HOOK_WIRING) $(PNR_HOOK_SUPPLIES) $(PNR_HOOK_EXTRACT) \
  $(PNR_HOOK_HOLD_MISSED)

# Clock tree
# The tree builder trades skew for slack unless it is bounded, and aims its slew at the slow corner.
PNR_CTS_ARGS = -max_skew 25 -max_slew 55

# Equivalence
# The checker refuses paths through a link and inputs in its own folder, so each job runs in the
# real folder with its inputs one folder below.
EQUIV = eqcheck
EQUIV_REF = $(SYNTH) ref
EQUIV_BUDGET_S = 1200
EQUIV_JOB = tools/eqcheck/job.yaml
EQUIV_FILES = tools/tools.mk $(EQUIV_JOB) tools/eqcheck/remove_ports.py

# Write the reference, the netlist without the scan outputs, and the job, then run it
# $(1) work folder, $(2) top, $(3) RTL files, $(4) netlist, $(5) libraries, $(6) hints folder
define equiv_run
	rm -rf $(1) && mkdir -p $(1)/in
	$(EQUIV_REF) --top $(2) $(foreach lib,$(5),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/in/ref.found -o $(1)/in/ref.v $(3)
	python3 tools/eqcheck/remove_ports.py $(4) $(1)/in/net.v scan_out
	cp -r $(6) $(1)/in/hints
	sed -e 's|@TOP@|$(2)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(5)))|' \
	  -e 's|@THREADS@|$(NUM_CORES)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' $(EQUIV_JOB) > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; echo "equivalence: exit $$status"; exit $$status
endef

# Simulation
SIM = poppy

# Pictures
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Installed tools that the flow and the checks call
TOOL_COMMANDS = signoff $(SYNTH) $(PNR) $(EQUIV) $(SIM) verilator openroad
.PHONY: check-tools
check-tools:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "tools: $$command is not installed"; exit 1; }; \
	done; echo "tools: $(TOOL_COMMANDS) found"

# Four-state simulation with the kit's cell models
SIM_KIT_MODELS = $(foreach model,SEQ_RVT_TT_220101 AO_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020,\
  -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(model).v)
# $(1) top, $(2) file list, $(3) plusargs
sim_run = $(SIM) sim -f $(2) $(SIM_KIT_MODELS) --top $(1) -nospecify $(3)

# Netlist simulation
# The kit ships models of its regular cells only, so the netlist simulations
# read copies renamed to each flavour. Timing is off and the cells act at once.
SIM_THREADS = 4
SIM_KIT_SOURCES = $(foreach model,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,\
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(model).v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
# Generated includes lie in the folder that the run starts in.
# $(1) top, $(2) source list, $(3) cell model files
sim_netlist_run = $(SIM) sim -f $(2) $(foreach model,$(3),-v $(model)) --top $(1) -nospecify \
  --timescale 1ns/1ps --threads $(SIM_THREADS) -I .

# Flat timing
# The check runs behind a hook that sets laypnr's delay model to the sign-off's reading.
FLAT_TIMING_SCRIPT = tools/hooks/flat_tables.tcl

# Joint-input probe
# Reads the slice compare chain in func_on at the slow corner with laypnr's joint inputs, alone, under the
# held slice reset and under the closed clamps, and compares the reset's cone with the chain's fan-in.
.PHONY: probe-joint-inputs
# The own checks' folder is set after this file is read, so the extracted top is made from the recipe.
probe-joint-inputs:
	@$(MAKE) --no-print-directory $(OWN)/hiz_top.spef
	@mkdir -p $(OWN); $(call flat_env,slow,func_on) PROBE_SLICE=u_slice0 $(PNR_RUN) tools/probes/joint_inputs.tcl \
	  > $(OWN)/probe_joint_inputs.log 2>&1; status=$$?; \
	grep -E '^(probe: func_on [^s]|probe: func_on reset cone|flat: (PASS|FAIL))' $(OWN)/probe_joint_inputs.log; \
	if [ $$status -ne 0 ] || ! grep -q '^probe: func_on reset cone' $(OWN)/probe_joint_inputs.log; then \
	  echo "probe-joint-inputs: FAIL, exit $$status"; exit 1; fi
