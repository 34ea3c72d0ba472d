# after the tree: SRAM clock taps, then repair with the constraints read again
source $::env(HISTORY_UNIT_FLOW)/clock_taps.tcl

# port budgets follow the built tree, so the constraints are read again before the taps
# (which need the mean arrival) and again before repair (the taps move the mean slightly);
# the register-file gates are balanced first, since they move the mean
set ::clock_tree_built 1
source $::env(HISTORY_UNIT_SDC)
delay_register_gates BUFx2_ASAP7_75t_L 2
clear_parity_rules
sram_clock_taps
source $::env(HISTORY_UNIT_SDC)

# operand data is repaired against a budget 40 ps short of its own, as at placement, and
# the budget is restored afterwards
set core [at_mean_arrival clk]
set_output_delay {*}$core -max 805 [get_ports operand_data*]
repair_timing_helper
set_output_delay {*}$core -max 765 [get_ports operand_data*]

# hold buffers land in crowded rows beside the register file; a legalisation that
# fails there is retried with a wider search before the stage gives up
if {[catch {detailed_placement} message]} {
  puts "retrying detailed placement: $message"
  detailed_placement -max_displacement {2000 400}
}
global_connect
