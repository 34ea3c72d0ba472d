# Useful skew at the registers that end setup misses: procedures to choose the registers
# (skew_select) and to buffer their clock pins (skew_insert), sourced by flow/eco_slew.tcl
# and scripts/useful_skew_probe.tcl
# After the swaps of the ECO stage, run 50 (run 48's final route) missed setup at one endpoint
# only, an input path from the writeback ports to crossbar.held_parity[31] (-12.9 ps over the
# flow's extraction), every cell on it SLVT. The inputs are timed from the mean late clock
# arrival of clk's registers (at_mean_arrival), and that register's clock arrives 17.3 ps before
# the mean. A delay buffer on its clock pin moves its capture edge later: the probe of
# scripts/useful_skew_probe.tcl read +3.0 ps there with one BUFx2 (21.6 ps at SS), with hold and
# the operand outputs unchanged. On run 49 the same probe moved only 5 of 36 registers and read
# -22.1 to -20.2 ps, since most of those registers already came at or after the mean.
# A register is taken when
# - it ends a setup path under skew_margin at the slow corner over the extracted parasitics;
# - it is a plain register (no clock gate, no SRAM) on a clock net;
# - its late arrival with the added delay stays within skew_late of the mean of clk's
#   registers (the port-register skew limit is 58.8 ps about the port registers' mean);
# - the worst setup path that starts at it keeps skew_launch_margin after the added delay (the
#   specification's operand read margin of 40 ps is the largest margin such a path needs);
# - the worst hold path into its data pin keeps the flow's hold margin after the added delay.
# Each register is judged alone, so the registers taken are then judged together
# (skew_judge): on run 53's route of the base the step took 418 of 839 failing registers, and
# with them the estimate fell from -77.6 to -99.1 ps (TNS -10.3 to -34.1 ns). The buffers are
# kept only where the worst setup slack and the TNS both come out better with them than without
# them, each read over the same parasitics (the leaf nets' extracted parasitics are lost with
# the first edit, so both states read those nets over placement estimates).
set skew_cell BUFx2_ASAP7_75t_L
set skew_margin 0.0
set skew_late 30.0
set skew_launch_margin 40.0
# the buffer's delay as the checks count it: BUFx2_ASAP7_75t_L, the cell of the register gates'
# delay stages, takes about 20 ps at SS and 10 ps at FF there
set skew_delay_slow 25.0
set skew_delay_fast 13.0

# the mean late arrival at clk's registers, SRAMs aside (late_mean_arrival of the tree stage)
source $::env(HISTORY_UNIT_FLOW)/clock_taps.tcl

proc skew_worst {paths} {
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc skew_select {} {
  set block [ord::get_db_block]
  set mean [late_mean_arrival]
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $::skew_margin]
  set candidates {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    # an output port ends paths too, and has no cell
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] ||
        ![string match *_ASAP7_75t_* [$master getName]] || [lsearch -exact $candidates $inst] >= 0} {
      continue
    }
    lappend candidates $inst [get_property $path slack] [get_full_name $pin]
  }
  set paths {}
  puts "eco_skew: [expr {[llength $candidates] / 3}] registers end setup paths under $::skew_margin ps; clk register mean [format %.1f $mean] ps"
  set taken {}
  set reasons [dict create late 0 launch 0 hold 0 net 0]
  foreach {inst slack endpoint} $candidates {
    set name [$inst getName]
    set clock_iterm [$inst findITerm CLK]
    set leaf [$clock_iterm getNet]
    if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} {
      dict incr reasons net
      continue
    }
    set clock_pin [get_pins "$name/CLK"]
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival + $::skew_delay_slow - $mean > $::skew_late} {
      dict incr reasons late
      continue
    }
    set launch [skew_worst [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]]
    if {$launch - $::skew_delay_slow < $::skew_launch_margin} {
      dict incr reasons launch
      continue
    }
    set data_pin [get_pins $endpoint]
    set hold [skew_worst [find_timing_paths -to $data_pin -path_delay min -group_path_count 1]]
    if {$hold - $::skew_delay_fast < $::env(HOLD_SLACK_MARGIN)} {
      dict incr reasons hold
      continue
    }
    lappend taken [list $inst $leaf $slack $arrival $launch $hold]
  }
  puts "eco_skew: [llength $taken] registers taken; left out: [dict get $reasons late] that would come more than $::skew_late ps after the mean, [dict get $reasons launch] for their outgoing paths, [dict get $reasons hold] for hold at their data pin, [dict get $reasons net] not on a clock net"
  return $taken
}

# puts the buffer on each selected register's clock pin; sets skew_nets to the clock nets that
# changed (the leaf nets and the new ones) and skew_added to the buffers
proc skew_insert {taken} {
  set block [ord::get_db_block]
  set ::skew_nets {}
  set ::skew_added {}
  set mean [late_mean_arrival]
  set index 0
  foreach item $taken {
    lassign $item inst leaf slack arrival launch hold
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set buffer_name "skew_delay_$index"
    set net_name "skew_clock_$index"
    insert_buffer -buffer_cell $::skew_cell -net [get_nets [$leaf getName]] \
      -load_pins [get_pins "$name/CLK"] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer_name -net_name $net_name
    # insert_buffer appends a number to the names that it is given, so the buffer and its net
    # are read from the register's clock pin
    set new_net [[$inst findITerm CLK] getNet]
    set driver [expr {$new_net eq "NULL" ? "NULL" : [$new_net getFirstOutput]}]
    if {$new_net eq $leaf || $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::skew_cell} {
      error "eco_skew: insert_buffer put no $::skew_cell on the clock pin of $name"
    }
    set buffer_name [[$driver getInst] getName]
    set net_name [$new_net getName]
    $new_net setSigType CLOCK
    lappend ::skew_nets [$leaf getName] $net_name
    lappend ::skew_added $buffer_name
    puts [format "eco_skew: %s: slack %+.1f ps, clock %.1f ps (mean %+.1f), outgoing %+.1f ps, hold %+.1f ps -> %s" \
      $name $slack $arrival [expr {$arrival - $mean}] $launch $hold $buffer_name]
    incr index
  }
  set ::skew_nets [lsort -unique $::skew_nets]
}

# takes the buffers of skew_insert out again: each load of a buffer's net goes back to the
# buffer's input net, and the buffer and its net are removed
proc skew_remove {} {
  set block [ord::get_db_block]
  foreach name $::skew_added {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      error "eco_skew: no buffer $name to remove"
    }
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
      error "eco_skew: buffer $name is not connected"
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  set ::skew_nets {}
  set ::skew_added {}
}

# the worst setup slack and the TNS in ps
proc skew_figures {} {
  return [list [sta::worst_slack -max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

# inserts the buffers of the registers taken and keeps them only if the worst setup slack and
# the TNS are both better with them than without them
proc skew_judge {taken} {
  set ::skew_nets {}
  set ::skew_added {}
  if {[llength $taken] == 0} {
    return
  }
  skew_insert $taken
  lassign [skew_figures] with_worst with_tns
  skew_remove
  lassign [skew_figures] without_worst without_tns
  set keep [expr {$with_worst > $without_worst && $with_tns >= $without_tns}]
  puts [format "eco_skew: with the %d buffers worst %.1f ps, TNS %.1f ps; without them worst %.1f ps, TNS %.1f ps: %s" \
    [llength $taken] $with_worst $with_tns $without_worst $without_tns [expr {$keep ? "kept" : "not kept"}]]
  if {$keep} {
    skew_insert $taken
  }
}

