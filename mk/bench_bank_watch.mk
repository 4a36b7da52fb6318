# Idle macro watch

.PHONY: bench-bank-watch test-bench-bank-watch

# Every variable here is read in recipes alone, so the file can be included before BUILD is set.
BANK_WATCH = $(BUILD)/bench-bank-watch
BANK_WATCH_TEST = $(BUILD)/bench-bank-watch-test
BANK_WATCH_DESIGN ?= designs/hiz_top.json
BANK_WATCH_CONFIG ?= $(TOP_SIGNOFF)
BANK_WATCH_TOP = hiz_bank_watch_tb
BANK_WATCH_MONITORS = 36
BANK_WATCH_FAULTS = bank_enable level1_read
BANK_WATCH_FAULT_bank_enable = u_slice1\.g_bank\[0\]\..*leaf bank clocked with ce_in 1 while idle
BANK_WATCH_FAULT_level1_read = u_level1\.g_macro\[2\]\..*level-1 macro read with ren_in 1 while idle

# Take the run list from the watch's extra bench in the sign-off configuration, so both run the same tests
BANK_WATCH_RUNS = $(shell python3 -c "import tomllib; c = tomllib.load(open('$(BANK_WATCH_CONFIG)', 'rb')); \
  print(' '.join(a.replace(' ', ',') for b in c.get('extra_bench', []) if b['top'] == '$(BANK_WATCH_TOP)' \
  for a in b['plusargs']))")

# List the design, the testbench, the macro models and the watch
# $(1) folder
define bank_watch_files
	@rm -rf $(1) && mkdir -p $(1)
	@{ python3 -c "import json; d = json.load(open('$(BANK_WATCH_DESIGN)')); \
	  print('\\n'.join(f for f in d['files'] + d['bench']['files']))"; \
	  ls macros/*.sv; echo tests/bench/hiz_bank_watch_tb.sv; } > $(1)/files.f
endef

# Run each test of the list with every leaf bank and level-1 macro watched
# A run passes when the testbench passes, no watch reports an error, every monitor reports, and both idle
# counts are above zero. The report comes after the testbench's last line, so its verdict is the last BENCH line.
bench-bank-watch:
	$(call bank_watch_files,$(BANK_WATCH))
	@status=0; runs=0; for run in $(BANK_WATCH_RUNS); do \
	  name=$$(echo $$run | sed -e 's/+watch=idle,//' -e 's/+test=//' -e 's/,+seed=/_/'); log=$(BANK_WATCH)/$$name.log; \
	  runs=$$((runs + 1)); \
	  $(call sim_run,$(BANK_WATCH_TOP),$(BANK_WATCH)/files.f,$$(echo $$run | tr ',' ' ') +watch_report \
	    +period_ns=$(BENCH_SEEDS_PERIOD)) > $$log 2>&1; code=$$?; \
	  reports=$$(grep -c -E '^bank_watch: .*idle edges [1-9][0-9]*, errors 0$$' $$log); \
	  leaf=$$(sed -n 's/^bank_watch: leaf idle cycles \([0-9]*\),.*/\1/p' $$log); \
	  level1=$$(sed -n 's/^bank_watch: .*, level-1 idle cycles \([0-9]*\)$$/\1/p' $$log); \
	  if [ $$code -eq 0 ] && grep '^BENCH' $$log | tail -n 1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $$log \
	    && ! grep -q -E 'ERROR|Error' $$log && [ $$reports -eq $(BANK_WATCH_MONITORS) ] \
	    && [ "$${leaf:-0}" -gt 0 ] && [ "$${level1:-0}" -gt 0 ]; then \
	    echo "bench-bank-watch: $$name done, leaf idle cycles $$leaf, level-1 idle cycles $$level1, $$reports monitors clean"; \
	  else status=1; echo "bench-bank-watch: $$name FAIL, exit $$code, leaf idle cycles $${leaf:-none}," \
	    "level-1 idle cycles $${level1:-none}, $$reports of $(BANK_WATCH_MONITORS) clean reports:" \
	    "$$(grep -m1 -E 'BENCH FAIL|ERROR|Error' $$log)"; fi; \
	done; \
	if [ $$runs -eq 0 ]; then status=1; echo "bench-bank-watch: no run of $(BANK_WATCH_TOP) in $(BANK_WATCH_CONFIG)"; fi; \
	if [ $$status -eq 0 ]; then echo "bench-bank-watch: PASS, $$runs runs"; else echo "bench-bank-watch: FAIL"; fi; \
	exit $$status

# Every run of the list must fail on each fault, a leaf bank enable or a level-1 read enable held high
test-bench-bank-watch:
	$(call bank_watch_files,$(BANK_WATCH_TEST))
	@failed=0; cases=0; for fault in $(BANK_WATCH_FAULTS); do \
	  case $$fault in bank_enable) expected='$(BANK_WATCH_FAULT_bank_enable)';; \
	    *) expected='$(BANK_WATCH_FAULT_level1_read)';; esac; \
	  for run in $(BANK_WATCH_RUNS); do \
	    name=$$fault-$$(echo $$run | sed -e 's/+watch=idle,//' -e 's/+test=//' -e 's/,+seed=/_/'); \
	    log=$(BANK_WATCH_TEST)/$$name.log; cases=$$((cases + 1)); \
	    $(call sim_run,bank_watch_fault,$(BANK_WATCH_TEST)/files.f tests/cases/bank_watch_fault.sv,\
	      $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_SEEDS_PERIOD) +watch_fault=$$fault) > $$log 2>&1; status=$$?; \
	    count=$$(grep -c -E "bank_watch: .*$$expected" $$log); \
	    if [ $$status -ne 0 ] && [ $$count -gt 0 ]; then echo "test: $$name caught at $$count idle edges"; \
	    else echo "test: $$name not caught, exit $$status: $$(grep -m1 -E 'BENCH FAIL|ERROR|Error' $$log)"; failed=1; fi; \
	  done; \
	done; \
	if [ $$cases -eq 0 ]; then failed=1; echo "test: no run of $(BANK_WATCH_TOP) in $(BANK_WATCH_CONFIG)"; fi; \
	if [ $$failed -eq 0 ]; then echo "test: PASS, the watch failed on every fault in every run"; else echo "test: FAIL"; exit 1; fi
