# functional constraints of the speed grade, clk at 1.25 GHz (eight times the 156.25 MHz reference)
# as the product grade's, with the core period in every bound that counts one core cycle
# times in ps, loads in fF

# clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# functional mode holds the tester's controls low, so scan muxes and reset bypasses stay off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# clk: plaintext and record streams
set core [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core -max 366 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 366 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# pclk: apb and interrupt
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# asynchronous resets
# rst_n asserts without a clock and is released through its synchronizer, so only a delay bound applies
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn asserts without a clock and is released through its synchronizer, so only a delay bound applies
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossings
# clk and pclk are unrelated; a crossing must settle within one core cycle so the receiving synchronizer sees a stable value
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# hold between unrelated clocks has no meaning, since their edges drift across each other
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# scan ports
# the tester drives scan_in and reads scan_out in the test modes alone, so here they are cut from their chains' clocks
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core 0 $scan_core_inputs
set_output_delay {*}$core 0 $scan_core_outputs
set_input_delay {*}$apb 0 [get_ports scan_in[15]]
set_output_delay {*}$apb 0 [get_ports scan_out[15]]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
