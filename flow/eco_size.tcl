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

# the worst path to each operand output that reads under the target (ps), worst first
proc operand_reads_under {target} {
  return [find_timing_paths -to [get_ports operand_data*] -path_delay max -sort_by_slack \
    -group_path_count 400 -endpoint_path_count 1 -slack_max $target]
}

# appends a cell's name to the caller's list unless it is there already or among the tried
proc add_untried {list_name name tried} {
  upvar 1 $list_name names
  if {[lsearch -exact $names $name] < 0 && [lsearch -exact $tried $name] < 0} {
    lappend names $name
  }
}

# the cell's worst setup slack at its outputs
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
    foreach path [operand_reads_under $::size_target] {
      set pin [get_property $path startpoint]
      if {![$pin is_top_level_port]} {
        add_untried starts [[sta::sta_to_db_inst [$pin instance]] getName] $tried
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

# Stronger operand read paths: size_operand_cells sizes up the logic cells on the worst operand
# reads, and no register, clock gate or clock buffer, so that no clock net changes. Sourced by
# flow/eco_slew.tcl where ECO_OPERAND_SIZING is 1 (flow/config.mk).
# On run 63's final database the worst read (register word 0 of slice 21 to operand_data[213])
# spent 86 ps in an OR4x1 that drives the output buffer and the operand check over 15.1 fF, and
# 65 ps in the port's BUFx2; of the 229 cells on the reads under +45 ps, 174 were OAI22x1, OR4x1
# and BUFx2 logic cells.
# For each operand read under the target, worst first, each logic cell on it, from the port
# back, is tried at up to three larger drives of its family and flavour that DONT_USE_CELLS
# allows, one trial each; the best drive is kept where the slack at the cell's output rises and
# the whole design's figures hold as for the launches above. The sized cells are placed again by
# the legaliser with every other cell locked, and their nets are routed again. A cell whose
# paths all read over the target is not tried.
set operand_cells_target 50.0
set operand_cells_trials_max 2400

# the larger drives of a logic cell's family in its flavour, smallest first, that the libraries
# load and DONT_USE_CELLS allows; an empty list where the master's name has no drive
proc operand_larger_drives {master} {
  set name [$master getName]
  if {![regexp {^(.+)x[0-9p]+f?_(ASAP7_75t_(R|L|SL))$} $name -> family suffix]} {
    return {}
  }
  set width [$master getWidth]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {![regexp "^[string map {. \\.} $family]x\[0-9p\]+f?_$suffix\$" $other_name]} {
        continue
      }
      if {$other_name eq $name || [$other getWidth] < $width} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $other_name]} {
          set barred 1
        }
      }
      if {$barred || [llength [get_lib_cells -quiet */$other_name]] == 0} {
        continue
      }
      set pins_same 1
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$other findMTerm [$mterm getName]] eq "NULL"} {
          set pins_same 0
        }
      }
      if {$pins_same} {
        lappend found [list [$other getWidth] $other_name $other]
      }
    }
  }
  return [lmap item [lrange [lsort -integer -index 0 [lsort -index 1 $found]] 0 2] {lindex $item 2}]
}

proc size_operand_cells {} {
  set block [ord::get_db_block]
  set tried {}
  set kept 0
  set trials 0
  puts [format "eco_size: operand outputs %+.1f ps before the logic sizing" [trial_operand_slack]]
  for {set pass 1} {$pass <= 6 && $trials < $::operand_cells_trials_max} {incr pass} {
    set kept_before $kept
    # the cells are read as names before any swap (flow/eco_size.tcl, size_launches)
    set cells {}
    set paths [operand_reads_under $::operand_cells_target]
    foreach path $paths {
      set names {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[$master isSequential] || [$inst isDoNotTouch]} {
          continue
        }
        set names [linsert $names 0 [$inst getName]]
      }
      foreach name $names {
        add_untried cells $name $tried
      }
    }
    puts "eco_size: logic pass $pass: [llength $paths] operand reads under +$::operand_cells_target ps, [llength $cells] cells to try"
    foreach name $cells {
      if {$trials >= $::operand_cells_trials_max} {
        break
      }
      set inst [$block findInst $name]
      # a cell whose every path already reads over the target is left for a later pass
      if {[size_output_slack $inst] >= $::operand_cells_target} {
        continue
      }
      lappend tried $name
      set master [$inst getMaster]
      set best ""
      set best_own ""
      set report {}
      foreach to [operand_larger_drives $master] {
        incr trials
        lassign [trial_swap $inst $to [list size_output_slack $inst]] before after
        lassign $before wns tns whs operand own
        lassign $after wns2 tns2 whs2 operand2 own2
        $inst swapMaster $master
        set fits [expr {$own2 > $own + 0.5 && $wns2 >= $wns && $tns2 >= $tns - 0.01 && \
          $whs2 >= min($whs, 0.0) && $operand2 >= $operand}]
        lappend report [format "%s %+.1f%s" [$to getName] $own2 [expr {$fits ? "" : " (no)"}]]
        if {$fits && ($best eq "" || $own2 > $best_own)} {
          set best $to
          set best_own $own2
        }
      }
      if {[llength $report] == 0} {
        continue
      }
      if {$best ne ""} {
        $inst swapMaster $best
        incr kept
      }
      puts [format "eco_size: %s %s (own %+.1f ps): %s; %s" $name [$master getName] $own [join $report ", "] \
        [expr {$best eq "" ? "kept as it is" : "to [$best getName]"}]]
    }
    set worst [lindex [find_timing_paths -to [get_ports operand_data*] -path_delay max -group_path_count 1] 0]
    puts [format "eco_size: logic pass %d ends: %d cells sized in all, %d trials, operand outputs %+.1f ps (%s to %s)" \
      $pass $kept $trials [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
    if {$kept == $kept_before} {
      break
    }
  }
  puts [format "eco_size: logic sizing: %d trials, %d cells sized, operand outputs %+.1f ps" \
    $trials $kept [trial_operand_slack]]
  return $kept
}
