# IF detector functional mode

set core_period 12.5
set ring_period 40.0
source constraints/common.sdc

# Hold scan and test off. The flow's own constraints leave both free.
if {![info exists scan_test_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# West edge, ADC samples and overrange
set_input_delay {*}$core_outside -max 5.6 [get_ports {adc_*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {adc_*}]

# East edge, stimulus port
set_input_delay {*}$core_outside -max 8.1 [get_ports {stim_step_ack stim_sync stim_lock}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {stim_step_ack stim_sync stim_lock}]
set_output_delay {*}$core_outside -max 8.1 [get_ports {stim_trim* stim_step_req}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {stim_trim* stim_step_req}]

# North edge, result port
set_input_delay {*}$core_outside -max 5.0 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 5.0 [get_ports {res_data* res_tag* res_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {res_data* res_tag* res_valid}]

# North edge, register ring
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_in_*}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_*}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_out_*}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_*}]

# South edge, scan enable, test mode and chains at a quarter of the period outside
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_chains
set_input_delay {*}$core_outside -min 0.0 $core_chains
set_input_delay {*}$ring_outside -max [expr {0.25 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] $core_chains
set_output_delay {*}$core_outside -min 0.0 $core_chains
set_output_delay {*}$ring_outside -max [expr {0.25 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# The resets assert asynchronously and are released through a reset synchronizer in each domain.
# Bound the pin to synchronizer path to one core period and drop its hold check.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

source constraints/bridge.sdc
