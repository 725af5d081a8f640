# After the clock tree: constraints again, then repair
set ::clock_tree_built 1
read_sdc $::env(NLIC_SDC)
estimate_parasitics -placement

# Timing of the tree before repair
set reports $::env(REPORTS_DIR)
report_clock_latency -digits 3 > $reports/4_cts_latency.rpt
report_worst_slack -max -digits 3 > $reports/4_cts_unrepaired.rpt
report_worst_slack -min -digits 3 >> $reports/4_cts_unrepaired.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/4_cts_unrepaired_hold.rpt

repair_timing_helper
detailed_placement
estimate_parasitics -placement
