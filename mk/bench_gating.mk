# Gated macro monitor

.PHONY: bench-gating test-bench-gating

# Every variable here is read in recipes alone, so the file can be included before BUILD is set.
GATING_BENCH = $(BUILD)/bench-gating
GATING_BENCH_TEST = $(BUILD)/bench-gating-test
GATING_DESIGN ?= designs/hiz_top.json
GATING_RUN_LIST ?= $(GATING_DESIGN)
GATING_RUNS = $(sort $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') \
  for a in json.load(open('$(GATING_RUN_LIST)'))['bench']['plusargs']))") \
  $(foreach seed,$(BENCH_SEEDS_MIXED),+test=mixed,+seed=$(seed)) $(foreach seed,$(BENCH_SEEDS_RESET),+test=reset,+seed=$(seed)))
GATING_MONITOR = tests/monitors/hiz_gating_monitor.sv tests/monitors/hiz_gating_bind.sv
GATING_FAULTS = bank_idle level1_idle bank_skip
GATING_FAULT_bank_idle = lane [67] takes bank 3 data after an edge without a read
GATING_FAULT_level1_idle = query takes level-1 data of macro 1 after an edge without a read
GATING_FAULT_bank_skip = g_bank\[5\].*after a skipped write cycle

# List the design, the testbench, the macro models and the monitor
# $(1) folder
define gating_files
	@rm -rf $(1) && mkdir -p $(1)
	@{ python3 -c "import json; d = json.load(open('$(GATING_DESIGN)')); \
	  print('\\n'.join(f for f in d['files'] + d['bench']['files']))"; \
	  ls macros/*.sv; echo $(GATING_MONITOR) | tr ' ' '\n'; } > $(1)/files.f
endef

# Run the list and the seed sweep with the monitor bound into every slice and the top
# A run passes when the testbench passes, every monitor reports and none of them found an error. The monitors
# report after the testbench's last line, so its verdict is taken from the last BENCH line.
bench-gating:
	$(call gating_files,$(GATING_BENCH))
	@status=0; runs=0; for run in $(GATING_RUNS); do \
	  name=$$(echo $$run | sed -e 's/+test=//' -e 's/,+seed=/_/'); log=$(GATING_BENCH)/$$name.log; runs=$$((runs + 1)); \
	  $(call sim_run,hiz_tb,$(GATING_BENCH)/files.f,$$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_SEEDS_PERIOD)) > $$log 2>&1; \
	  code=$$?; reports=$$(grep -c '^gating_monitor: .*errors 0$$' $$log); \
	  bank=$$(sed -n 's/^gating_monitor: .*bank data uses \([0-9]*\),.*/\1/p' $$log | paste -sd+ | bc); \
	  level1=$$(sed -n 's/^gating_monitor: .*query uses \([0-9]*\), refill uses \([0-9]*\),.*/\1+\2/p' $$log); \
	  skipped=$$(sed -n 's/^gating_monitor: .*skipped words \([0-9]*\),.*/\1/p' $$log | paste -sd+ | bc); \
	  if [ $$code -eq 0 ] && grep '^BENCH' $$log | tail -n 1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $$log && [ $$reports -eq 41 ]; then \
	    echo "bench-gating: $$name done, bank uses $$bank, level-1 uses $$(echo $$level1 | bc), skipped words $$skipped"; \
	  else status=1; echo "bench-gating: $$name FAIL, exit $$code, $$reports of 41 clean reports: $$(grep -m1 -E 'BENCH FAIL|gating_monitor: .*(after|holds|enabled)|ERROR|Error' $$log)"; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-gating: PASS, $$runs runs"; else echo "bench-gating: FAIL"; fi; exit $$status

# The monitor must fail on each fault of the case, a macro edge without a read or a skipped write that changes a word
test-bench-gating:
	$(call gating_files,$(GATING_BENCH_TEST))
	@failed=0; for fault in $(GATING_FAULTS); do \
	  log=$(GATING_BENCH_TEST)/$$fault.log; \
	  $(call sim_run,hiz_tb --top gating_monitor_fault,$(GATING_BENCH_TEST)/files.f tests/cases/gating_monitor_fault.sv,\
	    +test=workload +period_ns=$(BENCH_SEEDS_PERIOD) +gating_fault=$$fault) > $$log 2>&1; status=$$?; \
	  case $$fault in bank_idle) expected='$(GATING_FAULT_bank_idle)';; level1_idle) expected='$(GATING_FAULT_level1_idle)';; \
	    *) expected='$(GATING_FAULT_bank_skip)';; esac; \
	  grep -m1 -E "gating_monitor: .*$$expected" $$log | sed 's/^.*gating_monitor: /test: /'; \
	  if [ $$status -ne 0 ] && grep -q -E "gating_monitor: .*$$expected" $$log; then echo "test: $$fault caught"; \
	  else echo "test: $$fault not caught, exit $$status"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "test: PASS, the monitor failed on every fault"; else echo "test: FAIL"; exit 1; fi
