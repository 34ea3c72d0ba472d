foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/$::env(TIMING_DATABASE)

# after the tree the clocks are propagated, and port budgets count from the mean arrival
if {[regexp {^[4-6]_} $::env(TIMING_DATABASE)]} {
  set ::clock_tree_built 1
}
# parasitics before the constraints, which pick their reference register on the timed tree,
# and again after them
source $::env(LAYER_PARASITICS_FILE)
# the clock tree is routed on M5 and M6 (flow/global_route.tcl), so its wires are estimated as M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_sdc flow/constraints/func.sdc
estimate_parasitics -placement

# path groups by interface
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
