# Flat timing of release 1.2
#
# The check of release 1.1 (scripts/flat_timing.tcl, run by mk/own_checks.mk) with the delay model that the
# sign-off reads: every arc from its Liberty table alone. FLAT_TIMING_SCRIPT_1_2 (tools/tools_1_2.mk) sets the
# model and then runs that check, so its reading, faults and fault case are those of release 1.1.
# The own checks of release 1.2 are those of release 1.1 with this flat timing in place of theirs.

.PHONY: flat-timing-1.2 test-flat-timing-1.2 own-checks-1.2 test-own-checks-1.2

own-checks-1.2: check-slvt check-partitions check-clock-slew flat-timing-1.2 check-macro-spacing check-upf clock-report \
  check-views-1.2
test-own-checks-1.2: test-check-slvt test-check-partitions test-check-clock-slew test-flat-timing-1.2 \
  test-check-macro-spacing test-check-upf test-clock-report test-check-views-1.2

flat-timing-1.2: $(OWN)/hiz_top.spef
	@mkdir -p $(OWN); status=0; start=$$(date +%s); \
	for file in $(BUILD)/hiz_slice/final.v $(BUILD)/$(TOP_FINAL)/final.v; do \
	  [ -f $$file ] || { echo "own checks: $$file is missing"; exit 1; }; \
	done; \
	$(foreach corner,$(OWN_CORNERS),$(foreach mode,$(OWN_MODES), \
	  log=$(OWN)/flat_$(corner)_$(mode).log; \
	  $(call flat_env,$(corner),$(mode)) $(PNR_RUN) $(FLAT_TIMING_SCRIPT_1_2) > $$log 2>&1 || status=1; \
	  grep -E '^(FAULT: [0-9]+ loaded|FAULT: (setup|hold)|flat: ([a-z]+ [a-z_]+ setup|note|PASS|FAIL))' $$log;)) \
	echo "own checks: flat_timing exit $$status in $$(( $$(date +%s) - start )) s"; exit $$status

test-flat-timing-1.2: $(OWN)/hiz_top.spef
	$(call own_test,$(OWN)/test_flat_timing.log,"loaded nets without parasitics" "setup slack", \
	  $(call flat_env,slow,func_on) CHECK_CASE=tests/cases/flat_timing_faults.tcl \
	  $(PNR_RUN) $(FLAT_TIMING_SCRIPT_1_2))
