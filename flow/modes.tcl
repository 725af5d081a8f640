# Functional and capture modes, for the repairs and reports after the tree
# The layout has one set of cells for both modes, so hold is repaired against
# each: func holds scan_en low, and capture leaves it free with test_mode high,
# which opens the observe flip-flops' clock gates and times the chain hops and
# both edges of scan_en at the scan clock. Setup repair sees capture too, where
# its 40 ns leaves nothing to mend. Each corner of the session is a scene of
# func, and capture gets a scene at each corner.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(NLIC_SDC)
read_sdc -mode capture $::env(NLIC_ROOT)/constraints/capture.sdc
define_scene capture_slow -mode capture -liberty $::env(SLOW_LIB_FILES)
define_scene capture_fast -mode capture -liberty $::env(FAST_LIB_FILES)
set_mode func
