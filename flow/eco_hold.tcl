# Hold mend of the threshold-voltage ECO (sourced by flow/eco_vt.tcl after its swaps)
# The setup swaps move cells to SLVT in bulk, and the useful-skew buffers of flow/eco_skew.tcl
# delay some capture clocks, so a short path between two registers can end under hold at the
# fast corner after the swaps. On run 61's base the setup swaps took the worst hold slack from
# -1.6 to -5.3 ps at FF, on scan connections between read-line registers (registers.operand_line
# QN straight to the next register's SI, with a useful-skew buffer on the capture clock), and
# sign-off failed hold at TT and FF on them.
# For each endpoint under the hold target at the end of the swaps, worst first, one cell at a
# time is tried, which changes no wire:
# - each cell of the data path one flavour slower, from the endpoint back to the launching
#   register (the launching register included), where the slower flavour's timing is loaded;
# - then the buffer that clocks the capturing register alone (a useful-skew buffer), one flavour
#   faster, so that the register captures earlier, then each buffer of the register's branch
#   above it (branch_buffers in flow/eco_vt.tcl);
# - then the capturing register one flavour slower, or else faster, which changes its hold time
#   and its clock pin's load.
# A trial is kept only where the endpoint's hold slack rises and, over the whole design, the
# worst hold slack stays at or above the lesser of its figure before and the hold target; the
# worst setup slack stays at or above the lesser of its figure before and the setup margin, and
# the TNS is no worse; the operand outputs' worst setup slack is no worse; and no register clock
# leaves the skew limit. The paths are read as names before any swap: a path read before a swap
# and expanded after it stopped the session in run 16 (an assertion in sta::Path::prevArc).
# Sign-off also judges hold at TT, which this session does not load: the target leaves margin
# for it at FF.
source $::env(HISTORY_UNIT_FLOW)/eco_trial.tcl
set hold_target 3.0
set hold_endpoints 60

# the hold slack of a pin over the loaded corners, in ps
proc pin_hold {name} {
  return [get_property [get_pins $name] slack_min]
}

# a hold path's cells as names: the data path's cells from the endpoint back, the launching
# register last, and the buffer that clocks the capturing register alone, or ""
proc hold_path_cells {endpoint} {
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1] 0]
  if {$path eq ""} {
    return [list {} ""]
  }
  set end_inst [sta::sta_to_db_inst [[get_pins $endpoint] instance]]
  set data {}
  foreach item [path_insts $path] {
    set inst [lindex $item 0]
    if {$inst ne $end_inst} {
      lappend data [$inst getName]
    }
  }
  set capture ""
  set driver [driver_of [$end_inst findITerm CLK]]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set sinks 0
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 1} {
      set capture [$driver getName]
    }
  }
  return [list [lreverse $data] $capture]
}

# one trial of one cell to the given master, kept under the terms above; returns 1 if kept
proc hold_trial {inst to endpoint label} {
  global hold_target setup_margin skew_late_limit hold_kept hold_trials
  set master [$inst getMaster]
  if {[llength [get_lib_cells -quiet */[$to getName]]] == 0} {
    return 0
  }
  incr hold_trials
  lassign [trial_swap $inst $to [list pin_hold $endpoint]] before after
  lassign $before wns tns whs operand hold
  lassign $after wns2 tns2 whs2 operand2 hold2
  lassign [storage_figures] storage_mean2 early2 late2
  set keep [expr {$hold2 > $hold + 0.05 && $whs2 >= min($whs, $hold_target) && \
    $wns2 >= min($wns, $setup_margin) && $tns2 >= $tns - 0.01 && $operand2 >= $operand && \
    $early2 >= -$skew_late_limit && $late2 <= $skew_late_limit}]
  if {$keep} {
    incr hold_kept
  } else {
    $inst swapMaster $master
  }
  puts [format "eco_vt: hold: %s %s %s to %s for %s: hold there %+.1f to %+.1f ps, worst hold %+.1f to %+.1f ps, worst setup %+.1f to %+.1f ps, TNS %.1f to %.1f ps, operand %+.1f to %+.1f ps, %s" \
    $label [$inst getName] [$master getName] [$to getName] $endpoint $hold $hold2 $whs $whs2 \
    $wns $wns2 $tns $tns2 $operand $operand2 [expr {$keep ? "kept" : "undone"}]]
  return $keep
}

