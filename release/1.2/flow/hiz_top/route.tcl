# Top-level routing, release 1.2

# Pad only the ends that miss hold
# On the global routes of release 1.1 the hold repair padded port bits that already met its margin, about
# 2,300 buffers, and the detailed routes kept that slack. The release 1.1 script then runs unchanged.
source $::env(PNR_HOOK_HOLD_MISSED)
source flow/hiz_top/route.tcl
