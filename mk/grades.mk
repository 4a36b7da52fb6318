# Speed grades

.PHONY: grade-configs check-grade-configs test-check-grade-configs grade-designs

# The 1.06 GHz configurations and designs are the committed ones. Every other grade's configuration is written from
# them with its period, its scan budgets and a goal on its period, and its design list with its period.
GRADE_TITLE_hiz_slice = slice partition, $(GRADE_GHZ_$(1)) GHz grade
GRADE_TITLE_hiz_top = top level, $(GRADE_GHZ_$(1)) GHz grade
GRADE_GHZ_1150 = 1.15
GRADE_OTHER = $(filter-out 1060,$(GRADES))
GRADE_CONFIG_TEST = build/grade-configs

# Goals that each grade's own layouts set
# The 1.15 GHz slice is synthesized larger and comes out two sites wider, so the top's L is 0.432 um wider
# (155,876.8 um2 of bounding box against 155,688.5 um2). Repair at the shorter period adds 11,669 cells to the
# top against 11,308 (run signoff_release_14), about 3% under the goal, as at the 1.06 GHz part.
GRADE_GOALS_hiz_top_1150 = --goal die_area_um2=155900 --goal inserted_cells=12000

# $(1) level, $(2) grade, $(3) output file
grade_config_run = python3 scripts/grade_config.py signoff/$(1)-1060.toml --grade $(2) \
  --period-ps $(CORE_PERIOD_PS_$(2)) --title "$(call GRADE_TITLE_$(1),$(2))" --output $(3) $(GRADE_GOALS_$(1)_$(2))

# Write the configurations of the other grades
grade-configs:
	$(foreach grade,$(GRADE_OTHER),$(foreach level,hiz_slice hiz_top, \
	  $(call grade_config_run,$(level),$(grade),signoff/$(level)-$(grade).toml) &&)) true

# Each committed configuration must equal what the script writes from the 1.06 GHz one
check-grade-configs:
	@mkdir -p $(GRADE_CONFIG_TEST)
	@status=0; $(foreach grade,$(GRADE_OTHER),$(foreach level,hiz_slice hiz_top, \
	  $(call grade_config_run,$(level),$(grade),$(GRADE_CONFIG_TEST)/$(level)-$(grade).toml) > /dev/null || status=1; \
	  if cmp -s $(GRADE_CONFIG_TEST)/$(level)-$(grade).toml signoff/$(level)-$(grade).toml; then \
	    echo "grade-configs: signoff/$(level)-$(grade).toml equals its source"; \
	  else echo "FAULT: signoff/$(level)-$(grade).toml differs from what signoff/$(level)-1060.toml gives"; status=1; fi;)) \
	if [ $$status -eq 0 ]; then echo "grade-configs: PASS"; else echo "grade-configs: FAIL"; fi; exit $$status

# The check must fail on a copy whose period was edited by hand
test-check-grade-configs:
	@mkdir -p $(GRADE_CONFIG_TEST)/case/signoff && cp signoff/*.toml $(GRADE_CONFIG_TEST)/case/signoff/
	@sed -i 's/^max = 0.8696$$/max = 0.9433/' $(GRADE_CONFIG_TEST)/case/signoff/hiz_top-1150.toml
	@cp -r scripts mk Makefile designs constraints tools $(GRADE_CONFIG_TEST)/case/ 2> /dev/null; \
	$(MAKE) --no-print-directory -C $(GRADE_CONFIG_TEST)/case check-grade-configs GRADE_CONFIG_TEST=check \
	  > $(GRADE_CONFIG_TEST)/case.log 2>&1; status=$$?; grep FAULT $(GRADE_CONFIG_TEST)/case.log; \
	if [ $$status -ne 0 ] && grep -q 'FAULT: signoff/hiz_top-1150.toml differs' $(GRADE_CONFIG_TEST)/case.log; then \
	  echo "test: PASS, the check failed on the edited period goal"; else echo "test: FAIL, exit $$status"; exit 1; fi

# Design lists of a grade other than 1.06 GHz, with the core clock's period and target set to the grade's
GRADE_DESIGNS = $(if $(filter 1060,$(GRADE)),,$(BUILD)/designs/hiz_slice.json $(BUILD)/designs/hiz_top.json)
grade-designs: $(GRADE_DESIGNS)
$(BUILD)/designs/%.json: designs/%.json Makefile
	@mkdir -p $(dir $@)
	python3 -c "import json, sys; d = json.load(open('$<')); \
	  clocks = [c for c in d['clocks'] if c['port'] == 'clk']; assert len(clocks) == 1, 'no core clock'; \
	  clocks[0].update(period_ns=$(BENCH_PERIOD_NS), target_ns=$(BENCH_PERIOD_NS)); \
	  json.dump(d, open('$@', 'w'), indent=1); print()" > /dev/null
	@echo "grade-designs: $@ with period $(BENCH_PERIOD_NS) ns"
