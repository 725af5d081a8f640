# Constraints of the layout flow
source $::env(NLIC_ROOT)/constraints/func.sdc

# Scan enable
# The functional constraints hold scan_en low. The flow leaves it free, so
# that repair also sees the shift paths (the chain hops, the scan enable tree)
# and pads their hold; sign-off times each mode on its own file. test_mode
# stays low, so the paths it opens only in test are left to the shift mode.
unset_case_analysis [get_ports scan_en]

# scan_en has one input delay for each clock that it reaches. Each delay
# times only the registers of its own clock: scan_en is static while either
# clock runs, so an edge of one clock never launches it into the other.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
