# After the clock tree: constraints again, then repair
set ::clock_tree_built 1
read_sdc $::env(NLIC_SDC)
repair_timing_helper
detailed_placement
