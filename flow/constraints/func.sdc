set core_period 1176
set ring_period 10000
source flow/constraints/common.sdc

# functional mode
# the test controls are held inactive
set_case_analysis 0 [get_ports scan_mode]
if {![info exists scan_enable_free]} {
  # the flow reads this file with scan_enable free, so that shift paths also get hold repair
  set_case_analysis 0 [get_ports scan_enable]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# north edge
set_input_delay {*}$core -max 530 [get_ports {dispatch_valid* dispatch_meta*}]
set_input_delay {*}$core -min 0 [get_ports {dispatch_valid* dispatch_meta*}]
set_output_delay {*}$core -max 530 [get_ports dispatch_ready]
set_output_delay {*}$core -min 0 [get_ports dispatch_ready]
set_input_delay {*}$core -max 765 [get_ports operand_select*]
set_input_delay {*}$core -min 0 [get_ports operand_select*]
set_input_delay {*}$core -max 530 [get_ports {flush_valid flush_tag*}]
set_input_delay {*}$core -min 0 [get_ports {flush_valid flush_tag*}]
set_output_delay {*}$core -max 590 [get_ports {retire_count* flush_request_* machine_check}]
set_output_delay {*}$core -min 0 [get_ports {retire_count* flush_request_* machine_check}]

# east edge
set_input_delay {*}$core -max 590 [get_ports writeback_*]
set_input_delay {*}$core -min 0 [get_ports writeback_*]
set_output_delay {*}$core -max 765 [get_ports operand_data*]
set_output_delay {*}$core -min 0 [get_ports operand_data*]

# south edge, ring
set_input_delay {*}$ring -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# resets
# both resets are asserted asynchronously and reach only their synchronizers in this mode, so
# they keep a bound of one core period and no hold check
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# scan ports
# scan_enable is 0 in this mode, so no flop takes a scan input; the inputs are held at 0, which
# leaves them out of the port budgets, and each scan output is timed on its chain's clock
if {[info exists scan_enable_free]} {
  # the flow times the scan inputs too, so that repair gives them the hold time that shift
  # mode needs (123 of them missed by up to 53 ps at FF, run 09)
  set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set_input_delay {*}$core -max 0 $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
  set_input_delay {*}$ring -max 0 [get_ports {scan_in[7]}]
  set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
} else {
  set_case_analysis 0 [get_ports scan_in*]
}
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core 0 $core_scan_out
set_output_delay {*}$ring 0 [get_ports {scan_out[7]}]
# each chain's last flop also drives its scan output here, where the output carries nothing
set_false_path -to [get_ports scan_out*]
