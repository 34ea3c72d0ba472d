# Slew, capacitance, hold and router-marker ECO on the routed database, with a new route of the
# changed nets only
# The threshold-voltage swaps of flow/eco_vt.tcl change no wire, so they cannot repair a net
# whose routed wire is too slow for its driver. Run 28 left 40 pins over the 320 ps slew limit
# at SS, every one a load of one net: a BUFx10 that placement's repair added into 117 select
# inputs, whose routed branches take its 103 ps at the driver to 366 ps at the far loads over
# the flow's extraction. Run 30 repaired those pins together with setup and hold and routed the
# 404 changed nets again; setup then fell from -14.2 to -33.5 ps, since the repair had judged
# the new nets by placement estimates. So this session repairs slew and capacitance only, and
# leaves setup to the swaps, which run after it over the parasitics of its new route.
# Registers, clock gates and clock buffers are held, so no clock net changes; cells that keep
# their footprint and place are locked while the legaliser places the new ones; only the nets
# whose pins changed lose their wires and are routed again, with the global router opened for
# incremental routing before the first edit, and the detailed router keeps every other wire.
# Hold: the final revision's route of run 45 signed off with one hold miss at FF, -1.8 ps on a
# scan connection (walk.restore_data[70] QN to walk.restore_data[0] SI, whose capture clock comes
# 58 ps after the launch), the same figure as over the flow's extraction; every other endpoint
# had 10 ps or more. The swaps below only make cells faster and the tree's and global routing's
# repairs judge hold over estimates, so where an endpoint misses hold over the extracted
# parasitics, this session repairs hold to the flow's margin (HOLD_SLACK_MARGIN) with buffers
# off the clock network.
# Router markers: the nets that flow/eco_route_check.tcl lists (5_4_eco_reroute.txt) lose their
# wires and are routed again with the others.
# Pins without an access point: on run 48's route the new route of 351 changed nets stopped 15
# minutes in with DRT-1231 on a flop's scan-enable pin (capture_check.byte_fail[10] SE) whose net
# the repair had not changed, beside a new hold buffer. The session then lists the nets of every
# such pin in 5_4_eco_access.new and stops; the Makefile adds them to 5_4_eco_access.txt and runs
# the session again, which takes their wires out with the others (up to three attempts).
# Operand launches: where ECO_LAUNCH_SIZING is 1, the registers that launch the worst operand
# reads are sized up (flow/eco_size.tcl), and their clock leaves are routed again with the others.
# Operand read paths: where ECO_OPERAND_SIZING is 1, the logic cells on the worst operand reads
# are sized up (flow/eco_size.tcl); no clock net changes.
# Useful skew: registers that end setup misses get a delay buffer on their clock pin where their
# clock, the paths that start at them and their data pin's hold allow it (flow/eco_skew.tcl);
# the leaf nets and the new clock nets are routed again with the others. In run 52 it took
# crossbar.held_parity[31], run 50's one miss after the swaps.
# It reads 5_route_pre_eco.odb with the parasitics that flow/eco_extract.tcl extracted from it,
# and writes 5_4_eco_slew.odb (the routed database as it is when nothing is to be repaired).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route_pre_eco.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# the extracted parasitics, ahead of the constraints (flow/eco_parasitics.tcl)
set eco_spef 5_4_eco.spef
source $::env(HISTORY_UNIT_FLOW)/eco_parasitics.tcl

proc eco_report {label} {
  puts "eco_slew: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators -max_count 5
}
eco_report "before repair (extracted parasitics)"

