# one more setup and hold repair over the global routes, with a legaliser that moves only the
# cells that the repair adds or resizes
# The global-routing stage (flow/grt_repair.tcl) legalises every cell after its setup and hold
# repair and routes the moved nets again. On the final revision's tree of commit 9c3b16f the
# repair reached -30.5 ps by its own count, and the legaliser then moved cells by up to 32.7 um
# (8,466 um in all): the saved database read -107.4 ps over its global routes (TNS -17.1 ns),
# worst through a node of placement's buffer tree on the target decode whose wire had grown
# from 31.5 fF over placement's estimate to 55.8 fF. A second repair with a legaliser that
# moved every cell (runs 40 to 42) had lost its gain again to the same legaliser. Here every
# cell that keeps its master and place is locked while the legaliser runs, and placed again
# after it, as in the ECO stage (flow/eco_slew.tcl); the global routes of the changed nets are
# then made again incrementally. On that database (run 54) the step read -40.3 ps (TNS
# -2.25 ns) with no pin over the slew limit, and its legaliser moved cells by 5.6 um at most.
# It reads 5_1_grt_stage.odb, the stage's own result, and writes 5_1_grt.odb, which the
# detailed route takes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_stage.odb 5_1_grt_stage.sdc
set ::clock_tree_built 1
source $::env(HISTORY_UNIT_SDC)
set_dont_use $::env(DONT_USE_CELLS)
# the stage's wire RC (flow/grt_repair.tcl)
if {[info exists ::env(GRT_REPAIR_WIRE_RC)] && $::env(GRT_REPAIR_WIRE_RC) ne ""} {
  source $::env(GRT_REPAIR_WIRE_RC)
}
set block [ord::get_db_block]

proc locked_report {when} {
  estimate_parasitics -global_routing
  puts "grt locked repair: $when (global-routing estimates)"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "grt locked repair: [sta::max_slew_violation_count] pins over the slew limit,\
    [sta::max_capacitance_violation_count] over the capacitance limit"
}
locked_report "before the repair"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] "[[$inst getMaster] getName]@[join [$inst getLocation] ,]"
}
# the setup repair holds the operand outputs 25 ps short, as the stage's repair does
# (flow/grt_repair.tcl); it works on the worst 20% of the failing endpoints
set core [at_mean_arrival clk]
set_output_delay {*}$core -max 790 [get_ports operand_data*]
repair_timing -setup -setup_margin 15 -repair_tns 20 -verbose
set_output_delay {*}$core -max 765 [get_ports operand_data*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $before $name] eq "[[$inst getMaster] getName]@[join [$inst getLocation] ,]"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "grt locked repair: [llength $locked] cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] free"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_locked_repair.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
locked_report "after the repair"

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
