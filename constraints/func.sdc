# bobbio_ec functional constraints (ps, fF)

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# Hold test mode and scan shift off in functional mode. The flow sets SCAN_PINS_FREE and leaves
# both free, so that shift paths get hold repair and the test-mode net gets buffered (held
# constant, it reached the clock gates with 1.17 ns of slew in run 3).
if {![info exists ::env(SCAN_PINS_FREE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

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

# Syntax-element ports, west
set west_inputs [get_ports {se_valid[*] se_data[*]}]
set_input_delay {*}$clk_edge -max 445 $west_inputs
set_input_delay {*}$clk_edge -min 0 $west_inputs
set_output_delay {*}$clk_edge -max 445 $west_outputs
set_output_delay {*}$clk_edge -min 0 $west_outputs

# Bitstream ports, east
set east_inputs [get_ports {bs_ready[*]}]
set_input_delay {*}$clk_edge -max 500 $east_inputs
set_input_delay {*}$clk_edge -min 0 $east_inputs
set_output_delay {*}$clk_edge -max 500 $east_outputs
set_output_delay {*}$clk_edge -min 0 $east_outputs

# Configuration ring, south
set ring_inputs [get_ports {ring_in[*] ring_in_valid ring_out_ready}]
set_input_delay {*}$ring_edge -max 5000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 5000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# AV1 idle flag to the power controller, south
set_output_delay {*}$clk_edge -max 555 [get_ports pwr_av1_idle]
set_output_delay {*}$clk_edge -min 0 [get_ports pwr_av1_idle]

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
set_input_delay {*}$clk_edge -max 445 $clk_scan_inputs
set_input_delay {*}$clk_edge -min 0 $clk_scan_inputs
set_output_delay {*}$clk_edge -max 445 $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0 $clk_scan_outputs
set_input_delay {*}$ring_edge -max 5000 $ring_scan_input
set_input_delay {*}$ring_edge -min 0 $ring_scan_input
set_output_delay {*}$ring_edge -max 5000 $ring_scan_output
set_output_delay {*}$ring_edge -min 0 $ring_scan_output

# Asynchronous inputs
# rst_n is asserted at any time and reaches only its synchronizers' set and reset pins. Bound it
# to one clk period and drop hold.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# pwr_av1_iso reaches its synchronizer and the clamps in u_iso. The clamped outputs are 0 on both
# sides of every change, because it rises only while the AV1 domain is idle and falls only while
# the domain is held in reset, and the packers load AV1 data only under the clamped valid. Bound
# it to two clk periods and drop hold.
set_max_delay 2222 -ignore_clock_latency -from [get_ports pwr_av1_iso]
set_false_path -hold -from [get_ports pwr_av1_iso]
# ring_rst_n is asserted at any time and reaches only its ring_clk synchronizer. Bound it to one
# ring_clk period and drop hold.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Every crossing goes through a two-flop synchronizer or is held
# by the four-phase configuration handshake, so one clk period bounds the skew between bits.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound and reason in the other direction.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
