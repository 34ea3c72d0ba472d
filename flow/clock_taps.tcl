# taps on the built clk tree for sinks that the tree builder doesn't place well
# (sourced by flow/cts.tcl; procedures and their shared state are global)

# {net arrival}: each net of the ungated clk tree below the port, with the late slow-corner
# arrival at its driver's output in ps; leaf nets that reach registers are marked in ::tree_leaves
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set arrival [dict create]
  set ::tree_leaves [dict create]
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|HB|CKINV|INV)} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        dict set arrival $output [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        lappend pending $output
      } elseif {[$master isSequential]} {
        dict set ::tree_leaves $net 1
      }
    }
  }
  return $arrival
}

# the tree net whose estimated arrival at (x, y) is nearest to the wanted time, leaving out
# the nets in skip; the estimate is the driver's arrival, 0.3 ps a micron of distance and
# a fixed offset for what follows the tap
proc nearest_tap {arrival x y wanted offset {skip {}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set chosen ""
  set best -1
  dict for {net time} $arrival {
    if {[dict exists $skip $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
      }
    }
    set estimate [expr {$time + 0.3 * (abs($driver_x - $x) + abs($driver_y - $y)) / $dbu + $offset}]
    if {$best < 0 || abs($estimate - $wanted) < $best} {
      set best [expr {abs($estimate - $wanted)}]
      set chosen $net
    }
  }
  return $chosen
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the mean late slow-corner arrival at the clk registers, macros left out; the macros' own
# arrivals are compared with it, late with late
proc late_mean_arrival {} {
  set times {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[string match fake* [[[$pin instance] cell] name]]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
      lappend times $time
    }
  }
  return [mean_of $times]
}

# SRAM clock taps (design review R11)
# the macro clock pins were taken off clk before the tree (flow/clock_tree.tcl). Each group of
# four macros, south to north, gets a root buffer in its middle that drives one buffer beside
# each macro; the root is fed from the tree net that brings the macros nearest to 40 ps ahead
# of the mean register arrival. Three taps are tried for each root and the nearest kept.
proc sram_clock_taps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set arrival [clock_tree_nets]
  set mean [late_mean_arrival]
  set target [expr {$mean - 40.0}]
  puts [format "sram clock: mean register arrival %.1f ps, macro clock wanted at %.1f ps" $mean $target]
  set root_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

  set macros [dict create]
  foreach entry $::sram_clock_pins {
    lassign $entry name pin
    dict lappend macros $name $pin
  }
  set placed {}
  dict for {name pins} $macros {
    lassign [[[$block findInst $name] findITerm [lindex $pins 0]] getAvgXY] found x y
    lappend placed [list $name $x $y]
  }
  set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set roots {}
  set groups [dict create]
  set index 0
  foreach {first second third fourth} [lsort -integer -index 2 $placed] {
    set members [lsearch -all -inline -not [list $first $second $third $fourth] {}]
    set name "sram_clock_root_[llength $roots]"
    set root [odb::dbInst_create $block $root_master $name]
    set root_net [odb::dbNet_create $block "${name}_net"]
    $root_net setSigType CLOCK
    [$root findITerm Y] connect $root_net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member macro x y
      set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
      set net [odb::dbNet_create $block "sram_clock_$index"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm Y] connect $net
      foreach pin [dict get $macros $macro] {
        [[$block findInst $macro] findITerm $pin] connect $net
      }
      $buffer setLocation [expr {$x + $dbu}] $y
      $buffer setPlacementStatus PLACED
      incr sum_x $x
      incr sum_y $y
      incr index
    }
    $root setLocation [expr {$sum_x / [llength $members] + $dbu}] [expr {$sum_y / [llength $members]}]
    $root setPlacementStatus PLACED
    lappend roots $root
    dict set groups $root [lmap member $members {lindex $member 0}]
  }
  global_connect

  # three taps are tried for each root and the nearest to the target kept; the estimate is
  # coarse, and the first try measures each root's offset from it
  set offset [dict create]
  set tried [dict create]
  set kept [dict create]
  foreach round {1 2 3} {
    foreach root $roots {
      lassign [$root getLocation] x y
      set shift [expr {[dict exists $offset $root] ? [dict get $offset $root] : 50.0}]
      set skip [dict merge $::tree_leaves [expr {[dict exists $tried $root] ? [dict get $tried $root] : {}}]]
      set chosen [nearest_tap $arrival $x $y $target $shift $skip]
      dict set tried $root $chosen 1
      [$root findITerm A] connect $chosen
    }
    estimate_parasitics -placement
    set mean [late_mean_arrival]
    set target [expr {$mean - 40.0}]
    foreach root $roots {
      set members [dict get $groups $root]
      set reached [mean_of [lmap name $members {get_property [get_pins $name/[lindex [dict get $macros $name] 0]] arrival_max_rise}]]
      set net [[$root findITerm A] getNet]
      if {$round == 1} {
        dict set offset $root [expr {$reached - [dict get $arrival $net]}]
      }
      if {![dict exists $kept $root] || abs($reached - $target) < [lindex [dict get $kept $root] 0]} {
        dict set kept $root [list [expr {abs($reached - $target)}] $net]
      }
      puts [format "sram clock: round %d, %s: macros at %.1f ps, %.1f ps ahead of the mean, from %s" \
        $round [$root getName] $reached [expr {$mean - $reached}] [$net getName]]
    }
  }
  foreach root $roots {
    [$root findITerm A] connect [lindex [dict get $kept $root] 1]
  }
  estimate_parasitics -placement
  set mean [late_mean_arrival]
  set target [expr {$mean - 40.0}]
  # delay stages ahead of each root, about 22 ps each
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set stage 0
  foreach root $roots {
    set members [dict get $groups $root]
    set reached [mean_of [lmap name $members {get_property [get_pins $name/[lindex [dict get $macros $name] 0]] arrival_max_rise}]]
    set count [expr {max(0, int(round(($target - $reached) / 22.0)))}]
    for {set k 0} {$k < $count} {incr k} {
      set input [[$root findITerm A] getNet]
      set buffer [odb::dbInst_create $block $delay_master "sram_clock_delay_$stage"]
      set net [odb::dbNet_create $block "sram_clock_delay_${stage}_net"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      [$root findITerm A] connect $net
      lassign [$root getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr stage
    }
    puts "sram clock: [$root getName]: $count delay stages"
  }
  global_connect
  estimate_parasitics -placement
  set mean [late_mean_arrival]
  foreach root $roots {
    foreach name [dict get $groups $root] {
      set time [get_property [get_pins $name/[lindex [dict get $macros $name] 0]] arrival_max_rise]
      puts [format "sram clock: %s at %.1f ps, %.1f ps ahead of the mean" $name $time [expr {$mean - $time}]]
    }
  }
}

# register-file clock gates against the ungated registers
# each gate's 64 registers span the register file, so its own subtree is about 170 ps deep and
# the gate's clock pin is the earliest sink of the tree. Its enable, decoded from writeback
# inputs, then missed setup by 32 ps. Delay buffers ahead of each gate's clock pin move the
# gate and its registers later together: the enable and the registers' captures gain, and the
# operand reads, 85 ps above their 40 ps margin, give up as much. One BUFx2 stage (22 ps)
# left the enables 9 ps short, two (41 ps) met setup (run 08).
proc gated_tree {gate} {
  set nets {}
  set sinks {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|CKINV|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $nets $sinks]
}

proc gated_sinks {gate} {
  return [lindex [gated_tree $gate] 1]
}

# the final revision's parity slices have gates of their own on the same enables, which take
# the same delay stages; synthesis must keep them apart from the data gates
proc register_gates {} {
  set gates {}
  set parity 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match {registers.register_gate*} [$inst getName]]} {
      lappend gates $inst
    } elseif {[string match {registers.parity_gate*} [$inst getName]]} {
      lappend gates $inst
      incr parity
    }
  }
  set expected [expr {$::env(FLOW_VARIANT) eq "final" ? 32 : 0}]
  if {[llength $gates] - $parity != 32 || $parity != $expected} {
    error "clock taps: [expr {[llength $gates] - $parity}] register and $parity parity clock gates found, 32 and $expected expected"
  }
  return $gates
}

