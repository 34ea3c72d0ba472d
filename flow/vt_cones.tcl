set db [ord::get_db]
set block [ord::get_db_block]

# the combinational cells behind a list of nets, up to registers, macros and ports
proc fan_in_cone {nets} {
  set cone [dict create]
  set pending $nets
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $cone $inst] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [dict keys $cone]
}

# the nets on the data pins of registers whose names match a pattern
proc register_inputs {pattern} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} {
      set net [[$inst findITerm D] getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# endpoints of the register file's read and write paths
set operand {}
foreach bterm [$block getBTerms] {
  if {[string match {operand_data\[*} [$bterm getName]]} {
    lappend operand [$bterm getNet]
  }
}
# the final revision's parity slices and their capture registers count with the data's
set capture [register_inputs {^crossbar\.held_(data|parity)\\?\[}]
set storage_pattern {^registers\.(parity_)?slice\\?\[[0-9]+\\?\]\.bit_slice\.word\\?\[[0-9]+\\?\]\.value}
set storage [register_inputs $storage_pattern]

# storage flop outputs, through their buffers
set stored [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp $storage_pattern [$inst getName]]} {
    dict set stored [[$inst findITerm QN] getNet] 1
  }
}
foreach round {1 2} {
  foreach net [dict keys $stored] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        dict set stored [[$inst findITerm Y] getNet] 1
      }
    }
  }
}
set loading [dict create]
foreach net $storage {
  dict set loading $net 1
}

# read and write paths in SLVT
# the operand read leaves 35% of the period inside the block, and the writeback cycle both
# decodes the target and reads the old value into the capture registers, so these cones are
# fast from the start; timing-driven global placement resizes part of them back to LVT, so
# its hook runs this again.
# The full capture and write cones would put SLVT on over a third of the cells. Each of
# their paths passes a single gate that reads a stored bit or loads a storage flop, while
# the decoders, line buffers and or-trees are shared, so those gates stay in LVT and
# repair swaps the critical ones.
set fast [dict create]
foreach {path nets} [list "operand read" $operand "capture read" $capture "register write" $storage] {
  if {![llength $nets]} {
    error "no endpoint found on the $path path"
  }
  set count 0
  foreach inst [fan_in_cone $nets] {
    set beside 0
    if {$path ne "operand read" && ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[$iterm isInputSignal] && [dict exists $stored $net]} {
          set beside 1
        }
        if {[$iterm isOutputSignal] && [dict exists $loading $net]} {
          set beside 1
        }
      }
    }
    if {!$beside} {
      dict set fast $inst 1
      incr count
    }
  }
  puts "slvt: $count cells on the $path path"
}
foreach inst [dict keys $fast] {
  set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] {_SL}]]
  if {$twin ne "NULL" && $twin ne [$inst getMaster]} {
    $inst swapMaster $twin
  }
}

# share of the cells, counted without taps
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
puts [format "slvt: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
