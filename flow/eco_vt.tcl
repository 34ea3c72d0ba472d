# Metal-free ECO on the routed database: threshold-voltage swaps only
# The kit's LEFs for the LVT, RVT and SLVT flavours of a cell differ only in the threshold
# implant layers (compared line by line), so a swap changes no wire and needs no new route,
# only a new GDS. Run 14's ECO
# with buffers and a new route of the changed nets took its detailed router's first pass 44
# minutes to 41,828 violations (more than the routing stage's 31,943), so no buffer is added here.
# Setup: cells on paths that miss the margin at the slow corner move to SLVT, while the SLVT
# share stays under the cap below (the specification allows 32% of the standard cells).
# The register or clock gate that ends such a path swaps as well, since its setup time is part
# of the path (an ICGx1's enable setup at SS is 51.6 ps in LVT and 39.5 ps in SLVT), and a
# gate's swap also brings its registers' clocks a few picoseconds earlier. On run 32's route the
# stage then read -6.6 ps of setup at SS instead of -11.4 ps, with hold unchanged.
# Register clocks later than the mean by more than a threshold get SLVT buffers on their branch
# (port-register skew), and where that is not enough, their clock gate and the gate's delay
# stages move to SLVT too, ahead of the setup swaps. After the setup swaps, a register that
# still ends a miss may take a later capture clock from one clock buffer moved a flavour slower
# (useful skew by flavour), where the design's figures allow it. Last, the storage clocks and the
# clocks of the registers that launch operand reads move a flavour faster where the design's
# figures allow it (operand read margin, register-file clock leaves).
# Hold: where an endpoint misses hold over the extraction, flow/eco_slew.tcl repairs it with
# buffers before the swaps; where the swaps leave an endpoint under the hold target, cells on its
# path and clock move a flavour, one trial at a time (flow/eco_hold.tcl), after the swaps.
# It reads 5_4_eco_slew.odb, the routed database after the slew repair (flow/eco_slew.tcl), with
# the parasitics that flow/eco_extract.tcl extracted from it, and writes 5_route.odb, which the
# final stage then takes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_slew.odb 5_4_eco_slew.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# the extracted parasitics, ahead of the constraints (flow/eco_parasitics.tcl)
set eco_spef 5_4_eco_slew.spef
source $::env(HISTORY_UNIT_FLOW)/eco_parasitics.tcl

set setup_margin 5.0
set slvt_cap 31.0

proc report_state {label} {
  puts "eco_vt: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# standard cells and the SLVT share, counted as scripts/check_targets.tcl counts them
proc slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match BLOCK* [$master getType]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# the flavour one step faster or slower, or "" where there is none in the database
proc flavour {name direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base vt]} {
    return ""
  }
  if {$direction eq "fastest"} {
    set to SL
  } elseif {$direction eq "slower"} {
    set to [dict get {SL L L R R ""} $vt]
  } else {
    return ""
  }
  if {$to eq "" || $to eq $vt} {
    return ""
  }
  set master [[ord::get_db] findMaster "$base$to"]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# a cell may swap if it is a standard cell off the clock network: no clock net on any pin,
# no clock gate
proc swappable {inst} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]] || ![string match *_ASAP7_75t_* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# the register or clock gate at a path's end
proc endpoint_swappable {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match *_ASAP7_75t_* $name] && ([string match ICG* $name] || [[$inst getMaster] isSequential])}]
}

# instances on a timing path, each with the last of its pins on the path (its output there)
proc path_insts {path} {
  set insts {}
  set pins [dict create]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $pins $inst]} {
      lappend insts $inst
    }
    dict set pins $inst $pin
  }
  set result {}
  foreach inst $insts {
    lappend result [list $inst [dict get $pins $inst]]
  }
  return $result
}

