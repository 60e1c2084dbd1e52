# Dundalk-IMA clock tree settings

# Leaves of eight sinks at most, the kit's fan-out limit
export CTS_CLUSTER_SIZE = 8

# SRAM clocks ahead of the registers, built by the tree as skew
export PRE_CTS_TCL = $(IMA_FLOW_DIR)/sram_clock.tcl
export IMA_SRAM_CLOCK_LEAD = 1.0
export IMA_SRAM_LEAD_SLOW = 0.8
export IMA_SRAM_LEAD_FAST = 0.35

# Repair after the tree, with ports timed from its mean arrival
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(IMA_FLOW_DIR)/clock_tree.tcl
export IMA_FUNC_SDC = $(PROJECT_DIR)/constraints/ima_func.sdc
export HOLD_SLACK_MARGIN = 0.1
