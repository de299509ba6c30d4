# times in ps, capacitances in fF

# core clock, 850 MHz unless the 1 GHz grade's constraints set the period first
if {![info exists core_period]} {
  set core_period 1176
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock, asynchronous to the core clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical view only, so they take 10% instead of 5%
# their setup time grows by the same 10%; a smaller hold time would be optimistic, so hold keeps the view's
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# drivers and loads at the pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# functional mode: scan flops take D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# packet engine, south edge
set pe_inputs [get_ports {pe_rx_data[*] pe_rx_valid pe_tx_ready}]
set_input_delay {*}$core_outside -max 765 $pe_inputs
set_input_delay {*}$core_outside -min 0 $pe_inputs
set pe_outputs [get_ports {pe_rx_ready pe_tx_data[*] pe_tx_valid}]
set_output_delay {*}$core_outside -max 765 $pe_outputs
set_output_delay {*}$core_outside -min 0 $pe_outputs

# trace replay, west edge
set trace_inputs [get_ports {trace_open_data[*] trace_open_valid trace_done_ready}]
set_input_delay {*}$core_outside -max 530 $trace_inputs
set_input_delay {*}$core_outside -min 0 $trace_inputs
set trace_outputs [get_ports {trace_open_ready trace_done_data[*] trace_done_valid}]
set_output_delay {*}$core_outside -max 530 $trace_outputs
set_output_delay {*}$core_outside -min 0 $trace_outputs

# register ring, north edge
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan ports carry no data in this mode, because scan_en is 0 and every flop ignores SI
# they are bounded to one core cycle instead of timed, and have no hold check
set core_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside 0 $core_scan_ports
set ring_scan_ports [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside 0 $ring_scan_ports
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set core_scan_ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside 0 $core_scan_ports
set ring_scan_ports [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside 0 $ring_scan_ports
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# resets enter asynchronously and reach only their synchronizers' first stages
# they are bounded to one core cycle instead of timed, and have no hold check
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set reset_inputs [get_ports {rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# the ring handshake crosses between the two clocks through synchronizers, with address and data held stable
# while the request is up; each path is bounded to one core cycle instead of timed, and has no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
