# threshold voltages
# synthesis maps onto both flavours and leaves SLVT on over a third of the cells, so every
# cell but the register file's read and write paths starts in LVT here, and timing repair
# moves the critical ones to SLVT by their slack
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set twin [regsub {_SL$} [[$inst getMaster] getName] {_L}]
  if {$twin ne [[$inst getMaster] getName]} {
    $inst swapMaster [$db findMaster $twin]
  }
}

source [file join [file dirname [info script]] vt_cones.tcl]
