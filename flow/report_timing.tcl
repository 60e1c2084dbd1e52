# Timing of a placed design

# Read both corners and the layout
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(IMA_DB)
read_sdc $::env(IMA_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summarize setup at the slow corner and hold at the fast one
set report $::env(IMA_REPORT)
set summary [open $report.summary w]
puts $summary "setup_wns_slow [worst_slack -max -scene slow]"
puts $summary "setup_tns_slow [total_negative_slack -max -scene slow]"
puts $summary "hold_wns_fast [worst_slack -min -scene fast]"
close $summary
report_wns -digits 3
report_tns -digits 3

# Write the worst paths and where their time goes
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $report.setup
report_checks -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
    -format end > $report.endpoints
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > $report.hold
report_failing_paths -format tsv -max_count 200 -file $report.failing.tsv
