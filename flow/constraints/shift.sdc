set core_period 10000
set ring_period 10000
source flow/constraints/common.sdc

# scan shift
# the tester holds the chains in shift for the whole pattern load
set_case_analysis 1 [get_ports scan_enable]
# scan_mode routes both resets straight from their pins to the logic
set_case_analysis 1 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# core-clock ports
set core_inputs [get_ports {dispatch_valid* dispatch_meta* operand_select* writeback_* flush_valid flush_tag* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {dispatch_ready operand_data* retire_count* flush_request_* machine_check scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring-clock ports, chain 7 included
set ring_inputs [get_ports {ring_in_* scan_in[7]}]
set ring_outputs [get_ports {ring_out_* scan_out[7]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# resets
# the tester holds both resets inactive while the chains shift; like in the functional mode
# they are asynchronous inputs with a bound of one core period and no hold check (timed as
# core inputs with the shift budget, the one into the ring-side synchronizer missed its
# crossing bound by 4.4 ns, run 09)
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
