# Power recovery on global routes

# Cells off the critical paths are sized down until setup reaches the margin at
# the slow corner. Smaller cells can shorten a hold path by their lighter input
# load, so hold is mended again afterwards, and only where it now misses.
set reports $::env(REPORTS_DIR)
report_power -corner slow -digits 4 > $reports/5_1_power_before_recovery.rpt

global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN) -verbose

# The timing repairs on global routes and the recovery itself can leave slew
# and capacitance misses, which only the electrical repair mends, so it runs
# once more.
repair_design -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_post_power_recovery.rpt
estimate_parasitics -global_routing

report_power -corner slow -digits 4 > $reports/5_1_power_after_recovery.rpt
report_worst_slack -max -digits 3 > $reports/5_1_after_recovery.rpt
report_worst_slack -min -digits 3 >> $reports/5_1_after_recovery.rpt
