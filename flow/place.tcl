# setup repair before the tree
# the stock flow repairs timing only once the tree is built, so the placed database is
# repaired here with ideal clocks; flops keep their LVT masters, which the clock tree and
# the floorplan targets expect
set_dont_use [get_lib_cells {SDF*_SL DFF*_SL ICG*_SL}]

# operand data is repaired against a budget 40 ps short of its own, the margin that the
# final revision's read checks need on these outputs; the budget is restored afterwards
set_output_delay -clock clk -max 805 [get_ports operand_data*]
repair_timing -setup -setup_margin 5 -max_utilization 60 -verbose
set_output_delay -clock clk -max 765 [get_ports operand_data*]

unset_dont_use [get_lib_cells {SDF*_SL DFF*_SL ICG*_SL}]
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max -digits 1

# supplies of the cells that buffering and repair added
global_connect
