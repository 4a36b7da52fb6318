# Tool commands of release 1.2

# Layout hooks
# The release 1.1 hooks of tools.mk stay as they are, and release 1.2 adds its own here.
export PNR_HOOK_HOLD_MISSED = tools/hooks/hold_missed.tcl

# Flat timing
# The check of release 1.1 runs behind a hook that sets laypnr's delay model to the sign-off's reading.
FLAT_TIMING_SCRIPT_1_2 = tools/hooks/flat_tables.tcl
