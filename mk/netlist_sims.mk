# Netlist simulations

.PHONY: scan-shift-slice test-scan-shift-slice scan-shift-top test-scan-shift-top \
  power-down-top test-power-down-top power-reset-top netlist-sims

NETLIST_SIMS := $(BUILD)/netlist_sims
NETLIST_CELLS := $(NETLIST_SIMS)/cells
MACRO_MODELS := $(wildcard macros/*.sv)
SLICE_NETLIST ?= $(BUILD)/hiz_slice/final.v

# Newest top netlist
TOP_NETLIST ?= $(firstword $(wildcard $(BUILD)/hiz_top/final.v $(BUILD)/hiz_top/route.v \
  $(BUILD)/hiz_top/cts.v $(BUILD)/hiz_top/place.v))

# Power-down testbench
POWER_TB ?= tests/netlist/hiz_top_power_tb.sv

# Cell models of every flavour
FLAVORS := R L SL
CELL_MODELS := $(foreach source,$(SIM_KIT_SOURCES),$(foreach flavor,$(FLAVORS),\
  $(NETLIST_CELLS)/$(basename $(notdir $(source)))_$(flavor).v))
$(NETLIST_CELLS)/stamp: $(SIM_KIT_SOURCES)
	@mkdir -p $(NETLIST_CELLS)
	@$(foreach source,$(SIM_KIT_SOURCES),$(foreach flavor,$(FLAVORS),\
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(flavor)/g' $(source) \
	    > $(NETLIST_CELLS)/$(basename $(notdir $(source)))_$(flavor).v &&)) touch $@
	@echo "netlist-sims: cell models of flavours $(FLAVORS) in $(NETLIST_CELLS)"

# $(1) testbench top
NETLIST_SEED ?= 1
netlist_sim_env = SIM_COMMAND='$(call sim_netlist_run,$(1),files.f,$(abspath $(CELL_MODELS))) +seed=$(NETLIST_SEED)' \
  MACRO_MODELS='$(MACRO_MODELS)'

# Scan shift of the slice alone
scan-shift-slice: $(NETLIST_CELLS)/stamp
	@$(call netlist_sim_env,hiz_slice_scan_tb) \
	  scripts/scan_shift.sh slice $(NETLIST_SIMS)/scan_slice $(SLICE_NETLIST)

# The check must fail on a chain cut in a copy of the netlist
test-scan-shift-slice: $(NETLIST_CELLS)/stamp
	@$(call netlist_sim_env,hiz_slice_scan_tb) CUT_FLOP=1000 \
	  scripts/scan_shift.sh slice $(NETLIST_SIMS)/scan_slice_cut $(SLICE_NETLIST) \
	  > $(NETLIST_SIMS)/scan_slice_cut.log 2>&1; \
	status=$$?; grep -E 'cut at|FAIL' $(NETLIST_SIMS)/scan_slice_cut.log; \
	if [ $$status -ne 0 ] && [ $$(grep -c 'flops: FAIL' $(NETLIST_SIMS)/scan_slice_cut.log) -eq 1 ]; then \
	  echo "test: PASS, the slice shift failed on the cut chain alone"; \
	else echo "test: FAIL, the slice shift did not fail on exactly one chain"; exit 1; fi

# Scan shift of the top with the slice netlists
scan-shift-top: $(NETLIST_CELLS)/stamp
	@$(call netlist_sim_env,hiz_top_scan_tb) \
	  scripts/scan_shift.sh top $(NETLIST_SIMS)/scan_top $(SLICE_NETLIST) $(TOP_NETLIST)

# The check must fail on a top chain cut in a copy of the netlist
test-scan-shift-top: $(NETLIST_CELLS)/stamp
	@$(call netlist_sim_env,hiz_top_scan_tb) CUT_FLOP=3000 \
	  scripts/scan_shift.sh top $(NETLIST_SIMS)/scan_top_cut $(SLICE_NETLIST) $(TOP_NETLIST) \
	  > $(NETLIST_SIMS)/scan_top_cut.log 2>&1; \
	status=$$?; grep -E 'cut at|FAIL' $(NETLIST_SIMS)/scan_top_cut.log; \
	if [ $$status -ne 0 ] && [ $$(grep -c 'flops: FAIL' $(NETLIST_SIMS)/scan_top_cut.log) -eq 1 ]; then \
	  echo "test: PASS, the top shift failed on the cut chain alone"; \
	else echo "test: FAIL, the top shift did not fail on exactly one chain"; exit 1; fi

# Power-down of the top with the slice netlists
power-down-top: $(NETLIST_CELLS)/stamp
	@$(call netlist_sim_env,hiz_top_power_tb) POWER_TB=$(POWER_TB) \
	  scripts/power_down.sh $(NETLIST_SIMS)/power_top $(SLICE_NETLIST) $(TOP_NETLIST)

# The check must fail when an always-on flop goes unknown
test-power-down-top: $(NETLIST_CELLS)/stamp
	@$(call netlist_sim_env,hiz_top_power_tb) POWER_TB=$(POWER_TB) PLUSARGS=+inject_x \
	  scripts/power_down.sh $(NETLIST_SIMS)/power_top_upset $(SLICE_NETLIST) $(TOP_NETLIST) \
	  > $(NETLIST_SIMS)/power_top_upset.log 2>&1; \
	status=$$?; grep -E 'upset|FAIL' $(NETLIST_SIMS)/power_top_upset.log | head -5; \
	if [ $$status -ne 0 ] && grep -q 'always-on flop .* went unknown' $(NETLIST_SIMS)/power_top_upset.log; then \
	  echo "test: PASS, the power-down check failed on the upset flop"; \
	else echo "test: FAIL, the power-down check passed an unknown always-on flop"; exit 1; fi

# Every netlist simulation and its fault case
# Power handshake at the end of reset on the final netlists, in four states
# The runs are the extra bench's on the RTL, whose fault case is test-bench-power-reset.
POWER_RESET_NETLIST := $(NETLIST_SIMS)/power_reset_top
power-reset-top: $(NETLIST_CELLS)/stamp
	@mkdir -p $(POWER_RESET_NETLIST)
	@{ for model in $(MACRO_MODELS); do realpath $$model; done; realpath $(SLICE_NETLIST) $(TOP_NETLIST); \
	  realpath tests/bench/hiz_power_reset_tb.sv; } > $(POWER_RESET_NETLIST)/files.f
	@echo "power-reset: top netlist $(TOP_NETLIST), slice netlist $(SLICE_NETLIST)"
	@status=0; runs=0; for run in $(POWER_RESET_RUNS); do \
	  name=$$(echo $$run | sed -e 's/^+//' -e 's/,+/_/g' -e 's/=/-/g'); log=$(abspath $(POWER_RESET_NETLIST))/$$name.log; \
	  runs=$$((runs + 1)); \
	  (cd $(POWER_RESET_NETLIST) && $(call sim_netlist_run,hiz_power_reset_tb,files.f,$(abspath $(CELL_MODELS))) \
	    $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; code=$$?; \
	  verdict=$$(grep '^BENCH' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "power-reset: $$name passed: $$(grep -E '^power_reset: [0-9]+ cases passed' $$log)"; \
	  else status=1; echo "power-reset: $$name FAIL, exit $$code: $${verdict:-no BENCH line}"; \
	    grep -m3 'MISS' $$log; fi; \
	done; \
	if [ $$runs -eq 0 ]; then status=1; echo "power-reset: FAIL, no run of hiz_power_reset_tb in $(POWER_RESET_CONFIG)"; fi; \
	if [ $$status -eq 0 ]; then echo "power-reset: PASS, $$runs runs on the final netlists"; else exit 1; fi

netlist-sims: scan-shift-slice test-scan-shift-slice scan-shift-top test-scan-shift-top \
  power-down-top test-power-down-top power-reset-top
