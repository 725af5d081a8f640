# After the clock tree: both modes' constraints again, then repair
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# Timing of the tree before repair
set reports $::env(REPORTS_DIR)
report_clock_latency -digits 3 > $reports/4_cts_latency.rpt
report_worst_slack -max -digits 3 > $reports/4_cts_unrepaired.rpt
report_worst_slack -min -digits 3 >> $reports/4_cts_unrepaired.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/4_cts_unrepaired_hold.rpt

# Setup first, then hold only where it misses
# Hold cells added while setup is still being repaired would be sized and
# moved again, and ends that already meet the margin need none.
repair_timing_helper -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -verbose
detailed_placement
estimate_parasitics -placement