proc report_register_gates {label} {
  estimate_parasitics -placement
  set mean [late_mean_arrival]
  set times {}
  foreach gate [register_gates] {
    lappend times [mean_of [lmap pin [gated_sinks $gate] {get_property [get_pins $pin] arrival_max_rise}]]
  }
  puts [format "clock taps: %s: register-file branches at %.1f to %.1f ps (late), mean register arrival %.1f ps" \
    $label [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}

proc delay_register_gates {cell {stages 1}} {
  report_register_gates "before the gate delays"
  set block [ord::get_db_block]
  set index 0
  foreach gate [register_gates] {
   for {set stage 0} {$stage < $stages} {incr stage} {
    set pin [get_pins [$gate getName]/CLK]
    lassign [$gate getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name "register_gate_delay_$index" -net_name "register_gate_delay_${index}_net"
    set net [$block findNet "register_gate_delay_${index}_net"]
    if {$net ne "NULL"} {
      $net setSigType CLOCK
    }
    incr index
   }
  }
  global_connect
  report_register_gates "after the gate delays"
}

# parity subtrees without the tree's non-default rule
# the final revision's 64 register-file gates sit together at the array's middle, and with the
# rule on both gates' trunks global routing did not converge around them (run 38). A parity
# gate drives eight flops, so its subtree routes at the default width and spacing
proc parity_tree_nets {} {
  set nets {}
  foreach gate [register_gates] {
    if {[string match {registers.parity_gate*} [$gate getName]]} {
      lappend nets {*}[lindex [gated_tree $gate] 0]
    }
  }
  return $nets
}

proc clear_parity_rules {} {
  set count 0
  foreach net [parity_tree_nets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  puts "clock taps: non-default rule taken off $count parity clock nets"
}
