# The figures that a trial of the ECO stage is judged by, over the whole design: the worst setup
# slack, the TNS, the worst hold slack and the operand outputs' worst setup slack, all in ps
# (sourced by flow/eco_size.tcl and flow/eco_hold.tcl)
proc trial_operand_slack {} {
  set paths [find_timing_paths -to [get_ports operand_data*] -path_delay max -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

proc trial_figures {} {
  return [list [sta::worst_slack -max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::worst_slack -min] [trial_operand_slack]]
}

# swaps a cell to the given master and returns the figures before and after the swap, each with
# the value of the command own (the trial's own figure) last
proc trial_swap {inst to own} {
  set before [concat [trial_figures] [uplevel 1 $own]]
  $inst swapMaster $to
  return [list $before [concat [trial_figures] [uplevel 1 $own]]]
}
