# nlic, functional mode

# Core clock period
# A speed-grade build gets its period from make in NLIC_CLK_PERIOD_NS.
# Without it, as at sign-off, the release's period below holds, and it must
# equal the period in design.json.
set clk_period_ns 6.667
if {[info exists ::env(NLIC_CLK_PERIOD_NS)]} {
    set clk_period_ns $::env(NLIC_CLK_PERIOD_NS)
}
# The derived times are worked in whole picoseconds, because in binary
# 7.519 * 500 is 3759.4999... and would round the half period down.
set clk_period_ps [expr {round($clk_period_ns * 1000)}]
set clk_period [format %.3f [expr {$clk_period_ps / 1000.0}]]
# rst_n and every crossing: one period, rounded down to 0.1 ns (6.6 at 6.667)
set crossing_delay [format %.1f [expr {$clk_period_ps / 100 / 10.0}]]
# Scan and test ports: half a period, rounded up to 1 ps (3.334 at 6.667)
set half_period [format %.3f [expr {($clk_period_ps + 1) / 2 / 1000.0}]]

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Scan shift and test mode are off in normal operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The kit's fan-out limit, so that synthesis builds the trees
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers, which the
# helper finds once the clock tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Received composite
set composite_in [get_ports {comp_valid comp_mark comp_i[*] comp_q[*]}]
set_input_delay {*}$core -max 3.0 $composite_in
set_input_delay {*}$core -min 0.0 $composite_in
set_output_delay {*}$core -max 3.0 [get_ports comp_ready]
set_output_delay {*}$core -min 0.0 [get_ports comp_ready]

# Decisions
set decision_in [get_ports {dec*_valid dec*_symbol[*] dec*_phase[*]}]
set_input_delay {*}$core -max 3.4 $decision_in
set_input_delay {*}$core -min 0.0 $decision_in
set_output_delay {*}$core -max 3.4 [get_ports dec*_ready]
set_output_delay {*}$core -min 0.0 [get_ports dec*_ready]

# Cleaned composite
set clean_out [get_ports {clean_valid clean_i[*] clean_q[*]}]
set_output_delay {*}$core -max 3.0 $clean_out
set_output_delay {*}$core -min 0.0 $clean_out
set_input_delay {*}$core -max 3.0 [get_ports clean_ready]
set_input_delay {*}$core -min 0.0 [get_ports clean_ready]

# AHB-Lite, with hresetn as an hclk input
set fabric_in [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 10.0 $fabric_in
set_input_delay {*}$fabric -min 0.0 $fabric_in
set_output_delay {*}$fabric -max 10.0 $fabric_out
set_output_delay {*}$fabric -min 0.0 $fabric_out

# Scan and test ports, half of the period of each clock they reach
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $half_period $test_in
set_input_delay {*}$core -min 0.0 $test_in
set_input_delay {*}$fabric -max 10.0 -add_delay $test_in
set_input_delay {*}$fabric -min 0.0 -add_delay $test_in
set_input_delay {*}$core -max $half_period [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$fabric -max 10.0 [get_ports scan_in[7]]
set_input_delay {*}$fabric -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$core -max $half_period [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$fabric -max 10.0 [get_ports scan_out[7]]
set_output_delay {*}$fabric -min 0.0 [get_ports scan_out[7]]

# Core reset
set_input_delay {*}$core -max 0.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# rst_n is asynchronous and reaches the core only through its reset
# synchronizer, which asserts at once and releases on clk. Its path is bounded
# to one clk period so that every asserting edge lands inside one cycle, and it
# has no hold relation to clk.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between hclk and clk
# The two clocks are asynchronous. Each crossing below is bounded to one clk
# period, clock latency aside, so that the receiving side sees a change within
# one of its cycles, and has no hold relation. The synchronizers' second stages
# and everything after them are timed normally in their own domain.

# The request level from the slave into the core's two-flop synchronizer.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_cells u_regs.u_request_sync.*]
set_false_path -hold -from [get_clocks hclk] -to [get_cells u_regs.u_request_sync.*]

# The acknowledge and core-ready levels from the register file into the
# slave's two-flop synchronizers.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_ahb.u_acknowledge_sync.* u_ahb.u_core_ready_sync.*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_ahb.u_acknowledge_sync.* u_ahb.u_core_ready_sync.*}]

# Address, direction and write data are held by the slave while the request is
# high, and the core reads them only after the synchronized request has risen,
# two clk cycles after they settled at the latest.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells {u_ahb.address* u_ahb.write$* u_ahb.write_data*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_ahb.address* u_ahb.write$* u_ahb.write_data*}] -to [get_clocks clk]

# Read data is held by the core while the acknowledge is high, and the slave
# reads it only after the synchronized acknowledge has risen.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells u_regs.read_data*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells u_regs.read_data*] -to [get_clocks hclk]

# The flag that turns a write during a memory test into an ERROR is held with
# the acknowledge in the same way.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells u_regs.write_refused*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells u_regs.write_refused*] -to [get_clocks hclk]
