# Probe, not part of the flow: useful skew at the registers that end the setup misses left
# after the ECO stage. It reads the stage's result (5_route.odb) with the parasitics extracted
# for the swaps (5_4_eco_slew.spef), puts a delay buffer on the clock pin of each register that
# may take one, and reports setup, hold and the operand outputs' worst slack before and after,
# with placement estimates on the new clock nets. It writes no database.
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
#     FLOW_VARIANT=final VERILOG_FILES="..." run RUN_SCRIPT=$PWD/scripts/useful_skew_probe.tcl
# The misses are input paths, timed from the mean late clock arrival of clk's registers
# (at_mean_arrival) to a register whose capture clock is taken early (derated by 0.95): in run 49
# the capture clock of registers.slice[53].bit_slice.word[5] is 0.300 ns at SS against the
# reference's 0.349 ns, while its late arrival, 351.2 ps over the flow's extraction, is at the
# mean. A later capture edge moves the register away from the mean, which the port-register
# skew limit bounds, and takes time from the paths that start at it; flow/eco_skew.tcl chooses
# the registers that may take one, and says how.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set eco_spef 5_4_eco_slew.spef
source $::env(HISTORY_UNIT_FLOW)/eco_parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(HISTORY_UNIT_FLOW)/eco_skew.tcl

proc probe_state {label} {
  set operand [get_property [lindex [find_timing_paths -to [get_ports operand_data*] -path_delay max -group_path_count 1] 0] slack]
  set setup [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "useful_skew_probe %s: setup %+.1f ps (TNS %.1f ps), hold %+.1f ps, operand outputs %+.1f ps" \
    $label $setup $tns $hold $operand]
}
probe_state "before"
skew_insert [skew_select]
foreach name $skew_added {
  set output [get_pins "$name/Y"]
  puts [format "useful_skew_probe: %s adds %.1f ps at SS" $name \
    [expr {[get_property $output arrival_max_rise] - [get_property [get_pins "$name/A"] arrival_max_rise]}]]
}
probe_state "after"
report_checks -path_delay max -group_path_count 5 -format end