# the repair runs only where a pin is over its limit; the margins below then cover the new wires
# of the nets it changes. On the final revision's route (run 35) no pin was over, one net was
# within the 10% slew margin, and the new route of the two nets that the repair changed stopped
# the detailed router (DRT-1231: a flop's scan-enable pin without an access point; not traced)
set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]
puts "eco_slew: $slew_count pins over the slew limit, $cap_count over the capacitance limit"
set hold_worst [sta::worst_slack -min]
set hold_repair [expr {$hold_worst < 0}]
puts [format "eco_slew: worst hold slack %.1f ps%s" $hold_worst [expr {$hold_repair ? ", to be repaired" : ""}]]
set reroute_file $::env(RESULTS_DIR)/5_4_eco_reroute.txt
if {![file exists $reroute_file]} {
  error "eco_slew: no $reroute_file from flow/eco_route_check.tcl"
}
set reroute {}
set in [open $reroute_file]
while {[gets $in name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "eco_slew: no net $name in the database"
  }
  lappend reroute $net
}
close $in
puts "eco_slew: [llength $reroute] nets with router markers to route again"
# nets of pins that an earlier attempt's route found without an access point
set access_file $::env(RESULTS_DIR)/5_4_eco_access.txt
set access_nets {}
if {[file exists $access_file]} {
  set in [open $access_file]
  while {[gets $in name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_slew: no net $name in the database ($access_file)"
    }
    lappend access_nets $name
  }
  close $in
}
puts "eco_slew: [llength $access_nets] nets of pins without an access point to route again: $access_nets"
# useful skew at the registers that end setup misses (flow/eco_skew.tcl)
source $::env(HISTORY_UNIT_FLOW)/eco_skew.tcl
set skew_taken [skew_select]
# stronger operand launches where ECO_LAUNCH_SIZING is 1 (flow/eco_size.tcl)
set size_launch $::env(ECO_LAUNCH_SIZING)
if {$size_launch ni {0 1}} {
  error "ECO_LAUNCH_SIZING is 0 or 1, not $size_launch"
}
# stronger operand read paths where ECO_OPERAND_SIZING is 1 (flow/eco_size.tcl)
set size_logic $::env(ECO_OPERAND_SIZING)
if {$size_logic ni {0 1}} {
  error "ECO_OPERAND_SIZING is 0 or 1, not $size_logic"
}
set size_nets {}
if {$slew_count + $cap_count == 0 && !$hold_repair && [llength $reroute] == 0 && [llength $skew_taken] == 0 && !$size_launch && !$size_logic} {
  puts "eco_slew: nothing to repair; the routed database is kept as it is"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_slew.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_slew.sdc
  exit 0
}

# a cell's footprint: its master without the threshold-voltage flavour (flow/eco_vt.tcl)
proc footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} name
  return $name
}

# each net's pins as they stand (instance, pin, location, footprint), so that a net whose pins
# are added, removed, moved or resized is found and routed again
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[footprint $inst]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# fill cells out, so that the new cells find room; the global router is opened for incremental
# routing ahead of the first edit, with the routing stage's set-up
remove_fillers
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] "[footprint $inst]@[join [$inst getLocation] ,]"
}
pin_access
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# the delay buffers of the useful skew, ahead of the repairs, kept only if they help as a whole;
# hold is judged again after them
skew_judge $skew_taken
set hold_worst [sta::worst_slack -min]
set hold_repair [expr {$hold_worst < 0}]
puts [format "eco_slew: %d skew buffers; worst hold slack %.1f ps%s" [llength $skew_added] $hold_worst \
  [expr {$hold_repair ? ", to be repaired" : ""}]]
if {$size_launch || $size_logic} {
  source $::env(HISTORY_UNIT_FLOW)/eco_size.tcl
}
if {$size_launch} {
  size_launches
}
if {$size_logic} {
  size_operand_cells
}
if {$size_launch || $size_logic} {
  set hold_worst [sta::worst_slack -min]
  set hold_repair [expr {$hold_worst < 0}]
}

# the clock network stays as routed: registers, clock gates and clock buffers are not resized
# or moved
set held {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $inst setDoNotTouch 1
      lappend held $inst
      break
    }
  }
}
puts "eco_slew: [llength $held] cells on clock nets held"

