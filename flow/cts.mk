# own trunk and gate level, then the tree builder below each branch
export PRE_CTS_TCL = $(TIC_ROOT)/flow/clock_trunk.tcl
export MIN_CLK_ROUTING_LAYER = M5

# branch balance, memory clock pins, then repair with the SDC read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TIC_ROOT)/flow/post_cts.tcl
# Flat timing of abutted instances read hold a few ps worse than the block alone.
export HOLD_SLACK_MARGIN = 6
