# Iksano-ROI functional mode

# The layout is built for the 1.25 GHz grade. Sign-off of the 1.125 GHz grade
# sets CORE_PERIOD to 888.88.
set core_period 800
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
set reg_period 5000

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Register clock
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Test controls
if {![info exists ::env(FLOW_TEST_CONTROLS_FREE)]} {
    # Hold scan_mode and scan_en low, because no scan operation happens in this
    # mode. The implementation flow leaves both free so that the shift paths
    # also get hold repair.
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the SRAM macros to 10%, because their Liberty has only a
# typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# Pixel and weight streams
set stream_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser pix_tid[*] wgt_tdata[*] wgt_tvalid wgt_tlast}]
set stream_outputs [get_ports {pix_tready wgt_tready}]
set_input_delay {*}$core_clock -max 355 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 355 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# Offset-map port
set map_inputs [get_ports {map_rd_en map_rd_addr[*]}]
set map_outputs [get_ports {map_rd_data[*]}]
set_input_delay {*}$core_clock -max 445 $map_inputs
set_input_delay {*}$core_clock -min 0 $map_inputs
set_output_delay {*}$core_clock -max 445 $map_outputs
set_output_delay {*}$core_clock -min 0 $map_outputs

# Register port and interrupt
set register_inputs [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] irq}]
set_input_delay {*}$reg_clock -max 2250 $register_inputs
set_input_delay {*}$reg_clock -min 0 $register_inputs
set_output_delay {*}$reg_clock -max 2250 $register_outputs
set_output_delay {*}$reg_clock -min 0 $register_outputs

# Test ports
# The scan ports carry no data in this mode, so they get half the core period
# on each side, which keeps them timed without binding. Chain 15 holds the
# clk_reg flops, so its ports follow clk_reg. The test controls are held or,
# in the implementation flow, arrive with the clock.
set scan_budget [expr {floor($core_period / 2.0)}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$reg_clock -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_clock -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[15]}]
set_input_delay {*}$core_clock 0 [get_ports {scan_mode scan_en}]

# Clock crossings
# Bound every crossing between the two asynchronous clocks to one clk_core
# period, so that the bits of a handshake arrive within one core cycle of each
# other. Hold has no meaning across asynchronous clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Reset inputs
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_input_delay {*}$reg_clock 0 [get_ports rst_reg_n]
# Bound the reset pins to one clk_core period into their synchronizers, and
# leave their hold unchecked, because they are asynchronous inputs.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
