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
# (port-register skew), ahead of the setup swaps.
# Hold is not repaired here. A pass that slowed cells on hold paths by one flavour stopped the
# session in run 16 (an assertion in sta::Path::prevArc, expanding a hold path found after the
# setup swaps), so this session swaps for setup only; where an endpoint misses hold over the
# extraction, flow/eco_slew.tcl repairs it with buffers before the swaps.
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
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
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
lassign [slvt_count] cells slvt

# setup
# a swap changes the timing graph and leaves the paths found before it stale (reading one then
# stops the session), so each pass reads every path first and swaps after
set setup_swaps 0
for {set pass 1} {$pass <= 10} {incr pass} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  set path_count [llength $paths]
  if {$path_count == 0} {
    break
  }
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
  set paths {}
  set swapped 0
  set capped 0
  foreach inst $candidates {
    if {![swappable $inst] && !([endpoint_swappable $inst] && $inst in $endpoints)} {
      continue
    }
    set to [flavour [[$inst getMaster] getName] fastest]
    if {$to eq ""} {
      continue
    }
    if {100.0 * ($slvt + 1) / $cells > $slvt_cap} {
      set capped 1
      break
    }
    $inst swapMaster $to
    incr slvt
    incr swapped
  }
  incr setup_swaps $swapped
  puts [format "eco_vt: setup pass %d: %d paths under %+.1f ps, %d cells to SLVT, worst %+.1f ps" \
    $pass $path_count $setup_margin $swapped [sta::worst_slack -max]]
  if {$swapped == 0 || $capped} {
    break
  }
}
report_state "after the setup swaps"

lassign [slvt_count] cells slvt
puts [format "eco_vt: %d setup swaps; SLVT %d of %d standard cells (%.1f%%)" \
  $setup_swaps $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_check_types -max_slew -max_capacitance -violators -max_count 5

# no wire changed: the database is written as it is, with its fill
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