set hold_kept 0
set hold_trials 0
set hold_tried {}
budgets_again
report_state "before the hold mend"
for {set hold_pass 1} {$hold_pass <= 3} {incr hold_pass} {
  set kept_before $hold_kept
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count $hold_endpoints \
      -endpoint_path_count 1 -slack_max $hold_target] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} {
      lappend endpoints [get_full_name $pin]
    }
  }
  puts "eco_vt: hold pass $hold_pass: [llength $endpoints] register endpoints under +$hold_target ps"
  foreach endpoint $endpoints {
    if {[pin_hold $endpoint] >= $hold_target} {
      continue
    }
    lassign [hold_path_cells $endpoint] data capture
    foreach name $data {
      set inst [$block findInst $name]
      if {[lsearch -exact $hold_tried "$name $endpoint"] >= 0} {
        continue
      }
      lappend hold_tried "$name $endpoint"
      if {![swappable $inst] && ![endpoint_swappable $inst]} {
        continue
      }
      set to [flavour [[$inst getMaster] getName] slower]
      if {$to ne ""} {
        hold_trial $inst $to $endpoint "data path, slower:"
      }
      if {[pin_hold $endpoint] >= $hold_target} {
        break
      }
    }
    if {$capture ne "" && [pin_hold $endpoint] < $hold_target && \
        [lsearch -exact $hold_tried "$capture $endpoint"] < 0} {
      lappend hold_tried "$capture $endpoint"
      set inst [$block findInst $capture]
      set to [flavour [[$inst getMaster] getName] fastest]
      lassign [slvt_count] cells slvt
      if {$to ne "" && 100.0 * ($slvt + 1) / $cells <= $slvt_cap} {
        hold_trial $inst $to $endpoint "capture clock, faster:"
      }
    }
    # the capturing register's branch above that buffer (its leaf and the levels above, or the
    # buffers below its clock gate), each one flavour faster: every register below a buffer
    # captures and launches earlier, which the terms above judge over the whole design
    foreach inst [branch_buffers [get_pins [[sta::sta_to_db_inst [[get_pins $endpoint] instance]] getName]/CLK]] {
      if {[pin_hold $endpoint] >= $hold_target} {
        break
      }
      if {[$inst getName] eq $capture || [lsearch -exact $hold_tried "[$inst getName] $endpoint"] >= 0} {
        continue
      }
      lappend hold_tried "[$inst getName] $endpoint"
      set to [flavour [[$inst getMaster] getName] fastest]
      lassign [slvt_count] cells slvt
      if {$to ne "" && 100.0 * ($slvt + 1) / $cells <= $slvt_cap} {
        hold_trial $inst $to $endpoint "capture branch, faster:"
      }
    }
    set capturing [[sta::sta_to_db_inst [[get_pins $endpoint] instance]] getName]
    if {[pin_hold $endpoint] < $hold_target && [lsearch -exact $hold_tried "$capturing $endpoint"] < 0} {
      lappend hold_tried "$capturing $endpoint"
      set inst [$block findInst $capturing]
      if {[endpoint_swappable $inst]} {
        set master [$inst getMaster]
        set to [flavour [$master getName] slower]
        set kept 0
        if {$to ne ""} {
          set kept [hold_trial $inst $to $endpoint "capturing register, slower:"]
        }
        lassign [slvt_count] cells slvt
        set to [flavour [$master getName] fastest]
        if {!$kept && $to ne "" && 100.0 * ($slvt + 1) / $cells <= $slvt_cap} {
          hold_trial $inst $to $endpoint "capturing register, faster:"
        }
      }
    }
  }
  budgets_again
  if {$hold_kept == $kept_before} {
    break
  }
}
puts [format "eco_vt: hold mend: %d trials, %d kept, worst hold %+.1f ps" \
  $hold_trials $hold_kept [sta::worst_slack -min]]
report_state "after the hold mend"
