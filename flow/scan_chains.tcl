set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the clock port behind a register's clock pin, through buffers and clock gates
proc clock_port {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
}

# scan flops by clock domain and clock net
# the stages of a synchronizer form one unit, kept in stage order, so that each stage but the
# last feeds only the next stage in shift too; a chain never ends on such a stage
set domains {clk ring_clk}
set nets [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [clock_port $clock_net]
  if {$domain ni $domains} {
    error "scan flop $name is clocked from $domain"
  }
  set key [list $domain [$clock_net getName]]
  if {[regexp {^(.+)\.first\$} $name -> prefix]} {
    dict set groups $key $prefix 0 $inst
  } elseif {[regexp {^(.+_sync)\.data_out\$} $name -> prefix]} {
    dict set groups $key $prefix 1 $inst
  } elseif {[regexp {^(.+)\.stage\\\[([0-9])\\\]\$} $name -> prefix stage]} {
    dict set groups $key $prefix $stage $inst
  } else {
    dict lappend nets $key [list $inst]
  }
}
set synchronizers 0
dict for {key members} $groups {
  dict for {prefix stages} $members {
    if {[dict size $stages] < 2} {
      error "synchronizer $prefix has [dict size $stages] stage"
    }
    set unit {}
    foreach stage [lsort -integer [dict keys $stages]] {
      lappend unit [dict get $stages $stage]
    }
    dict lappend nets $key $unit
    incr synchronizers
  }
}
if {$synchronizers == 0} {
  error "no synchronizer found among the scan flops"
}
puts "scan: $synchronizers synchronizers kept in stage order"

# order within a clock net
# a serpentine over bands of the core, from the south edge, at the first member of each unit.
# The registers of the register file are not placed in bit order, so a register's chain runs
# from its southernmost bit to the nearest bit not yet taken: the chain's scan input hangs on
# the previous bit's output net, which also drives the read gates, and a chain in bit order
# gave that net jumps of 70 um (run 19, register 12 at slices 47 and 48)
set band [expr {10 * $dbu}]
proc serpentine {units band bottom} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {($y - $bottom) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc nearest_path {units} {
  set left [lsort -integer -index 1 [lmap unit $units {list $unit [lindex [[lindex $unit 0] getLocation] 1]}]]
  set left [lmap entry $left {lindex $entry 0}]
  set order [list [lindex $left 0]]
  set left [lrange $left 1 end]
  while {[llength $left]} {
    lassign [[lindex $order end 0] getLocation] x y
    set best -1
    set index 0
    foreach unit $left {
      lassign [[lindex $unit 0] getLocation] unit_x unit_y
      set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set chosen $index
      }
      incr index
    }
    lappend order [lindex $left $chosen]
    set left [lreplace $left $chosen $chosen]
  }
  return $order
}

proc net_order {units band bottom} {
  foreach unit $units {
    if {![regexp {^registers\.(parity_)?slice\\\[} [[lindex $unit 0] getName]]} {
      return [serpentine $units $band $bottom]
    }
  }
  return [nearest_path $units]
}

# order of the clock nets
# flops behind one clock net stay together in a chain. The tree balances gated branches only
# coarsely, and a chain that changes branch at every flop needs a hold buffer on most scan
# inputs. From the south edge, each next net is the one whose nearer end lies closest, run
# backwards when its last flop is the nearer.
proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc domain_order {nets domain band core} {
  set runs {}
  dict for {key units} $nets {
    if {[lindex $key 0] eq $domain} {
      lappend runs [net_order $units $band [$core yMin]]
    }
  }
  set x [$core xMin]
  set y [$core yMin]
  set order {}
  while {[llength $runs]} {
    set best -1
    set index -1
    foreach run $runs {
      incr index
      set head [distance [lindex $run 0 0] $x $y]
      set tail [distance [lindex $run end end] $x $y]
      if {$best < 0 || min($head, $tail) < $best} {
        set best [expr {min($head, $tail)}]
        set chosen $index
        set backwards [expr {$tail < $head}]
      }
    }
    set run [lindex $runs $chosen]
    set runs [lreplace $runs $chosen $chosen]
    if {$backwards} {
      set run [lreverse $run]
    }
    lappend order {*}$run
    lassign [[lindex $run end end] getLocation] x y
  }
  return $order
}

# chains 0 to 6 share the core-clock flops, cut at equal counts between units
set core_units [domain_order $nets clk $band $core]
set total 0
foreach unit $core_units {
  incr total [llength $unit]
}
set chains [dict create]
set count 0
set chain 0
foreach unit $core_units {
  if {$chain < 6 && $count >= ($chain + 1) * $total / 7.0} {
    incr chain
  }
  foreach inst $unit {
    dict lappend chains $chain $inst
  }
  incr count [llength $unit]
}
puts "scan: [dict size $nets] clock nets, each kept together"

# chain 7 holds the ring-clock flops
foreach unit [domain_order $nets ring_clk $band $core] {
  foreach inst $unit {
    dict lappend chains 7 $inst
  }
}

# a buffer beside a scan port, between two nets
proc port_buffer {name input output bterm} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set core [$block getCoreArea]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - 1000))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 1000))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# stitching
# SDFH has only QN, so every chain inverts at each flop; the functional tie on each scan
# output gives way to the chain's last flop
dict for {chain members} [lsort -stride 2 -integer -index 0 $chains] {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  port_buffer "scan_in_buffer_$chain" [$scan_in getNet] $previous $scan_in
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName], not a tie"
    }
    odb::dbInst_destroy $tie
  }
  port_buffer "scan_out_buffer_$chain" $previous $out_net $scan_out
  puts "scan: chain $chain has [llength $members] flops"
}