report_state "before the swaps (extracted parasitics)"
lassign [slvt_count] cells slvt
puts [format "eco_vt: SLVT %d of %d standard cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# late gated branches (port-register skew)
# sign-off holds every register on a port path within 5% of the period (58.8 ps) of their mean
# arrival. Run 19 read 74.6 ps at SS: the tree was balanced over M5 estimates, to about 10 ps
# inside each register's gated branch, but the routed branches of registers 1, 12 and 23 spread
# by 47 to 55 ps (their trunks of up to 140 um detoured over M3 to M7), and the storage clocks
# sit about 20 ps after the mean by design (two delay stages ahead of each gate for its enable).
# The buffers below the gate on the path to each gated register later than the mean by more
# than the threshold move to SLVT, which changes no wire: on run 19's routed database the latest
# storage clock came 21.4 ps earlier (437.9 to 416.5 ps over the flow's extraction), with the
# gate's own clock, and so its enable's setup, unchanged. Run 26 held the register file within
# the limit this way, but a register behind the walk unit's gate (walk.group_way[2]) read
# 64.5 ps after the mean at SS behind a late leaf of the ungated tree, so every register is
# taken: behind a clock gate, the buffers below the gate; without one, its leaf buffer and the
# level above, which serve only that part of the tree and not the shared trunk. This runs ahead
# of the setup swaps, which then see the paths into those registers with their earlier capture
# clocks.
set late_threshold 35.0

# the mean late arrival over the registers of clk, SRAMs aside (register_arrivals below)
proc clock_mean {} {
  set times [lmap item [register_arrivals] {lindex $item 1}]
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

proc storage_arrivals {} {
  set result {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[string match {registers.slice*} [get_full_name $pin]]} {
      lappend result [list $pin [get_property $pin arrival_max_rise]]
    }
  }
  return $result
}

# every register of clk (the SRAMs aside), with its late arrival
proc register_arrivals {} {
  set result {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[string match fake* [[[$pin instance] cell] name]]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
      lappend result [list $pin $time]
    }
  }
  return $result
}

# the instance that drives an input pin's net, or NULL
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

# the buffers from a register's clock pin up to its clock gate; for a register without a gate,
# the first three buffers above it (its leaf and the two levels above), which serve only its
# part of the tree, not the shared trunk. Two levels left walk.group_way[2] 59.0 ps after the
# mean at FF against the 58.8 ps limit (run 31): its leaf (clkbuf_leaf_6_clk_regs, 13 sinks)
# takes 108 ps at FF over its routed wire, and the leaf and the level above were SLVT already
set ungated_levels 3
proc branch_buffers {pin} {
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
  set found {}
  while {$iterm ne "NULL"} {
    set inst [driver_of $iterm]
    if {$inst eq "NULL"} {
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $found
    }
    if {![string match BUF* $master]} {
      break
    }
    lappend found $inst
    set iterm [$inst findITerm A]
  }
  return [lrange $found 0 [expr {$::ungated_levels - 1}]]
}

proc report_storage_clocks {label} {
  set mean [clock_mean]
  set latest [tcl::mathfunc::max {*}[lmap item [storage_arrivals] {lindex $item 1}]]
  set gated [tcl::mathfunc::max {*}[lmap item [register_arrivals] {lindex $item 1}]]
  puts [format "eco_vt: %s: clk register mean %.1f ps, latest storage clock %.1f ps (%+.1f), latest register %.1f ps (%+.1f)" \
    $label $mean $latest [expr {$latest - $mean}] $gated [expr {$gated - $mean}]]
  return $mean
}

set mean [report_storage_clocks "before the branch swaps"]
set late_buffers {}
foreach item [register_arrivals] {
  if {[lindex $item 1] - $mean > $late_threshold} {
    foreach inst [branch_buffers [lindex $item 0]] {
      if {[lsearch -exact $late_buffers $inst] < 0} {
        lappend late_buffers $inst
      }
    }
  }
}
set branch_swaps 0
foreach inst $late_buffers {
  set to [flavour [[$inst getMaster] getName] fastest]
  if {$to ne ""} {
    $inst swapMaster $to
    incr branch_swaps
  }
}
puts "eco_vt: [llength $late_buffers] buffers on late branches over +$late_threshold ps, $branch_swaps to SLVT"
report_storage_clocks "after the branch swaps"

