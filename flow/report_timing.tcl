# Timing of a placed or routed design

# Read both corners and the layout
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(IMA_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate the wires of a placement, extract those of a routed design
set stage [expr {[info exists ::env(IMA_STAGE)] ? $::env(IMA_STAGE) : "place"}]
set report $::env(IMA_REPORT)
if {$stage eq "route"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $report.spef
    read_spef $report.spef
} else {
    estimate_parasitics -placement
}

# Read the constraints, against the tree's mean arrival once it is built
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(IMA_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Summarize setup at the slow corner and hold at both
set summary [open $report.summary w]
puts $summary "setup_wns_slow [worst_slack -max -scene slow]"
puts $summary "setup_tns_slow [total_negative_slack -max -scene slow]"
puts $summary "hold_wns_fast [worst_slack -min -scene fast]"
puts $summary "hold_wns_slow [worst_slack -min -scene slow]"
close $summary
report_wns -digits 3
report_tns -digits 3

# Write the worst paths and where their time goes
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $report.setup
report_checks -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -format end > $report.endpoints
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > $report.hold
report_checks -path_delay min -scenes slow -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > $report.hold_slow
report_failing_paths -format tsv -max_count 200 -file $report.failing.tsv
