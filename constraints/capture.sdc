# nlic, scan capture mode

# Core clock period
# The crossings keep the bound of the functional period in capture too. A
# speed-grade build gets that period from make in NLIC_CLK_PERIOD_NS. Without
# it, as at sign-off, the release's period below holds, and it must equal the
# period in design.json.
set clk_period_ns 6.667
if {[info exists ::env(NLIC_CLK_PERIOD_NS)]} {
    set clk_period_ns $::env(NLIC_CLK_PERIOD_NS)
}
# Every crossing: one period, worked in whole picoseconds and rounded down to
# 0.1 ns (6.6 at 6.667)
set clk_period_ps [expr {round($clk_period_ns * 1000)}]
set crossing_delay [format %.1f [expr {$clk_period_ps / 100 / 10.0}]]

# Clocks
# The tester pulses the capture at the 25 MHz scan clock on both clock ports.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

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
# test_mode stays high for the whole scan test, so the observe flip-flops'
# clock gates are open and the raw rst_n drives the core. scan_en is left
# free: it falls before the capture edge and rises again for the next shift,
# and both of its edges are timed here.
set_case_analysis 1 [get_ports test_mode]

# Drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The kit's fan-out limit, so that synthesis builds the trees
set_max_fanout 8 [current_design]

# Every port gets half of the scan period, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Core side
set core_in [get_ports {rst_n comp_valid comp_mark comp_i[*] comp_q[*] dec*_valid dec*_symbol[*] dec*_phase[*] clean_ready}]
lappend core_in {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {comp_ready dec*_ready clean_valid clean_i[*] clean_q[*]}]
lappend core_out {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 20.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 20.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# AHB side, with the hclk chain
set fabric_in [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[7]}]
set fabric_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[7]}]
set_input_delay {*}$fabric -max 20.0 $fabric_in
set_input_delay {*}$fabric -min 0.0 $fabric_in
set_output_delay {*}$fabric -max 20.0 $fabric_out
set_output_delay {*}$fabric -min 0.0 $fabric_out

# Scan enable and test mode reach both domains
# scan_en reaches every scan flip-flop's and clock gate's test enable, and
# through the SRAM hold every macro enable and its tap.
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 20.0 $test_in
set_input_delay {*}$core -min 0.0 $test_in
set_input_delay {*}$fabric -max 20.0 -add_delay $test_in
set_input_delay {*}$fabric -min 0.0 -add_delay $test_in

# Crossings between hclk and clk
# The clocks stay asynchronous in capture, and no chain crosses between them.
# Each functional crossing keeps its bound of one clk period, clock latency
# aside, and has no hold relation, as in functional mode.

# The request level from the slave into the core's two-flop synchronizer.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_cells u_regs.u_request_sync.*]
set_false_path -hold -from [get_clocks hclk] -to [get_cells u_regs.u_request_sync.*]

# The acknowledge and core-ready levels from the register file into the
# slave's two-flop synchronizers.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_ahb.u_acknowledge_sync.* u_ahb.u_core_ready_sync.*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_ahb.u_acknowledge_sync.* u_ahb.u_core_ready_sync.*}]

# Address, direction and write data, held by the slave while the request is
# high and read by the core only after the synchronized request has risen.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells {u_ahb.address* u_ahb.write$* u_ahb.write_data*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_ahb.address* u_ahb.write$* u_ahb.write_data*}] -to [get_clocks clk]

# Read data, held by the core while the acknowledge is high and read by the
# slave only after the synchronized acknowledge has risen.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells u_regs.read_data*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells u_regs.read_data*] -to [get_clocks hclk]

# The flag that turns a write during a memory test into an ERROR is held with
# the acknowledge in the same way.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells u_regs.write_refused*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells u_regs.write_refused*] -to [get_clocks hclk]
