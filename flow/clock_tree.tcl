# Repair after the clock tree

# Time the ports from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(IMA_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
