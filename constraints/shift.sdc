# IF detector scan shift mode

set core_period 40.0
set ring_period 40.0
source constraints/common.sdc

# Hold scan enable and test mode on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Every port at a quarter of the shift period outside
set quarter [expr {0.25 * $core_period}]
set core_inputs [get_ports {adc_* stim_step_ack stim_sync stim_lock res_ready core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {stim_trim* stim_step_req res_data* res_tag* res_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $quarter $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $quarter $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$ring_outside -max $quarter [get_ports {ring_in_* ring_rst_n scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_* ring_rst_n scan_in[7]}]
set_output_delay {*}$ring_outside -max $quarter [get_ports {ring_out_* scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_* scan_out[7]}]

# test_mode takes the resets straight from the pins to every resettable flop. In test mode both resets
# change only while both clocks are stopped (integration notes, Scan), so no clock edge falls in their
# removal window and the removal check is not made. Recovery keeps a one-period bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

source constraints/bridge.sdc
