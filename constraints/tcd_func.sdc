# Functional mode of tcd (times in ps, capacitance in fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 666.67 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable held off
# Shifting is timed in its own mode, so the functional mode fixes the scan multiplexers and the clock gates' test enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their own delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Feature stream
set feature_inputs [get_ports {feat_tvalid feat_tlast feat_tdata[*] feat_tuser[*]}]
set_input_delay {*}$core -max 267 $feature_inputs
set_input_delay {*}$core -min 0 $feature_inputs
set_output_delay {*}$core -max 267 [get_ports feat_tready]
set_output_delay {*}$core -min 0 [get_ports feat_tready]

# Template stream
set template_inputs [get_ports {tmpl_tvalid tmpl_tlast tmpl_tdata[*] tmpl_tuser[*]}]
set_input_delay {*}$core -max 333 $template_inputs
set_input_delay {*}$core -min 0 $template_inputs
set_output_delay {*}$core -max 333 [get_ports tmpl_tready]
set_output_delay {*}$core -min 0 [get_ports tmpl_tready]

# Detection stream
set detection_outputs [get_ports {det_tvalid det_tlast det_tdata[*]}]
set_input_delay {*}$core -max 300 [get_ports det_tready]
set_input_delay {*}$core -min 0 [get_ports det_tready]
set_output_delay {*}$core -max 300 $detection_outputs
set_output_delay {*}$core -min 0 $detection_outputs

# Register ring
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 2500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Core reset
# rst_n is asserted without regard to clk and released through the reset synchronizer, so its path is only bounded to one core period and has no hold check.
set_max_delay 666.67 -ignore_clock_latency -from [get_ports rst_n]
# The release is synchronized, so the raw input has no hold or removal check.
set_false_path -hold -from [get_ports rst_n]

# Scan ports
# The chains shift only in the shift mode, so here the ports keep half a core period outside, as the shift mode gives them of its own period.
set_input_delay {*}$core -max 333 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core -max 333 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
# Chain 7 ends on the ring flops (the flow's SCAN_RING_CHAIN), so its output counts from ring_clk.
set_output_delay {*}$ring -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# Scan outputs
# The chains are observed only while shifting, which the shift mode times, so functional paths to scan_out are not timed.
set_false_path -to [get_ports {scan_out[*]}]

# Crossings between clk and ring_clk
# The ring handshake holds address, data and read data stable until the other side's two-flop synchronizer has passed the request or acknowledge, so every path between the asynchronous clocks is bounded to one core period and has no hold check.
set_max_delay 666.67 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Paths from ring_clk to clk are bounded alike.
set_max_delay 666.67 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The held data changes only while the request is low, so no hold check from clk to ring_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Nor from ring_clk to clk, for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
