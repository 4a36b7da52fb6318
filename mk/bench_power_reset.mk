# Power handshake at the end of reset

.PHONY: bench-power-reset test-bench-power-reset

# Every variable here is read in recipes alone, so the file can be included before BUILD is set.
POWER_RESET = $(BUILD)/bench-power-reset
POWER_RESET_TEST = $(BUILD)/bench-power-reset-test
POWER_RESET_DESIGN ?= designs/hiz_top.json
POWER_RESET_CONFIG ?= $(TOP_SIGNOFF)
POWER_RESET_TOP = hiz_power_reset_tb
POWER_RESET_PATCH = tests/cases/hiz_power_unmended.patch
POWER_RESET_PATCHED = rtl/top/hiz_power.sv
POWER_RESET_CAUGHT = raise_k+2 lower_k+2

# Take the runs and the bench files from the extra bench in the sign-off configuration, so both run the same
power_reset_entry = $(shell python3 -c "import tomllib; c = tomllib.load(open('$(POWER_RESET_CONFIG)', 'rb')); \
  print(' '.join(a.replace(' ', ',') for b in c.get('extra_bench', []) if b['top'] == '$(POWER_RESET_TOP)' \
  for a in b['$(1)']))")
POWER_RESET_RUNS = $(call power_reset_entry,plusargs)
POWER_RESET_BENCH = $(call power_reset_entry,files)

# List the design files under a folder prefix, then the macro models and the bench
# $(1) folder for the list, $(2) prefix of the design files
define power_reset_files
	@rm -rf $(1) && mkdir -p $(1)
	@{ python3 -c "import json; d = json.load(open('$(POWER_RESET_DESIGN)')); \
	  print('\\n'.join('$(2)' + f for f in d['files']))"; \
	  ls macros/*.sv; for file in $(POWER_RESET_BENCH); do echo $$file; done; } > $(1)/files.f
endef

# Run every run of the list in a folder and judge it
# A run passes when it exits 0 and its last BENCH line is BENCH PASS. The shell variables passed and failed
# count the outcomes, and every log stays in the folder.
# $(1) folder, $(2) target name
define power_reset_runs
	passed=0; failed=0; runs=0; for run in $(POWER_RESET_RUNS); do \
	  name=$$(echo $$run | sed -e 's/^+//' -e 's/,+/_/g' -e 's/=/-/g'); log=$(1)/$$name.log; runs=$$((runs + 1)); \
	  start=$$(date +%s.%N); \
	  $(call sim_run,$(POWER_RESET_TOP),$(1)/files.f,$$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS)) \
	    > $$log 2>&1; code=$$?; \
	  seconds=$$(python3 -c "import time; print(f'{time.time() - $$start:.1f}')"); \
	  verdict=$$(grep '^BENCH' $$log | tail -n 1); \
	  summary=$$(grep -E '^power_reset: [0-9]+ (cases passed|of)' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "$(2): $$name passed in $$seconds s: $$summary"; \
	  else failed=$$((failed + 1)); echo "$(2): $$name failed in $$seconds s, exit $$code: $${verdict:-no BENCH line}"; fi; \
	done; \
	if [ $$runs -eq 0 ]; then failed=1; echo "$(2): no run of $(POWER_RESET_TOP) in $(POWER_RESET_CONFIG)"; fi
endef

# Run each run of the list on the design as it stands
bench-power-reset:
	$(call power_reset_files,$(POWER_RESET),)
	@$(call power_reset_runs,$(POWER_RESET),bench-power-reset); \
	if [ $$failed -eq 0 ]; then echo "bench-power-reset: PASS, $$passed runs"; \
	else echo "bench-power-reset: FAIL, $$passed of $$runs runs passed"; exit 1; fi

# Every run must fail on a copy of the top whose power control lacks the mend, and the changes in the first cycle
# out of reset must be among the missed cases in both directions
test-bench-power-reset:
	$(call power_reset_files,$(POWER_RESET_TEST),$(POWER_RESET_TEST)/)
	@python3 -c "import json; d = json.load(open('$(POWER_RESET_DESIGN)')); print('\\n'.join(d['files']))" \
	  | while read file; do mkdir -p $(POWER_RESET_TEST)/$$(dirname $$file) && cp $$file $(POWER_RESET_TEST)/$$file; done
	@if patch --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch \
	  $(POWER_RESET_TEST)/$(POWER_RESET_PATCHED) $(POWER_RESET_PATCH) > $(POWER_RESET_TEST)/patch.log 2>&1; then \
	  echo "test: $(POWER_RESET_PATCH) applied to the copy of $(POWER_RESET_PATCHED)"; \
	else cat $(POWER_RESET_TEST)/patch.log; echo "test: FAIL, $(POWER_RESET_PATCH) does not apply to $(POWER_RESET_PATCHED)"; \
	  exit 1; fi
	@$(call power_reset_runs,$(POWER_RESET_TEST),test); \
	status=0; if [ $$passed -ne 0 ] || [ $$runs -eq 0 ]; then status=1; echo "test: $$passed runs passed on the unmended copy"; fi; \
	for name in $(POWER_RESET_CAUGHT); do \
	  case_name=$$(echo $$name | tr '_' ' '); \
	  if grep -h -q "^power_reset: MISS $$case_name " $(POWER_RESET_TEST)/*.log; then \
	    echo "test: $$case_name missed: $$(grep -h -m1 "^power_reset: MISS $$case_name " $(POWER_RESET_TEST)/*.log \
	      | sed 's/^power_reset: MISS [a-z]* k+[0-9]* //')"; \
	  else status=1; echo "test: $$case_name not among the missed cases"; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "test: PASS, every run failed on the unmended power control"; \
	else echo "test: FAIL"; exit 1; fi