# late clock gates (port-register skew, continued)
# Where a register is still later than the mean by more than the gate threshold after the
# branch swaps, its clock gate and the delay stages ahead of the gate's clock pin
# (flow/clock_taps.tcl) move to SLVT as well, which changes no wire. The gate's registers then
# come earlier by the stages' and the gate's own gain, while the enable keeps its margin: the
# stages bring the gate's clock pin earlier, but an ICGx1's enable setup at SS is 12.1 ps
# shorter in SLVT. On run 53's routed base, register gate 26's registers read 60.8 ps after
# the port registers' mean at sign-off (limit 58.8 ps), with every buffer below the gate SLVT
# already and the gate and its two delay stages LVT. The swaps are kept only where the worst
# hold slack stays at or above the lesser of its figure before them and the hold floor, since
# the gate's registers also launch earlier.
set late_gate_threshold 45.0
set hold_floor 5.0

# the clock gate above a register's clock pin, through the buffers of its branch, or NULL
proc clock_gate_of {pin} {
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
  while {$iterm ne "NULL"} {
    set inst [driver_of $iterm]
    if {$inst eq "NULL"} {
      return NULL
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return NULL
    }
    set iterm [$inst findITerm A]
  }
  return NULL
}

# the delay stages ahead of a clock gate's clock pin
proc gate_delay_stages {gate} {
  set found {}
  set iterm [$gate findITerm CLK]
  while {1} {
    set inst [driver_of $iterm]
    if {$inst eq "NULL"} {
      break
    }
    if {![string match register_gate_delay_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend found $inst
    set iterm [$inst findITerm A]
  }
  return $found
}

set late_gates {}
foreach item [register_arrivals] {
  if {[lindex $item 1] - $mean > $late_gate_threshold} {
    set gate [clock_gate_of [lindex $item 0]]
    if {$gate ne "NULL" && [lsearch -exact $late_gates $gate] < 0} {
      lappend late_gates $gate
    }
  }
}
set hold_before [sta::worst_slack -min]
set gate_swaps {}
foreach gate $late_gates {
  set enable [get_pins [$gate getName]/ENA]
  set enable_before [get_property $enable slack_max]
  foreach inst [concat [list $gate] [gate_delay_stages $gate]] {
    set to [flavour [[$inst getMaster] getName] fastest]
    if {$to ne ""} {
      lappend gate_swaps [list $inst [$inst getMaster]]
      $inst swapMaster $to
    }
  }
  puts [format "eco_vt: late clock gate %s: enable slack %+.1f ps before the gate swaps, %+.1f ps after" \
    [$gate getName] $enable_before [get_property $enable slack_max]]
}
set hold_after [sta::worst_slack -min]
if {$hold_after < min($hold_before, $hold_floor)} {
  foreach item $gate_swaps {
    [lindex $item 0] swapMaster [lindex $item 1]
  }
  puts [format "eco_vt: %d late clock gates, %d cells: worst hold %+.1f ps against %+.1f ps before, swaps undone" \
    [llength $late_gates] [llength $gate_swaps] $hold_after $hold_before]
} else {
  puts [format "eco_vt: %d late clock gates over +%.1f ps, %d cells to SLVT, worst hold %+.1f ps (%+.1f ps before)" \
    [llength $late_gates] $late_gate_threshold [llength $gate_swaps] $hold_after $hold_before]
}
report_storage_clocks "after the gate swaps"
lassign [slvt_count] cells slvt

# one pass of swaps to SLVT over the cells of the given paths, under the cap
# A swap changes the timing graph and leaves the paths found before it stale (reading one then
# stops the session), so the pass reads every path first and swaps after. Registers and clock
# gates swap only where registers is "ends" and they end one of the paths, or where registers is
# "all" and they are registers. Returns the number of swaps, whether the cap stopped the pass,
# and each swapped cell with its master before.
proc swap_pass {paths registers} {
  global slvt cells slvt_cap
  set candidates {}
  set endpoints {}
  foreach path $paths {
    lappend endpoints [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
    foreach item [path_insts $path] {
      set inst [lindex $item 0]
      if {[lsearch -exact $candidates $inst] < 0} {
        lappend candidates $inst
      }
    }
  }
  set swaps {}
  set capped 0
  foreach inst $candidates {
    if {![swappable $inst]} {
      if {![endpoint_swappable $inst]} {
        continue
      }
      if {$registers eq "ends" && $inst ni $endpoints} {
        continue
      }
      if {$registers eq "all" && ![[$inst getMaster] isSequential]} {
        continue
      }
    }
    set to [flavour [[$inst getMaster] getName] fastest]
    if {$to eq ""} {
      continue
    }
    if {100.0 * ($slvt + 1) / $cells > $slvt_cap} {
      set capped 1
      break
    }
    lappend swaps [list $inst [$inst getMaster]]
    $inst swapMaster $to
    incr slvt
  }
  return [list [llength $swaps] $capped $swaps]
}

# setup
set setup_swaps 0
for {set pass 1} {$pass <= 10} {incr pass} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  set path_count [llength $paths]
  if {$path_count == 0} {
    break
  }
  lassign [swap_pass $paths ends] swapped capped
  set paths {}
  incr setup_swaps $swapped
  puts [format "eco_vt: setup pass %d: %d paths under %+.1f ps, %d cells to SLVT, worst %+.1f ps" \
    $pass $path_count $setup_margin $swapped [sta::worst_slack -max]]
  if {$swapped == 0 || $capped} {
    break
  }
}
report_state "after the setup swaps"

# the worst setup slack of the operand outputs
proc operand_slack {} {
  set paths [find_timing_paths -to [get_ports operand_data*] -path_delay max -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

# operand read margin
# The specification asks 40 ps of margin on the operand outputs at the slow corner (the final
# revision's read checks load these paths, scripts/check_targets.tcl measures it). The setup
# swaps above take only paths under the setup margin, so cells on operand paths under the
# operand target move to SLVT next, under the same cap. Faster reads also come earlier at the
# outputs' hold checks, so the swaps are undone where the worst hold slack falls under the
# lesser of its figure before them and the hold floor.
set operand_target 45.0
set operand_before [operand_slack]
set operand_hold_before [sta::worst_slack -min]
set operand_swaps {}
for {set pass 1} {$pass <= 5} {incr pass} {
  set paths [find_timing_paths -to [get_ports operand_data*] -path_delay max -sort_by_slack \
    -group_path_count 5000 -endpoint_path_count 1 -slack_max $operand_target]
  set path_count [llength $paths]
  if {$path_count == 0} {
    break
  }
  lassign [swap_pass $paths all] swapped capped swaps
  set paths {}
  lappend operand_swaps {*}$swaps
  puts [format "eco_vt: operand pass %d: %d operand paths under %+.1f ps, %d cells to SLVT, operand slack %+.1f ps" \
    $pass $path_count $operand_target $swapped [operand_slack]]
  if {$swapped == 0 || $capped} {
    break
  }
}
set operand_hold_after [sta::worst_slack -min]
if {[llength $operand_swaps] > 0 && $operand_hold_after < min($operand_hold_before, $hold_floor)} {
  foreach item $operand_swaps {
    [lindex $item 0] swapMaster [lindex $item 1]
  }
  lassign [slvt_count] cells slvt
  puts [format "eco_vt: operand swaps undone: worst hold %+.1f ps against %+.1f ps before" \
    $operand_hold_after $operand_hold_before]
} else {
  puts [format "eco_vt: %d operand swaps: operand slack %+.1f to %+.1f ps, worst hold %+.1f ps (%+.1f ps before)" \
    [llength $operand_swaps] $operand_before [operand_slack] $operand_hold_after $operand_hold_before]
}

# useful skew by flavour
# A register that still ends a setup miss after the swaps may take its capture clock later. The
# nearest buffer above its clock pin, up to the clock root, that has a slower flavour in the
# loaded libraries moves one flavour slower, which changes no wire. Every register below that
# buffer captures and launches later, so the swap is kept only where, over the whole design:
# the TNS is better and the worst setup slack no worse; the worst hold slack stays at or above
# the lesser of its figure before and the hold floor; the operand outputs' worst setup slack
# stays at or above the lesser of its figure before and the operand margin, or, where the swap
# makes the worst setup slack better, at or above the operand floor (sign-off's setup comes
# before the project's operand target, which is an open item); and no register
# comes later than the mean (of every register here) by more than the skew limit, 4.8 ps inside
# sign-off's 58.8 ps. The session's figure reads above sign-off's port-register figure: by 2.7 ps
# on run 53's base, and by 2.9 ps on run 61's (+48.9 against 46.0 ps, register word 25), whose
# one large setup miss at sign-off (-9.5 ps, a write into register word 25) had been left by a
# trial that a limit of 50 ps stopped at +52.9 ps. Up to three passes, each over the endpoints
# that still miss. On run 54's route of the final
# revision the worst paths ended at register word 26's data pins, 7.7 ps short, behind a gate
# whose registers launch the operand reads with 106 ps to spare.
set skew_operand_margin 45.0
set skew_operand_floor 10.0
set skew_late_limit 54.0
set skew_trials 40

proc latest_over_mean {} {
  set items [register_arrivals]
  set times [lmap item $items {lindex $item 1}]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [expr {[tcl::mathfunc::max {*}$times] - $mean}]
}

# the nearest buffer above a register's clock pin whose flavour can be one step slower
proc slower_clock_buffer {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL"} {
    set buffer [driver_of $iterm]
    if {$buffer eq "NULL"} {
      return NULL
    }
    set master [[$buffer getMaster] getName]
    if {[string match BUF* $master] && [flavour $master slower] ne "" && \
        [llength [get_lib_cells -quiet */[[flavour $master slower] getName]]] > 0} {
      return $buffer
    }
    if {![regexp {^(BUF|ICG)} $master]} {
      return NULL
    }
    set iterm [expr {[string match ICG* $master] ? [$buffer findITerm CLK] : [$buffer findITerm A]}]
  }
  return NULL
}

set skew_kept 0
set skew_tried {}
for {set skew_pass 1} {$skew_pass <= 3} {incr skew_pass} {
  set kept_before $skew_kept
  set failing [find_timing_paths -path_delay max -sort_by_slack -group_path_count $skew_trials \
    -endpoint_path_count 1 -slack_max 0.0]
  set endpoints [lmap path $failing {get_full_name [get_property $path endpoint]}]
  set failing {}
  foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set buffer [slower_clock_buffer $inst]
    if {$buffer eq "NULL" || [lsearch -exact $skew_tried $buffer] >= 0} {
      continue
    }
    lappend skew_tried $buffer
    set before [list [sta::worst_slack -max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::worst_slack -min] [operand_slack]]
    lassign $before wns tns whs operand
    set master [$buffer getMaster]
    $buffer swapMaster [flavour [$master getName] slower]
    set after [list [sta::worst_slack -max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::worst_slack -min] [operand_slack] [latest_over_mean]]
    lassign $after wns2 tns2 whs2 operand2 late2
    set keep [expr {$tns2 > $tns && $wns2 >= $wns && $whs2 >= min($whs, $hold_floor) && \
      ($operand2 >= min($operand, $skew_operand_margin) || ($operand2 >= $skew_operand_floor && $wns2 > $wns)) && \
      $late2 <= $skew_late_limit}]
    if {!$keep} {
      $buffer swapMaster $master
    } else {
      incr skew_kept
    }
    puts [format "eco_vt: skew pass %d: %s %s to %s for %s: worst %+.1f to %+.1f ps, TNS %.1f to %.1f ps, hold %+.1f to %+.1f ps, operand %+.1f to %+.1f ps, latest register %+.1f ps over the mean, %s" \
      $skew_pass [$buffer getName] [$master getName] [[flavour [$master getName] slower] getName] $name $wns $wns2 $tns $tns2 \
      $whs $whs2 $operand $operand2 $late2 [expr {$keep ? "kept" : "undone"}]]
  }
  if {$skew_kept == $kept_before} {
    break
  }
}
puts "eco_vt: useful skew by flavour: [llength $skew_tried] buffers tried, $skew_kept kept"
report_state "after the skew swaps"

# early storage clocks (operand read margin and register-file clock leaves)
# The operand outputs start at the storage registers, and the specification holds the final
# revision's storage clocks within 25 ps of the base's at the slow corner, while the writes into
# the storage end at the same clock pins. Each register gate's tree is tried one flavour faster,
# gate by gate, in order of the gate's worst operand slack: first the gate with its delay stages
# (flow/clock_taps.tcl), then each buffer below the gate from the top, each as one trial, which
# changes no wire. The storage behind a swap launches its reads and captures its writes
# earlier, so a trial is kept only where, over the whole design: the worst setup slack stays at
# or above the lesser of its figure before and the setup margin, and the TNS is no worse; the
# worst hold slack stays at or above the lesser of its figure before and the hold floor; the
# operand outputs' worst setup slack is no worse; and no storage clock comes earlier than the
# mean of the registers by more than the skew limit, nor any register later. The final
# revision's storage clocks are held to the base's (register-file clock leaves), so the base
# takes a gate's trials only while its storage still reads with less than the operand target's
# slack (ECO_EARLY_STORAGE = operand, flow/config.mk), and the final revision every gate (all).
# On run 57's signed-off final revision the worst operand read came from register gate 27's
# storage, whose gate and tree were LVT with 31.7 ps of write slack. On the same route with this
# step (run 59) the register-file clock leaves came from 395.8 to 376.2 ps, the operand read
# margin from +15.0 to +22.8 ps and setup at SS from +0.6 to +7.5 ps at sign-off; the limit is
# then register word 19, whose writes take no earlier clock. On the base's run 55 route (run 60)
# most trials made the TNS of the writes into the storage worse and were undone: +10.5 to +14.6 ps.

# each register gate's storage clock pins
set early_pins {}
foreach item [storage_arrivals] {
  set gate [clock_gate_of [lindex $item 0]]
  if {$gate ne "NULL"} {
    dict lappend early_pins $gate [lindex $item 0]
  }
}

# the worst setup slack of the paths from a gate's storage
proc gate_storage_slack {pins} {
  set slack 1e9
  foreach clock_pin $pins {
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction==output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
  }
  return $slack
}

set early_gates {}
dict for {gate pins} $early_pins {
  dict set early_gates $gate [gate_storage_slack $pins]
}

# the buffers below a clock gate that drive a net, from the top, breadth first
proc gate_tree_buffers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          # the tree builder's dummy loads (clkload*) drive nothing and gain nothing
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend found $inst
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc storage_figures {} {
  set times [lmap item [storage_arrivals] {lindex $item 1}]
  set registers [lmap item [register_arrivals] {lindex $item 1}]
  set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
  return [list [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] \
    [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$registers] - $mean}]]
}

