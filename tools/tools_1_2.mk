# Tool commands of release 1.2

# Layout hooks
# The release 1.1 hooks of tools.mk stay as they are, and release 1.2 adds its own here.
export PNR_HOOK_HOLD_MISSED = tools/hooks/hold_missed.tcl
