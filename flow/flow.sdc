# Constraints of the layout flow
# The flow's main mode is the functional one. After the clock tree the repairs
# and the stage reports also read the capture mode beside it (flow/modes.tcl),
# where scan_en is free, so hold is mended on the scan paths there, and the
# scan enables are timed at the scan clock and not at half the clk period.
source $::env(NLIC_ROOT)/constraints/func.sdc
