# Stronger operand launches: procedures to size up the registers that launch the worst operand
# reads (size_launches), sourced by flow/eco_slew.tcl where ECO_LAUNCH_SIZING is 1
# (flow/config.mk)
# The operand outputs start at the storage registers and the read lines, and on the final
# revision's run 59 every cell on the worst reads was SLVT; the limit was register word 19's
# storage, whose writes take no earlier clock. A probe that sized the launching register of the
# worst read one size up, twelve times over (SDFHx1 to SDFHx2, in session on run 59's wires),
# read the operand read margin from +22.8 to +35.7 ps with setup and hold unchanged. SDFHx2 is
# one placement site wider than SDFHx1, so a sized register is placed again by the legaliser
# with every other cell locked, and its nets, its clock leaf among them, are routed again with
# the session's other changed nets. SDFHx3 read worse than SDFHx2 in the same probe, so only
# SDFHx1 is sized, to SDFHx2 of the same flavour.
# For each operand read under the target, worst first, the register that launches it is sized
# as one trial, kept only where the slack at its output rises, and over the whole design the
# worst setup slack and the TNS are no worse, the worst hold slack stays at or above the lesser
# of its figure before and zero, and the operand outputs' worst setup slack is no worse. The
# trials read the session's extracted parasitics, which the sized register's wires keep until
# they are routed again. Sets size_nets to the clock nets of the sized registers.
set size_target 45.0
set size_trials_max 160

source $::env(HISTORY_UNIT_FLOW)/eco_trial.tcl

# the register's worst setup slack at its outputs
proc size_output_slack {inst} {
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value]} {
      set slack [expr {min($slack, $value)}]
    }
  }
  return $slack
}

proc size_launches {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ::size_nets {}
  set tried {}
  set kept 0
  set trials 0
  puts [format "eco_size: operand outputs %+.1f ps before" [trial_operand_slack]]
  for {set pass 1} {$pass <= 3 && $trials < $::size_trials_max} {incr pass} {
    set kept_before $kept
    # the paths are read as names before any swap (a path read before a swap and expanded after
    # it stopped a session in run 16)
    set starts {}
    foreach path [find_timing_paths -to [get_ports operand_data*] -path_delay max -sort_by_slack \
        -group_path_count 400 -endpoint_path_count 1 -slack_max $::size_target] {
      set pin [get_property $path startpoint]
      if {![$pin is_top_level_port]} {
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {[lsearch -exact $starts $name] < 0 && [lsearch -exact $tried $name] < 0} {
          lappend starts $name
        }
      }
    }
    puts "eco_size: pass $pass: [llength $starts] registers launch operand reads under +$::size_target ps"
    foreach name $starts {
      if {$trials >= $::size_trials_max} {
        break
      }
      lappend tried $name
      set inst [$block findInst $name]
      set master [$inst getMaster]
      if {![regexp {^SDFHx1_(ASAP7_75t_(R|L|SL))$} [$master getName] -> flavour]} {
        continue
      }
      set to [$db findMaster SDFHx2_$flavour]
      if {$to eq "NULL" || [llength [get_lib_cells -quiet */[$to getName]]] == 0} {
        continue
      }
      incr trials
      lassign [trial_swap $inst $to [list size_output_slack $inst]] before after
      lassign $before wns tns whs operand own
      lassign $after wns2 tns2 whs2 operand2 own2
      set keep [expr {$own2 > $own + 0.5 && $wns2 >= $wns && $tns2 >= $tns - 0.01 && \
        $whs2 >= min($whs, 0.0) && $operand2 >= $operand}]
      if {$keep} {
        incr kept
        lappend ::size_nets [[[$inst findITerm CLK] getNet] getName]
      } else {
        $inst swapMaster $master
      }
      puts [format "eco_size: %s %s to %s: own %+.1f to %+.1f ps, operand %+.1f to %+.1f ps, worst %+.1f to %+.1f ps, TNS %.1f to %.1f ps, hold %+.1f to %+.1f ps, %s" \
        $name [$master getName] [$to getName] $own $own2 $operand $operand2 $wns $wns2 $tns $tns2 \
        $whs $whs2 [expr {$keep ? "kept" : "undone"}]]
    }
    if {$kept == $kept_before} {
      break
    }
  }
  set ::size_nets [lsort -unique $::size_nets]
  puts [format "eco_size: %d trials, %d registers sized, operand outputs %+.1f ps; %d clock nets to route again" \
    $trials $kept [trial_operand_slack] [llength $::size_nets]]
  return $kept
}
