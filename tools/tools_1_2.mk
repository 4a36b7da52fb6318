# Tool commands of release 1.2

# Layout hooks
# The release 1.1 hooks of tools.mk stay as they are, and release 1.2 adds its own here.
export PNR_HOOK_HOLD_MISSED = tools/hooks/hold_missed.tcl

# Flat timing
# The check of release 1.1 runs behind a hook that sets laypnr's delay model to the sign-off's reading.
FLAT_TIMING_SCRIPT_1_2 = tools/hooks/flat_tables.tcl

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
