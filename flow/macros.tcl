set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# metadata banks by bank, capture memories by bank and way
# the capture crossbar numbers its eight write ports bank by bank, way 0 first
set metadata [dict create]
set capture [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {meta_bank\\?\[([0-9]+)} $name -> bank]} {
    dict set metadata $bank $inst
  } elseif {[regexp {capture_bank\\?\[([0-9]+)} $name -> index]} {
    dict set capture [expr {$index / 2}] [expr {$index % 2}] $inst
  } else {
    error "$name is neither a metadata nor a capture memory"
  }
}
if {[dict size $metadata] != 4 || [dict size $capture] != 4} {
  error "expected four metadata banks and four capture pairs"
}

# rows from the north: metadata banks 0 and 1, banks 2 and 3, then the capture pairs
set rows [list \
  [list [dict get $metadata 0] [dict get $metadata 1]] \
  [list [dict get $metadata 2] [dict get $metadata 3]]]
foreach bank {0 1 2 3} {
  lappend rows [list [dict get $capture $bank 0] [dict get $capture $bank 1]]
}

# two mirrored columns with their pins facing east, the western one on the core edge
set master [[lindex [lindex $rows 0] 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# the channel between the columns takes the western column's pins and their hold buffers,
# and the gap between stacked macros is two row halos, so that no row is left between them
set channel 10.0
set gap [expr {8 * $row_height}]
set columns [list $core_left [expr {$core_left + $macro_width + $channel}]]
set top [expr {$core_top - $gap}]
foreach row $rows {
  set bottom [expr {$core_bottom + floor(($top - $macro_height - $core_bottom) / $row_height) * $row_height}]
  if {$bottom < $core_bottom} {
    error "the core is too short for six rows of macros"
  }
  foreach inst $row x $columns {
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation MY
  }
  set top [expr {$bottom - $gap}]
}
