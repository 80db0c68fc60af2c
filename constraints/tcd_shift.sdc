# Scan shift mode of tcd (times in ps, capacitance in fF)

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives clk and ring_clk from one source at 100 MHz, so both are timed together.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable held on
# Shift mode times the chains alone, with every scan multiplexer on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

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

# Core ports
set core_inputs [get_ports {rst_n feat_tvalid feat_tlast feat_tdata[*] feat_tuser[*] tmpl_tvalid tmpl_tlast tmpl_tdata[*] tmpl_tuser[*] det_tready scan_in[*]}]
set core_outputs [get_ports {feat_tready tmpl_tready det_tvalid det_tlast det_tdata[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register ring
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
# Chain 7 ends on the ring flops (the flow's SCAN_RING_CHAIN), so its output counts from ring_clk.
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Resets
# rst_n and ring_rst_n are asserted without regard to the clocks and released through the reset synchronizers, so their paths are only bounded to one shift period and have no removal or hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The releases are synchronized, so the raw inputs have no hold or removal check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Functional crossings while shifting
# Every flip-flop takes its scan input while shifting, and the only chain path between the clocks runs from clk to ring_clk through the lockup latch, so paths from ring_clk to clk carry no shifted data and have no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
