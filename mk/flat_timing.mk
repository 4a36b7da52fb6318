# Flat timing

# The check reads every arc from its Liberty table alone, as the sign-off does. FLAT_TIMING_SCRIPT (tools/tools.mk)
# sets that delay model and then runs scripts/flat_timing.tcl.

.PHONY: flat-timing test-flat-timing

flat-timing: $(OWN)/hiz_top.spef
	@mkdir -p $(OWN); status=0; start=$$(date +%s); \
	for file in $(BUILD)/hiz_slice/final.v $(BUILD)/hiz_top/final.v; do \
	  [ -f $$file ] || { echo "own checks: $$file is missing"; exit 1; }; \
	done; \
	$(foreach corner,$(OWN_CORNERS),$(foreach mode,$(OWN_MODES), \
	  log=$(OWN)/flat_$(corner)_$(mode).log; \
	  $(call flat_env,$(corner),$(mode)) $(PNR_RUN) $(FLAT_TIMING_SCRIPT) > $$log 2>&1 || status=1; \
	  grep -E '^(FAULT: [0-9]+ loaded|FAULT: (setup|hold)|flat: ([a-z]+ [a-z_]+ setup|note|PASS|FAIL))' $$log;)) \
	echo "own checks: flat_timing exit $$status in $$(( $$(date +%s) - start )) s"; exit $$status

test-flat-timing: $(OWN)/hiz_top.spef
	$(call own_test,$(OWN)/test_flat_timing.log,"loaded nets without parasitics" "setup slack", \
	  $(call flat_env,slow,func_on) CHECK_CASE=tests/cases/flat_timing_faults.tcl \
	  $(PNR_RUN) $(FLAT_TIMING_SCRIPT))