# slew and capacitance with 10% margins: over extracted parasitics the margin covers only the
# new wires of the repaired nets (over the global routes, the 30% margin left run 28's 40 pins)
if {$slew_count + $cap_count > 0} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
}
# the hold buffers go on the data pins of registers, which the resizer does not buffer while the
# register is held (RSZ-3009 on walk.restore_data[70]'s QN, run 49's first attempt); for this
# repair the registers are released and the clock nets held instead, and the check of the
# changed nets below stops the session if a clock net's pins changed all the same
if {$hold_repair} {
  set released {}
  foreach inst $held {
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      lappend released $inst
    }
  }
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch 1
      lappend clock_nets $net
    }
  }
  puts "eco_slew: hold repair with [llength $released] registers released and [llength $clock_nets] clock nets held"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  foreach net $clock_nets {
    $net setDoNotTouch 0
  }
  foreach inst $released {
    $inst setDoNotTouch 1
  }
}

foreach inst $held {
  $inst setDoNotTouch 0
}

# the legaliser moves only new and resized cells: every cell that kept its master and place is
# locked while it runs, and placed again after
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq
      "[footprint $inst]@[join [$inst getLocation] ,]" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
eco_report "after repair (extracted parasitics; placement estimates on the changed nets)"
set marker_nets [concat [lmap net $reroute {$net getName}] $access_nets $skew_nets $size_nets]

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    incr added
  } elseif {![string match "[footprint $inst]@*" [dict get $before_cells $name]]} {
    incr resized
  }
}
# the nets of the pins that the router's messages name without an access point (DRT-1231)
proc eco_access_nets {text} {
  set block [ord::get_db_block]
  set nets {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco_slew: no instance for the pin $pin of DRT-1231"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_slew: no net on the pin $pin of DRT-1231"
    }
    lappend nets [[$iterm getNet] getName]
  }
  return [lsort -unique $nets]
}

# the detailed router, with its messages copied to a file; where it stops on pins without an
# access point, their nets go to 5_4_eco_access.new for the next attempt
proc eco_detailed_route {route_args} {
  set log $::env(REPORTS_DIR)/5_4_eco_slew_route.log
  utl::teeFileBegin $log
  set failed [catch {detailed_route {*}$route_args} message]
  utl::teeFileEnd
  if {!$failed} {
    return
  }
  set in [open $log]
  set nets [eco_access_nets [read $in]]
  close $in
  if {[llength $nets] == 0} {
    error "eco_slew: detailed route failed: $message"
  }
  set out [open $::env(RESULTS_DIR)/5_4_eco_access.new w]
  puts $out [join $nets \n]
  close $out
  error "eco_slew: detailed route stopped on pins without an access point; nets for the next attempt: $nets"
}

set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set marker [expr {$name in $marker_nets}]
  if {$marker || ![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    if {[$net getSigType] eq "CLOCK" && !$marker} {
      error "eco_slew: clock net $name changed"
    }
    lappend changed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco_slew: $added cells added, $resized resized; [llength $changed] nets changed lose their wires and are routed again: [lrange $changed 0 19]"
if {[llength $changed] > 0} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_slew.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_slew_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco_slew.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  puts "eco_slew: detailed route starts [clock format [clock seconds] -gmt 1]"
  eco_detailed_route $route_args
  # rerouted nets can break the antenna rules again: diodes and a new route of their nets, as
  # the routing stage does, up to three rounds
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    puts "eco_slew: antenna round $round"
    if {![repair_antennas]} {
      break
    }
    eco_detailed_route $route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_slew_antennas.log
  puts "eco_slew: detailed route ends [clock format [clock seconds] -gmt 1]"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "eco_slew: the design has unrouted nets"
}

# written before any extraction, which re-encodes the wires it measures (flow/eco_extract.tcl);
# the swaps read it with the parasitics of a second extraction session
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_slew.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_slew.sdc