set early_kept 0
set early_trials 0
set early_tried {}
lassign [slvt_count] cells slvt

# one trial: the group's cells one flavour faster, kept under the terms above
proc early_trial {group label} {
  global early_kept early_trials early_tried slvt cells slvt_cap setup_margin hold_floor skew_late_limit
  set swaps {}
  foreach inst $group {
    lappend early_tried $inst
    set to [flavour [[$inst getMaster] getName] fastest]
    if {$to ne ""} {
      lappend swaps [list $inst [$inst getMaster] $to]
    }
  }
  if {[llength $swaps] == 0 || 100.0 * ($slvt + [llength $swaps]) / $cells > $slvt_cap} {
    return
  }
  incr early_trials
  set wns [sta::worst_slack -max]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set whs [sta::worst_slack -min]
  set operand [operand_slack]
  foreach item $swaps {
    [lindex $item 0] swapMaster [lindex $item 2]
  }
  set wns2 [sta::worst_slack -max]
  set tns2 [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set whs2 [sta::worst_slack -min]
  set operand2 [operand_slack]
  lassign [storage_figures] storage_mean2 early2 late2
  set keep [expr {$wns2 >= min($wns, $setup_margin) && $tns2 >= $tns - 0.01 && \
    $whs2 >= min($whs, $hold_floor) && $operand2 >= $operand && \
    $early2 >= -$skew_late_limit && $late2 <= $skew_late_limit}]
  if {$keep} {
    incr early_kept [llength $swaps]
    incr slvt [llength $swaps]
  } else {
    foreach item $swaps {
      [lindex $item 0] swapMaster [lindex $item 1]
    }
  }
  puts [format "eco_vt: early clocks: %s (%d cells, %s): worst %+.1f to %+.1f ps, TNS %.1f to %.1f ps, hold %+.1f to %+.1f ps, operand %+.1f to %+.1f ps, storage mean %.1f ps, earliest storage %+.1f and latest register %+.1f ps from the mean, %s" \
    [[lindex $group 0] getName] [llength $swaps] $label $wns $wns2 $tns $tns2 $whs $whs2 \
    $operand $operand2 $storage_mean2 $early2 $late2 [expr {$keep ? "kept" : "undone"}]]
}

# the port budgets follow the registers' mean arrival (at_mean_arrival), which the swaps move, so
# the constraints are read again ahead of the step, after each gate and after the step, and the
# trials are judged against budgets as sign-off sets them. After this step's swaps on run 54's
# route of the final revision, with the constraints read only once, the session read -0.2 ps of
# setup and +27.3 ps on the operand outputs; read again over the same arrivals, +4.3 and +26.0 ps
proc budgets_again {} {
  uplevel #0 [list source $::env(HISTORY_UNIT_SDC)]
}
budgets_again
report_state "before the early clocks, the constraints read again"
lassign [storage_figures] storage_mean
puts [format "eco_vt: early storage clocks: storage mean %.1f ps, operand %+.1f ps before" $storage_mean [operand_slack]]
set early_mode $::env(ECO_EARLY_STORAGE)
if {$early_mode ni {operand all}} {
  error "ECO_EARLY_STORAGE is operand or all, not $early_mode"
}
foreach {gate gate_slack} [lsort -stride 2 -index 1 -real $early_gates] {
  if {$early_mode eq "operand"} {
    set slack [gate_storage_slack [dict get $early_pins $gate]]
    if {$slack >= $operand_target} {
      puts [format "eco_vt: early storage clocks: %s's storage reads with %+.1f ps, over the operand target" \
        [$gate getName] $slack]
      continue
    }
  }
  set label [format "gate's storage slack %+.1f ps" $gate_slack]
  foreach group [concat [list [concat [gate_delay_stages $gate] [list $gate]]] [gate_tree_buffers $gate]] {
    if {$early_mode eq "operand" && [gate_storage_slack [dict get $early_pins $gate]] >= $operand_target} {
      break
    }
    early_trial $group $label
  }
  budgets_again
}
lassign [storage_figures] storage_mean
puts [format "eco_vt: early storage clocks: %d trials, %d cells to SLVT, storage mean %.1f ps, operand %+.1f ps" \
  $early_trials $early_kept $storage_mean [operand_slack]]

# early operand launches
# Operand reads also start at registers outside the storage (the read lines, on the ungated
# tree), whose clock-to-output and clock the swaps above leave alone. For each operand path still
# under the operand target, worst first, the register that launches it is tried one flavour
# faster, then each buffer of its branch (branch_buffers), each as one trial under the same terms.
for {set pass 1} {$pass <= 3} {incr pass} {
  set trials_before $early_trials
  set paths [find_timing_paths -to [get_ports operand_data*] -path_delay max -sort_by_slack \
    -group_path_count 200 -endpoint_path_count 1 -slack_max $operand_target]
  set starts {}
  set start_pins {}
  foreach path $paths {
    set pin [get_property $path startpoint]
    if {![$pin is_top_level_port] && [lsearch -exact $start_pins $pin] < 0} {
      lappend start_pins $pin
      lappend starts [list $pin [get_property $path slack]]
    }
  }
  set paths {}
  foreach item $starts {
    lassign $item pin slack
    set inst [sta::sta_to_db_inst [$pin instance]]
    set label [format "launches an operand read with %+.1f ps" $slack]
    if {[lsearch -exact $early_tried $inst] < 0} {
      early_trial [list $inst] $label
    }
    foreach buffer [branch_buffers $pin] {
      if {[lsearch -exact $early_tried $buffer] < 0} {
        early_trial [list $buffer] $label
      }
    }
  }
  budgets_again
  if {$early_trials == $trials_before} {
    break
  }
}
budgets_again
puts [format "eco_vt: early clocks: %d trials, %d cells to SLVT, operand %+.1f ps" \
  $early_trials $early_kept [operand_slack]]
report_state "after the early storage clocks"

# hold after the swaps (flow/eco_hold.tcl)
source $::env(HISTORY_UNIT_FLOW)/eco_hold.tcl

lassign [slvt_count] cells slvt
puts [format "eco_vt: %d setup swaps; SLVT %d of %d standard cells (%.1f%%)" \
  $setup_swaps $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_check_types -max_slew -max_capacitance -violators -max_count 5

# no wire changed: the database is written as it is, with its fill
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
