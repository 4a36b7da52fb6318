# Link storage proofs and occupancy runs

.PHONY: formal-links test-formal-links bench-links test-bench-links

# Every variable here is read in recipes alone, so the file can be included before BUILD is set.
FORMAL_LINKS = $(BUILD)/formal-links
FORMAL_LINKS_JOBS = 2
FORMAL_LINKS_PROOFS = bounds_link0 bounds_link1 bounds_link2 bounds_link3 fill
FORMAL_LINKS_FAULTS = bounds_drop bounds_short_outstanding bounds_short_credits

# Run tasks of links.sby and check the status of each
# The proof file reads ../rtl from formal/. $(1) task list, $(2) status that each must end in
define formal_links_run
	@mkdir -p $(FORMAL_LINKS)
	@echo $(1) | tr ' ' '\n' | xargs -P $(FORMAL_LINKS_JOBS) -I{} sh -c ' \
	  dir=$(abspath $(FORMAL_LINKS))/$$1; rm -rf $$dir; \
	  echo "formal-links: $$1 running"; \
	  (cd formal && sby -f links.sby -d $$dir $$1) > $$dir.log 2>&1; \
	  echo "formal-links: $$1 $$(cut -d" " -f1 $$dir/status 2>/dev/null || echo ERROR)"' sh {}
	@failed=0; for task in $(1); do \
	  status=$$(cut -d' ' -f1 $(FORMAL_LINKS)/$$task/status 2>/dev/null); \
	  if [ "$$status" != "$(2)" ]; then echo "formal-links: $$task ended in $${status:-no status}, not $(2)"; failed=1; fi; \
	done; [ $$failed -eq 0 ] && echo "formal-links: all $(words $(1)) tasks ended in $(2)"
endef

# Prove the bounds of every link register and reach each filled state
formal-links:
	$(call formal_links_run,$(FORMAL_LINKS_PROOFS),PASS)

# Drop a rule, or ask for one entry less, which must then fail
test-formal-links:
	$(call formal_links_run,$(FORMAL_LINKS_FAULTS),FAIL)

# Measure every link register under the testbench's runs
# The run list of the sign-off, the longest drains and the seed sweep each run with a monitor bound into every link.
LINKS_BENCH = $(BUILD)/bench-links
LINKS_BENCH_TEST = $(BUILD)/bench-links-test
LINKS_DESIGN ?= designs/hiz_top.json
LINKS_RUNS = $(sort $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') \
  for a in json.load(open('$(LINKS_DESIGN)'))['bench']['plusargs']))") +test=drain_stream \
  $(foreach seed,$(shell seq 1 120),+test=mixed,+seed=$(seed)) $(foreach seed,$(shell seq 1 40),+test=reset,+seed=$(seed)))
LINKS_MONITOR = tests/monitors/hiz_link_monitor.sv tests/monitors/hiz_link_pool_monitor.sv tests/monitors/hiz_link_bind.sv

# List the design, the testbench, the macro models and the monitor
# $(1) folder
define links_files
	@rm -rf $(1) && mkdir -p $(1)
	@{ python3 -c "import json; d = json.load(open('$(LINKS_DESIGN)')); print('\\n'.join(d['files'] + d['bench']['files']))"; \
	  ls macros/*.sv; echo $(LINKS_MONITOR) | tr ' ' '\n'; } > $(1)/files.f
endef

bench-links:
	$(call links_files,$(LINKS_BENCH))
	@status=0; for run in $(LINKS_RUNS); do \
	  name=$$(echo $$run | sed -e 's/+test=//' -e 's/,+seed=/_/'); log=$(LINKS_BENCH)/$$name.log; \
	  if $(call sim_run,hiz_tb,$(LINKS_BENCH)/files.f,$$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; then \
	    echo "bench-links: $$name done"; \
	  else status=1; echo "bench-links: $$name FAIL: $$(grep -m1 -E 'BENCH FAIL|buffer holds|rror' $$log)"; fi; \
	done; echo "bench-links: $(words $(LINKS_RUNS)) runs done"; \
	python3 scripts/link_occupancy.py $(LINKS_BENCH)/*.log && [ $$status -eq 0 ]

# The monitor must fail on a buffer forced to hold two tiles, and the summary on a log without one link's report
test-bench-links:
	$(call links_files,$(LINKS_BENCH_TEST))
	@$(call sim_run,hiz_tb --top link_monitor_fault,$(LINKS_BENCH_TEST)/files.f tests/cases/link_monitor_fault.sv,\
	  +test=workload +period_ns=$(BENCH_PERIOD_NS)) > $(LINKS_BENCH_TEST)/fault.log 2>&1; status=$$?; \
	grep -m1 'buffer holds' $(LINKS_BENCH_TEST)/fault.log; \
	if [ $$status -ne 0 ] && grep -q 'buffer holds 2 tiles' $(LINKS_BENCH_TEST)/fault.log; then \
	  echo "test: PASS, the monitor failed on two tiles in one buffer"; else echo "test: FAIL, exit $$status"; exit 1; fi
	@$(call sim_run,hiz_tb,$(LINKS_BENCH_TEST)/files.f,+test=latency +period_ns=$(BENCH_PERIOD_NS)) > $(LINKS_BENCH_TEST)/latency.log 2>&1
	@grep -v 'g_link\[3\].*outstanding' $(LINKS_BENCH_TEST)/latency.log > $(LINKS_BENCH_TEST)/cut.log
	@python3 scripts/link_occupancy.py $(LINKS_BENCH_TEST)/cut.log; status=$$?; \
	if [ $$status -ne 0 ]; then echo "test: PASS, the summary failed on a missing report"; \
	else echo "test: FAIL, the summary passed a log without link 3's count"; exit 1; fi
