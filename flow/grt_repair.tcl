# repair over the global routes (POST_GLOBAL_ROUTE_TCL)
# The flow's last buffering repair otherwise runs after the tree, over placement estimates.
# The global router then detours the register file's write-enable decode nets: the tree's
# repair ended at +0.1 ps, the same design read -228.0 ps over its global routes (run 11), and
# sign-off of its detailed route -231.1 ps (run 15). Slew, capacitance, setup and hold are
# therefore repaired once more here, over the global routes, and the nets that the repair and
# the legaliser change are routed again incrementally, so that the one detailed route starts
# from guides that hold the repaired netlist. On run 14's tree (run 18) the stage went from
# -228.0 to -13.4 ps of setup and from -17.6 to +6.6 ps of hold over the global routes, with
# no slew or capacitance violation left, in 31 minutes at 4 threads.
# Further passes of the setup and hold repair after the legaliser were tried and are not kept:
# they took the stage from -26.9 to -8.0 and +4.9 ps over the global routes (run 41), but a
# database repaired that way (run 40) ended at -20.3 ps after its detailed route and the ECO
# stage, against run 37's -9.2 ps from the stage as it is, and a third pass took the final
# revision from -23.8 back to -40.4 ps (run 42).
set ::clock_tree_built 1
source $::env(HISTORY_UNIT_SDC)
set_dont_use $::env(DONT_USE_CELLS)
# the wire RC of this stage's estimates: the kit's layer figures, or, where GRT_REPAIR_WIRE_RC
# names a file (the final revision, flow/config.mk), the figures fitted to run 19's extraction
# (flow/wire_rc_routed.tcl), which the stage's reports and repairs then use throughout
if {[info exists ::env(GRT_REPAIR_WIRE_RC)] && $::env(GRT_REPAIR_WIRE_RC) ne ""} {
  source $::env(GRT_REPAIR_WIRE_RC)
}

proc grt_repair_report {when} {
  estimate_parasitics -global_routing
  puts "grt repair: $when (global-routing estimates)"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators -max_count 5
}

# the legaliser, retried with a wider search where new buffers land in crowded rows beside
# the register file (as after the tree), inside an incremental route of the nets it moves
proc grt_repair_legalise {report} {
  global_route -start_incremental
  if {[catch {detailed_placement} message]} {
    puts "grt repair: retrying detailed placement: $message"
    detailed_placement -max_displacement {2000 400}
  }
  global_route -end_incremental -congestion_report_file $report
}

grt_repair_report "before repair"

# slew and capacitance with margins of 30% and 20%. With 10% (run 19) the routed slews still
# reached 366 ps against 320 on 78 pins: placement's buffer trees on high-fanout selects (a BUFx10
# into 117 pins, a BUFx5 into 29 over 102 um), whose routed slew is up to 27% above this stage's
# estimate
repair_design -slew_margin 30 -cap_margin 20 -verbose
grt_repair_legalise $::env(REPORTS_DIR)/congestion_grt_repair_design.rpt

# setup with a margin of 15 ps on every endpoint, which the detailed route takes up (run 19:
# -26.4 ps here, -43.9 ps over the routed parasitics), and the operand outputs held a further
# 25 ps short of their budget, so that they still aim at their 40 ps margin; then hold at the
# flow's margin
estimate_parasitics -global_routing
set core [at_mean_arrival clk]
set_output_delay {*}$core -max 790 [get_ports operand_data*]
set ::env(SETUP_SLACK_MARGIN) 15
repair_timing_helper -setup
unset ::env(SETUP_SLACK_MARGIN)
set_output_delay {*}$core -max 765 [get_ports operand_data*]
repair_timing_helper -hold
grt_repair_legalise $::env(REPORTS_DIR)/congestion_grt_repair_timing.rpt

# the setup repair and the legaliser can leave nets of placement's buffer trees over the slew
# limit (the final revision's run 53: 17 pins up to 394 ps, one of them on the worst path,
# -146.7 ps with 124 ps of wire from a BUFx5 into 20 pins), so slew and capacitance are
# repaired once more where a pin is over its limit
estimate_parasitics -global_routing
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
puts "grt repair: $slew_pins pins over the slew limit, $cap_pins over the capacitance limit"
if {$slew_pins > 0 || $cap_pins > 0} {
  repair_design -slew_margin 30 -cap_margin 20 -verbose
  grt_repair_legalise $::env(REPORTS_DIR)/congestion_grt_repair_slew.rpt
}

# supplies of the cells that the repair added
global_connect
grt_repair_report "after repair"
