# bobbio_ec scan shift constraints (ps, fF)

# Clocks, both at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# Hold shift and test mode on: every flop takes its scan input, the clock gates pass every edge
# and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Memories have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set west_outputs [get_ports {se_ready[*]}]
set east_outputs [get_ports {bs_valid[*] bs_last[*] bs_data[*] bs_bytes[*]}]
set ring_outputs [get_ports {ring_in_ready ring_out[*] ring_out_valid}]
set south_outputs [get_ports {pwr_av1_idle scan_out[*]}]
set_load 4 $west_outputs
set_load 8 $east_outputs
set_load 4 $ring_outputs
set_load 4 $south_outputs

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Scan ports, south: the last chain is on ring_clk
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_scan_input [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_output [get_ports "scan_out\[$ring_chain\]"]
set_input_delay {*}$clk_edge -max 4000 $clk_scan_inputs
set_input_delay {*}$clk_edge -min 0 $clk_scan_inputs
set_output_delay {*}$clk_edge -max 4000 $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0 $clk_scan_outputs
set_input_delay {*}$ring_edge -max 4000 $ring_scan_input
set_input_delay {*}$ring_edge -min 0 $ring_scan_input
set_output_delay {*}$ring_edge -max 4000 $ring_scan_output
set_output_delay {*}$ring_edge -min 0 $ring_scan_output

# Functional ports, which the tester holds or ignores during shift
set clk_inputs [get_ports {se_valid[*] se_data[*] bs_ready[*]}]
set clk_outputs [get_ports {se_ready[*] bs_valid[*] bs_last[*] bs_data[*] bs_bytes[*] pwr_av1_idle}]
set ring_inputs [get_ports {ring_in[*] ring_in_valid ring_out_ready}]
set_input_delay {*}$clk_edge -max 4000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 4000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Asynchronous inputs
# In test mode rst_n and ring_rst_n bypass their synchronizers and pwr_av1_iso still drives the
# clamps directly. The tester changes them only with the clocks stopped, so bound them to one
# shift period and drop hold.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n pwr_av1_iso}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n pwr_av1_iso}]

# Crossings between clk and ring_clk
# Every chain stays on one clock, so no shift data crosses between the clocks, and the
# functional crossings keep their functional bound without a hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound and reason in the other direction.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
