# Seed sweep of the top's testbench on the RTL

.PHONY: bench-seeds bench-drain-stream

# The root Makefile sets BUILD after this file is read, and rules need it at once.
BENCH_SEEDS_DIR := $(or $(BUILD),build)/bench-seeds
BENCH_SEEDS_DESIGN ?= designs/hiz_top.json
BENCH_SEEDS_MIXED = $(shell seq 1 120)
BENCH_SEEDS_RESET = $(shell seq 1 40)
BENCH_SEEDS_PERIOD = $(BENCH_PERIOD_NS)

$(BENCH_SEEDS_DIR)/files.f: $(BENCH_SEEDS_DESIGN) $(wildcard macros/*.sv)
	mkdir -p $(BENCH_SEEDS_DIR)
	{ python3 -c "import json; d = json.load(open('$(BENCH_SEEDS_DESIGN)')); print('\\n'.join(d['files'] + d['bench']['files']))"; \
	  ls macros/*.sv; } > $@

# Run every seed and list those that fail
# Only the first seeds stand in the sign-off's run list, which must pass as a whole, so a failing seed found here is listed as a miss.
bench-seeds: $(BENCH_SEEDS_DIR)/files.f
	@status=0; runs=0; failed=""; \
	for run in $(foreach seed,$(BENCH_SEEDS_MIXED),mixed:$(seed)) $(foreach seed,$(BENCH_SEEDS_RESET),reset:$(seed)); do \
	  test=$${run%:*}; seed=$${run#*:}; log=$(BENCH_SEEDS_DIR)/$${test}_$${seed}.log; runs=$$((runs + 1)); \
	  $(call sim_run,hiz_tb,$<,+test=$$test +seed=$$seed +period_ns=$(BENCH_SEEDS_PERIOD)) > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && tail -n 3 $$log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then :; \
	  else status=1; failed="$$failed $$test:$$seed"; \
	    echo "bench-seeds: $$test seed $$seed FAIL: $$(grep -m1 'BENCH FAIL' $$log || tail -n 1 $$log)"; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-seeds: PASS, $$runs runs"; \
	else echo "bench-seeds: FAIL,$$failed of $$runs runs"; fi; exit $$status

# The longest drains
# A one-slice stream at four phases of the request and four tiles into an idle slice at the ports' rate both reach
# d = r+14, so the run fails as soon as pwr_ack rises one cycle after r+18.
bench-drain-stream: $(BENCH_SEEDS_DIR)/files.f
	@$(call sim_run,hiz_tb,$(BENCH_SEEDS_DIR)/files.f,+test=drain_stream +period_ns=$(BENCH_SEEDS_PERIOD)) \
	  > $(BENCH_SEEDS_DIR)/drain_stream.log 2>&1; code=$$?; \
	grep -E '^drain|FIGURE|BENCH' $(BENCH_SEEDS_DIR)/drain_stream.log; \
	worst=$$(sed -n 's/^FIGURE drain_cycles //p' $(BENCH_SEEDS_DIR)/drain_stream.log); \
	if [ $$code -eq 0 ] && tail -n 3 $(BENCH_SEEDS_DIR)/drain_stream.log | grep -q '^BENCH PASS'; then \
	  echo "bench-drain-stream: PASS, longest drain d = r+$$worst"; \
	else echo "bench-drain-stream: FAIL, longest drain d = r+$${worst:-unknown}"; exit 1; fi
