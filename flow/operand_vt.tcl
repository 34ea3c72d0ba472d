set db [ord::get_db]

# operand read path in SLVT
# the operand read leaves 35% of the period inside the block, so the cone from each operand
# output back to its select and storage registers is fast from the start; timing-driven global
# placement resizes part of it back to LVT, so its hook runs this again
set cone [dict create]
set pending {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {operand_data\[*} [$bterm getName]]} {
    lappend pending [$bterm getNet]
  }
}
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
if {![dict size $cone]} {
  error "no cell found on the operand read path"
}
foreach inst [dict keys $cone] {
  set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] {_SL}]]
  if {$twin ne "NULL" && $twin ne [$inst getMaster]} {
    $inst swapMaster $twin
  }
}
puts "operand read path: [dict size $cone] cells in SLVT"
